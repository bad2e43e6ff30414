// Shift-mode testbench that streams a pseudo-random pattern through every scan chain.
`timescale 1ns/1ps

module scan_shift_tb;

  parameter int CHAINS = 4;

  // CLOCKS
  logic core_clk = 1'b0;
  logic port_clk = 1'b0;
  always #25 core_clk = ~core_clk;
  always #25 port_clk = ~port_clk;

  // DESIGN
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
`include "scan_dut.svh"

  // PATTERN
  logic [31:0] state [CHAINS];

  function automatic logic [31:0] advance(logic [31:0] value);
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    return value;
  endfunction

  // STREAM
  // The output is sampled at the falling edge, before the next input bit is
  // driven, so row t holds in[t] and out[t], and out[t] = in[t - length].
  int    cycles;
  string path;
  int    stream;
  logic [CHAINS-1:0] next_in;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("stream=%s", path))
      $fatal(1, "scan_shift_tb needs +cycles and +stream");
    stream = $fopen(path, "w");
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
    repeat (cycles) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = advance(state[chain]);
        next_in[chain] = state[chain][0];
      end
      $fwrite(stream, "%b %b\n", next_in, scan_out);
      scan_in = next_in;
    end
    $fclose(stream);
    $display("SCAN SHIFT DONE %0d cycles", cycles);
    $finish;
  end

endmodule
