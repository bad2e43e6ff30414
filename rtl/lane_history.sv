// Sample history of one lane, one flip-flop word per slot and position.
module lane_history #(
  parameter int BOXCAR_DEPTH = trig_pkg::BOXCAR_DEPTH
) (
  input  logic                                core_clk,
  input  logic                                scan_en,
  input  logic [8*BOXCAR_DEPTH-1:0]           row_enable,   // one-hot on a valid visit
  input  logic [trig_pkg::SAMPLE_WIDTH-1:0]   sample,
  output logic [trig_pkg::SAMPLE_WIDTH-1:0]   replaced
);

  localparam int ROWS = 8 * BOXCAR_DEPTH;

  logic [ROWS-1:0]                                row_clk;
  logic [ROWS-1:0][trig_pkg::SAMPLE_WIDTH-1:0]    words;

  // WORD ROWS
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic [trig_pkg::SAMPLE_WIDTH-1:0] word;

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (row_enable[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clk[r])
    );

    always_ff @(posedge row_clk[r]) begin
      word <= sample;
    end

    assign words[r] = word;
  end

  // REPLACED WORD
  // The row enables select the word as an AND-OR, which avoids waiting for
  // the slot's pointer. The word is not needed when the visit is invalid.
  always_comb begin
    replaced = '0;
    for (int r = 0; r < ROWS; r++) begin
      replaced = replaced | (words[r] & {trig_pkg::SAMPLE_WIDTH{row_enable[r]}});
    end
  end

endmodule
