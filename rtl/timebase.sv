// Slot pipeline, ring period and timestamp of every sample period.
module timebase (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [2:0]  dig_slot,
  input  logic        ts_sync,
  output logic [2:0]  sample_slot,          // captured with the samples
  output logic        period_start,
  output logic [2:0]  hit_slot,             // aligned with the stripes' hit outputs
  output logic [6:0]  ring_period,          // period of the samples after sample_slot
  output logic [6:0]  ring_period_next,
  output logic [6:0]  record_period,        // aligned with hit_slot
  output logic [15:0] record_timestamp,
  output logic [6:0]  trigger_period,       // aligned with the lowest-class match
  output logic [15:0] trigger_timestamp
);

  logic        sample_live;
  logic        sync_captured;
  logic        sync_pending;
  logic [2:0]  slot_delayed;
  logic [15:0] timestamp;
  logic [6:0]  period_stage [3:8];
  logic [15:0] timestamp_stage [3:8];

  // INPUT REGISTERS AND SLOT PIPELINE
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_live <= 1'b0;
      sample_slot <= 3'd0;
      sync_captured <= 1'b0;
      slot_delayed <= 3'd0;
      hit_slot <= 3'd0;
    end else begin
      sample_live <= 1'b1;
      sample_slot <= dig_slot;
      sync_captured <= ts_sync;
      slot_delayed <= sample_slot;
      hit_slot <= slot_delayed;
    end
  end

  assign period_start = sample_live & (sample_slot == 3'd0);
  assign ring_period_next = ring_period + 7'd1;

  // PERIOD COUNTER AND TIMESTAMP
  // A sync pulse zeroes the next period to start, so one captured in the
  // slot-0 cycle is held over the period that it opens. The pending flag
  // resets to 1 to give the first period after reset timestamp 0.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      ring_period <= 7'd0;
      timestamp <= 16'd0;
      sync_pending <= 1'b1;
    end else if (period_start) begin
      ring_period <= ring_period_next;
      timestamp <= sync_pending ? 16'd0 : timestamp + 16'd1;
      sync_pending <= sync_captured;
    end else begin
      sync_pending <= sync_pending | sync_captured;
    end
  end

  // PERIOD ATTRIBUTES ALONG THE PIPELINE
  always_ff @(posedge core_clk) begin
    period_stage[3] <= ring_period;
    timestamp_stage[3] <= timestamp;
    for (int stage = 4; stage <= 8; stage++) begin
      period_stage[stage] <= period_stage[stage-1];
      timestamp_stage[stage] <= timestamp_stage[stage-1];
    end
  end

  assign record_period = period_stage[3];
  assign record_timestamp = timestamp_stage[3];
  assign trigger_period = period_stage[8];
  assign trigger_timestamp = timestamp_stage[8];

endmodule
