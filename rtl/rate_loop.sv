// Thresholds, hit counters and rate interval of the stripe's 64 pixels.
module rate_loop (
  input  logic                                  core_clk,
  input  logic                                  core_rst_n,
  input  logic                                  scan_en,
  input  logic                                  visit_valid,
  input  logic [2:0]                            visit_slot,
  input  logic                                  visit_done,
  input  logic [7:0][trig_pkg::SUM_WIDTH-1:0]   visit_sum,
  input  logic                                  cfg_rate_enable,
  input  logic [15:0]                           cfg_rate_interval,
  input  logic [7:0]                            cfg_rate_low,
  input  logic [7:0]                            cfg_rate_high,
  input  logic [12:0]                           cfg_thr_init,
  input  logic [12:0]                           cfg_thr_min,
  input  logic [12:0]                           cfg_thr_max,
  input  logic [7:0]                            cfg_thr_step,
  output logic [7:0]                            lane_hit
);

  logic [7:0]  slot_clk;
  logic [15:0] interval_count;
  logic [15:0] interval_end;
  logic        last_period;

  // SLOT CLOCK GATES
  for (genvar k = 0; k < 8; k++) begin : g_slot
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (visit_valid && visit_slot == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (slot_clk[k])
    );
  end

  // RATE INTERVAL
  assign interval_end = cfg_rate_interval == '0 ? '0 : cfg_rate_interval - 1'b1;
  assign last_period = interval_count == interval_end;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      interval_count <= '0;
    end else if (!cfg_rate_enable) begin
      interval_count <= '0;
    end else if (visit_valid && visit_slot == 3'd7) begin
      interval_count <= last_period ? '0 : interval_count + 1'b1;
    end
  end

  // LANES
  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [12:0] thresholds [8];
    logic [7:0]  counts [8];
    logic [12:0] threshold;
    logic [7:0]  count;
    logic [7:0]  count_hit;
    logic [7:0]  tally;
    logic        raise;
    logic        lower;
    logic [13:0] raised;
    logic [13:0] lowered;
    logic [12:0] raised_limited;
    logic [12:0] lowered_limited;
    logic [12:0] stepped;
    logic [12:0] next_threshold;
    logic [7:0]  next_count;

    assign threshold = thresholds[visit_slot];
    assign count = counts[visit_slot];

    // Hit test
    assign lane_hit[l] = visit_valid && visit_done && $signed(visit_sum[l]) > $signed({1'b0, threshold});

    // Threshold steps
    // Both outcomes of the hit test are decided in advance and the hit only
    // selects between them, which takes the sum compare off the rate path.
    assign count_hit = count == 8'd255 ? count : count + 1'b1;
    assign tally = lane_hit[l] ? count_hit : count;
    assign raise = lane_hit[l] ? count_hit > cfg_rate_high : count > cfg_rate_high;
    assign lower = lane_hit[l] ? count_hit < cfg_rate_low : count < cfg_rate_low;
    assign raised = {1'b0, threshold} + {6'd0, cfg_thr_step};
    assign lowered = {1'b0, threshold} - {6'd0, cfg_thr_step};
    assign raised_limited = raised > {1'b0, cfg_thr_max} ? cfg_thr_max : raised[12:0];
    assign lowered_limited = $signed(lowered) < $signed({1'b0, cfg_thr_min}) ? cfg_thr_min : lowered[12:0];

    always_comb begin
      if (raise) begin
        stepped = raised_limited;
      end else if (lower) begin
        stepped = lowered_limited;
      end else begin
        stepped = threshold;
      end
    end

    always_comb begin
      if (!visit_done || !cfg_rate_enable) begin
        next_threshold = cfg_thr_init;
        next_count = '0;
      end else if (last_period) begin
        next_threshold = stepped;
        next_count = '0;
      end else begin
        next_threshold = threshold;
        next_count = tally;
      end
    end

    // Pixel state
    for (genvar k = 0; k < 8; k++) begin : g_pixel
      logic [12:0] stored_threshold;
      logic [7:0]  stored_count;

      always_ff @(posedge slot_clk[k]) begin
        stored_threshold <= next_threshold;
        stored_count <= next_count;
      end

      assign thresholds[k] = stored_threshold;
      assign counts[k] = stored_count;
    end
  end

endmodule
