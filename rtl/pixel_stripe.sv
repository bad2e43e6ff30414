// Pixel partition: boxcar sums, rate loop and hit bits of 64 pixels.
module pixel_stripe #(
  parameter int BOXCAR_DEPTH = trig_pkg::BOXCAR_DEPTH
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [79:0] dig_sample,
  input  logic        dig_valid,
  input  logic [2:0]  dig_slot,
  output logic [63:0] hit,
  input  logic        cfg_load,
  input  logic [2:0]  cfg_index,
  input  logic [15:0] cfg_value,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  // The scan chains are stitched after synthesis, which connects scan_in.
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam int SAMPLE_WIDTH = trig_pkg::SAMPLE_WIDTH;
  localparam int SUM_WIDTH = trig_pkg::SUM_WIDTH;

  logic [79:0]                     sample;
  logic                            valid;
  logic [2:0]                      slot;
  logic [7:0]                      slot_clk;
  logic [8*BOXCAR_DEPTH-1:0]       row_enable;
  logic                            first;
  logic                            full;
  logic                            visit_valid;
  logic [2:0]                      visit_slot;
  logic                            visit_done;
  logic [7:0][SUM_WIDTH-1:0]       visit_sum;
  logic [7:0]                      lane_hit;
  logic                            rate_enable;
  logic [15:0]                     rate_interval;
  logic [7:0]                      rate_low;
  logic [7:0]                      rate_high;
  logic [12:0]                     thr_init;
  logic [12:0]                     thr_min;
  logic [12:0]                     thr_max;
  logic [7:0]                      thr_step;

  assign scan_out = '0;

  // EDGE 1, INPUT REGISTER
  sample_input u_input (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .dig_sample (dig_sample),
    .dig_valid  (dig_valid),
    .dig_slot   (dig_slot),
    .sample     (sample),
    .valid      (valid),
    .slot       (slot)
  );

  // The bank sends each register write across the die on cfg_load, so the
  // rate loop sees a change one cycle after the bank.
  config_input u_config (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .cfg_load      (cfg_load),
    .cfg_index     (cfg_index),
    .cfg_value     (cfg_value),
    .rate_enable   (rate_enable),
    .rate_interval (rate_interval),
    .rate_low      (rate_low),
    .rate_high     (rate_high),
    .thr_init      (thr_init),
    .thr_min       (thr_min),
    .thr_max       (thr_max),
    .thr_step      (thr_step)
  );

  // EDGE 2, HISTORY AND RUNNING SUMS
  slot_pointer #(
    .BOXCAR_DEPTH (BOXCAR_DEPTH)
  ) u_pointer (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .scan_en     (scan_en),
    .valid       (valid),
    .slot        (slot),
    .slot_clk    (slot_clk),
    .row_enable  (row_enable),
    .first       (first),
    .full        (full),
    .visit_valid (visit_valid),
    .visit_slot  (visit_slot),
    .visit_done  (visit_done)
  );

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [SAMPLE_WIDTH-1:0] replaced;

    lane_history #(
      .BOXCAR_DEPTH (BOXCAR_DEPTH)
    ) u_history (
      .core_clk   (core_clk),
      .scan_en    (scan_en),
      .row_enable (row_enable),
      .sample     (sample[SAMPLE_WIDTH*l +: SAMPLE_WIDTH]),
      .replaced   (replaced)
    );

    lane_boxcar u_boxcar (
      .core_clk (core_clk),
      .slot_clk (slot_clk),
      .slot     (slot),
      .first    (first),
      .full     (full),
      .sample   (sample[SAMPLE_WIDTH*l +: SAMPLE_WIDTH]),
      .replaced (replaced),
      .sum      (visit_sum[l])
    );
  end

  // EDGE 3, RATE LOOP AND HIT REGISTER
  rate_loop u_rate (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .scan_en           (scan_en),
    .visit_valid       (visit_valid),
    .visit_slot        (visit_slot),
    .visit_done        (visit_done),
    .visit_sum         (visit_sum),
    .cfg_rate_enable   (rate_enable),
    .cfg_rate_interval (rate_interval),
    .cfg_rate_low      (rate_low),
    .cfg_rate_high     (rate_high),
    .cfg_thr_init      (thr_init),
    .cfg_thr_min       (thr_min),
    .cfg_thr_max       (thr_max),
    .cfg_thr_step      (thr_step),
    .lane_hit          (lane_hit)
  );

  hit_vector u_hit (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .scan_en    (scan_en),
    .visit_slot (visit_slot),
    .lane_hit   (lane_hit),
    .hit        (hit)
  );

endmodule
