// Running sums of the eight pixels of one lane.
module lane_boxcar (
  input  logic                              core_clk,
  input  logic [7:0]                        slot_clk,
  input  logic [2:0]                        slot,
  input  logic                              first,
  input  logic                              full,
  input  logic [trig_pkg::SAMPLE_WIDTH-1:0] sample,
  input  logic [trig_pkg::SAMPLE_WIDTH-1:0] replaced,
  output logic [trig_pkg::SUM_WIDTH-1:0]    sum       // this visit's sum
);

  localparam int SAMPLE_WIDTH = trig_pkg::SAMPLE_WIDTH;
  localparam int SUM_WIDTH = trig_pkg::SUM_WIDTH;

  logic [SUM_WIDTH-1:0] sums [8];
  logic [SUM_WIDTH-1:0] kept;
  logic [SUM_WIDTH-1:0] added;
  logic [SUM_WIDTH-1:0] removed;
  logic [SUM_WIDTH-1:0] next_sum;

  // SUM UPDATE
  // The old sum reads as 0 on a pixel's first visit and the replaced word
  // only counts once the history is full, so neither needs a reset.
  assign kept = first ? '0 : sums[slot];
  assign added = {{(SUM_WIDTH-SAMPLE_WIDTH){sample[SAMPLE_WIDTH-1]}}, sample};
  assign removed = full ? {{(SUM_WIDTH-SAMPLE_WIDTH){replaced[SAMPLE_WIDTH-1]}}, replaced} : '0;
  assign next_sum = kept + added - removed;

  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic [SUM_WIDTH-1:0] stored;

    always_ff @(posedge slot_clk[k]) begin
      stored <= next_sum;
    end

    assign sums[k] = stored;
  end

  always_ff @(posedge core_clk) begin
    sum <= next_sum;
  end

endmodule
