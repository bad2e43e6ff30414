// Input register of the rate loop's configuration.
module config_input (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_rate_enable,
  input  logic [15:0] cfg_rate_interval,
  input  logic [7:0]  cfg_rate_low,
  input  logic [7:0]  cfg_rate_high,
  input  logic [12:0] cfg_thr_init,
  input  logic [12:0] cfg_thr_min,
  input  logic [12:0] cfg_thr_max,
  input  logic [7:0]  cfg_thr_step,
  output logic        rate_enable,
  output logic [15:0] rate_interval,
  output logic [7:0]  rate_low,
  output logic [7:0]  rate_high,
  output logic [12:0] thr_init,
  output logic [12:0] thr_min,
  output logic [12:0] thr_max,
  output logic [7:0]  thr_step
);

  // The values carry no reset, because the bank drives its reset values
  // into them for every cycle of a core reset.
  always_ff @(posedge core_clk) begin
    rate_interval <= cfg_rate_interval;
    rate_low <= cfg_rate_low;
    rate_high <= cfg_rate_high;
    thr_init <= cfg_thr_init;
    thr_min <= cfg_thr_min;
    thr_max <= cfg_thr_max;
    thr_step <= cfg_thr_step;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rate_enable <= 1'b0;
    end else begin
      rate_enable <= cfg_rate_enable;
    end
  end

endmodule
