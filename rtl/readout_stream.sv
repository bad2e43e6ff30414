// Readout words from the ring and the trigger header, with valid/ready output registers.
module readout_stream (
  input  logic             core_clk,
  input  logic             core_rst_n,
  input  logic             scan_en,
  input  logic             issue,
  input  logic [2:0]       issue_source,    // {header, header word or stripe}
  input  logic             all_issued,
  input  logic [7:0]       readout_periods,
  input  logic [2:0]       trig_class,
  input  logic [7:0]       trig_position,
  input  logic [15:0]      trig_timestamp,
  input  logic [1:0][31:0] pair_data,       // read data of S0/S1 and S2/S3
  output logic             pair_select,     // odd stripe, to both pairs
  output logic             credit,
  output logic             readout_done,
  output logic             ro_valid,
  output logic [31:0]      ro_data,
  input  logic             ro_ready
);

  // A credit is taken at the issue edge and returned one edge after the
  // transfer, at least six edges later. Six credits keep one word per cycle,
  // and the output register plus five entries hold every outstanding word
  // while ro_ready is low.
  localparam int CREDITS = 6;
  localparam int DEPTH = CREDITS - 1;

  logic [2:0]             source_valid;   // address, SRAM, capture
  logic [2:0][2:0]        source;
  logic [31:0]            word;
  logic                   push;
  logic                   pop;
  logic                   transfer;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [2:0]             stored;
  logic [2:0]             outstanding;
  logic [DEPTH-1:0][31:0] entry;
  logic                   output_clk;

  // SOURCE PIPELINE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      source_valid <= 3'd0;
    end else begin
      source_valid <= {source_valid[1:0], issue};
    end
  end

  always_ff @(posedge core_clk) begin
    source[0] <= issue_source;
    source[1] <= source[0];
    source[2] <= source[1];
  end

  // The pairs select between their own SRAMs in their channels, so only
  // the pair is chosen here.
  assign pair_select = source[2][0];

  always_comb begin
    if (source[2][2]) begin
      word = source[2][0] ? {16'd0, trig_timestamp} : {8'd0, readout_periods, 5'd0, trig_class, trig_position};
    end else begin
      word = pair_data[source[2][1]];
    end
  end

  // SKID BUFFER
  assign push = source_valid[2];
  assign transfer = ro_valid & ro_ready;
  assign pop = (stored != 3'd0) & (~ro_valid | ro_ready);

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_enable;
    logic        entry_clk;
    logic [31:0] entry_word;

    assign entry_enable = push & (write_pointer == 3'(i));

    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_word <= word;
    end

    assign entry[i] = entry_word;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      stored <= 3'd0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(DEPTH - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == 3'(DEPTH - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      stored <= stored + {2'd0, push} - {2'd0, pop};
    end
  end

  always @(posedge core_clk) begin
    assert (!(push && stored == 3'(DEPTH)));
  end

  // OUTPUT REGISTERS
  clock_gate u_output_gate (
    .clk         (core_clk),
    .enable      (pop),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    ro_data <= entry[read_pointer];
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ro_valid <= 1'b0;
    end else begin
      ro_valid <= pop | (ro_valid & ~ro_ready);
    end
  end

  // CREDITS AND END OF READOUT
  assign credit = (outstanding != 3'(CREDITS));

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      outstanding <= 3'd0;
      readout_done <= 1'b0;
    end else begin
      outstanding <= outstanding + {2'd0, issue} - {2'd0, transfer};
      readout_done <= transfer & (outstanding == 3'd1) & all_issued;
    end
  end

endmodule
