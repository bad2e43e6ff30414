// History pointer and fill state of each slot, shared by the eight lanes.
module slot_pointer #(
  parameter int BOXCAR_DEPTH = trig_pkg::BOXCAR_DEPTH,
  localparam int POINTER_WIDTH = $clog2(BOXCAR_DEPTH)
) (
  input  logic                       core_clk,
  input  logic                       core_rst_n,
  input  logic                       scan_en,
  input  logic                       valid,
  input  logic [2:0]                 slot,
  output logic [7:0]                 slot_clk,      // one pulse per valid visit of the slot
  output logic [8*BOXCAR_DEPTH-1:0]  row_enable,    // history word replaced by this visit
  output logic                       first,         // no earlier valid visit
  output logic                       full,          // the history is complete
  output logic                       visit_valid,   // visit in the running-sum register
  output logic [2:0]                 visit_slot,
  output logic                       visit_done     // its fill count has reached the depth
);

  localparam logic [POINTER_WIDTH-1:0] LAST = POINTER_WIDTH'(BOXCAR_DEPTH - 1);

  logic [POINTER_WIDTH-1:0] pointers [8];
  logic [POINTER_WIDTH-1:0] pointer;
  logic [7:0]               full_flags;
  logic                     wrap;
  logic [POINTER_WIDTH-1:0] next_pointer;

  // SLOT CLOCK GATES
  for (genvar k = 0; k < 8; k++) begin : g_slot
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (valid && slot == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );
  end

  // CURRENT SLOT
  // While a slot fills, its pointer equals its fill count, so a single
  // flag completes the count.
  assign pointer = pointers[slot];
  assign full = full_flags[slot];
  assign first = !full && pointer == '0;
  assign wrap = pointer == LAST;
  assign next_pointer = wrap ? '0 : pointer + 1'b1;

  for (genvar k = 0; k < 8; k++) begin : g_row
    for (genvar j = 0; j < BOXCAR_DEPTH; j++) begin : g_word
      assign row_enable[k*BOXCAR_DEPTH + j] = valid && slot == 3'(k) && pointers[k] == POINTER_WIDTH'(j);
    end
  end

  // POINTER UPDATE
  for (genvar k = 0; k < 8; k++) begin : g_state
    logic [POINTER_WIDTH-1:0] stored_pointer;
    logic                     stored_full;

    always_ff @(posedge slot_clk[k] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        stored_pointer <= '0;
        stored_full <= 1'b0;
      end else begin
        stored_pointer <= next_pointer;
        stored_full <= full || wrap;
      end
    end

    assign pointers[k] = stored_pointer;
    assign full_flags[k] = stored_full;
  end

  // RUNNING-SUM STAGE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      visit_valid <= 1'b0;
      visit_slot <= '0;
      visit_done <= 1'b0;
    end else begin
      visit_valid <= valid;
      visit_slot <= slot;
      visit_done <= full || wrap;
    end
  end

endmodule
