// Four-state run of trig_top: no control output may be unknown after reset.
`timescale 1ns/1ps

module fourstate_tb;

  // CLOCKS
  logic core_clk = 1'b0;
  logic port_clk = 1'b0;
  always #6.6665 core_clk = ~core_clk;
  initial begin
    #3.1;
    forever #20.0 port_clk = ~port_clk;
  end

  // DESIGN
  logic         core_rst_n;
  logic         port_rst_n;
  logic [319:0] dig_sample;
  logic         dig_valid;
  logic [2:0]   dig_slot;
  logic         ts_sync;
  logic         trig_valid;
  logic [2:0]   trig_class;
  logic [7:0]   trig_position;
  logic [15:0]  trig_timestamp;
  logic         ro_valid;
  logic [31:0]  ro_data;
  logic         ro_ready;
  logic         cfg_req;
  logic         cfg_write;
  logic [7:0]   cfg_addr;
  logic [15:0]  cfg_wdata;
  logic         cfg_ack;
  logic [15:0]  cfg_rdata;
  logic [20:0]  scan_out;

  trig_top dut (
    .core_clk(core_clk), .core_rst_n(core_rst_n), .port_clk(port_clk), .port_rst_n(port_rst_n),
    .dig_sample(dig_sample), .dig_valid(dig_valid), .dig_slot(dig_slot), .ts_sync(ts_sync),
    .trig_valid(trig_valid), .trig_class(trig_class), .trig_position(trig_position), .trig_timestamp(trig_timestamp),
    .ro_valid(ro_valid), .ro_data(ro_data), .ro_ready(ro_ready),
    .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_rdata(cfg_rdata),
    .scan_en(1'b0), .scan_mode(1'b0), .scan_in(21'd0), .scan_out(scan_out));

  // STIMULUS
  // A vertical track in column 5, rows 3 to 7, with every other pixel quiet.
  function automatic logic [319:0] samples_for(input logic [2:0] slot);
    logic [319:0] word;
    word = '0;
    for (int lane = 0; lane < 32; lane++) begin
      int stripe;
      int column;
      int row;
      stripe = lane / 8;
      column = 4 * stripe + slot / 2;
      row = 8 * (slot % 2) + lane % 8;
      if (column == 5 && row >= 3 && row <= 7)
        word[10*lane +: 10] = 10'sd300;
      else
        word[10*lane +: 10] = 10'(lane % 5);
    end
    return word;
  endfunction

  always @(posedge core_clk) begin
    #1;
    dig_slot <= dig_slot + 3'd1;
    dig_sample <= samples_for(dig_slot + 3'd1);
  end

  // CHECKS
  int unknown_count = 0;
  logic checking = 1'b0;

  always @(posedge core_clk) begin
    if (checking) begin
      if ($isunknown({trig_valid, trig_class, trig_position, trig_timestamp, ro_valid})) begin
        unknown_count++;
        if (unknown_count < 10)
          $display("FOURSTATE unknown core output at %0t: trig_valid=%b ro_valid=%b trig_class=%b", $time, trig_valid, ro_valid, trig_class);
      end
      if (ro_valid === 1'b1 && $isunknown(ro_data)) begin
        unknown_count++;
        if (unknown_count < 10)
          $display("FOURSTATE unknown ro_data at %0t: %h", $time, ro_data);
      end
    end
  end

  always @(posedge port_clk) begin
    if (checking && $isunknown({cfg_ack, cfg_rdata})) begin
      unknown_count++;
      if (unknown_count < 10)
        $display("FOURSTATE unknown port output at %0t: cfg_ack=%b", $time, cfg_ack);
    end
  end

  task automatic port_access(input logic write, input logic [7:0] addr, input logic [15:0] data);
    @(posedge port_clk);
    #1;
    cfg_write = write;
    cfg_addr = addr;
    cfg_wdata = data;
    cfg_req = 1'b1;
    wait (cfg_ack === 1'b1);
    @(posedge port_clk);
    #1;
    cfg_req = 1'b0;
    wait (cfg_ack === 1'b0);
  endtask

  int triggers = 0;
  int words = 0;
  always @(posedge core_clk) begin
    if (trig_valid === 1'b1)
      triggers++;
    if (ro_valid === 1'b1 && ro_ready === 1'b1)
      words++;
  end

  initial begin
    core_rst_n = 1'b0;
    port_rst_n = 1'b0;
    dig_valid = 1'b1;
    dig_slot = 3'd0;
    dig_sample = samples_for(3'd0);
    ts_sync = 1'b0;
    ro_ready = 1'b1;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = 8'd0;
    cfg_wdata = 16'd0;
    repeat (6) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    port_rst_n = 1'b1;
    repeat (4) @(posedge core_clk);
    checking = 1'b1;

    // record and trigger enabled, window 8
    port_access(1'b1, 8'h01, 16'd8);
    port_access(1'b1, 8'h00, 16'h0003);
    repeat (800) @(posedge core_clk);
    port_access(1'b0, 8'h11, 16'd0);
    repeat (200) @(posedge core_clk);

    if (triggers == 0 || words == 0) begin
      $display("FOURSTATE FAIL: the run saw %0d triggers and %0d readout words, so it exercised too little", triggers, words);
      $finish;
    end
    if (unknown_count != 0)
      $display("FOURSTATE FAIL: %0d unknown control outputs after reset", unknown_count);
    else
      $display("FOURSTATE PASS: no unknown control output after reset, %0d triggers, %0d readout words", triggers, words);
    $finish;
  end

  initial begin
    #200000;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
