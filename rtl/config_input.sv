// Partition copies of the rate loop's configuration, written by index.
module config_input (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        cfg_load,
  input  logic [2:0]  cfg_index,
  input  logic [15:0] cfg_value,
  output logic        rate_enable,
  output logic [15:0] rate_interval,
  output logic [7:0]  rate_low,
  output logic [7:0]  rate_high,
  output logic [12:0] thr_init,
  output logic [12:0] thr_min,
  output logic [12:0] thr_max,
  output logic [7:0]  thr_step
);

  localparam logic [2:0] INDEX_RATE_ENABLE = 3'd0;
  localparam logic [2:0] INDEX_THR_INIT = 3'd1;
  localparam logic [2:0] INDEX_THR_MIN = 3'd2;
  localparam logic [2:0] INDEX_THR_MAX = 3'd3;
  localparam logic [2:0] INDEX_THR_STEP = 3'd4;
  localparam logic [2:0] INDEX_RATE_INTERVAL = 3'd5;
  localparam logic [2:0] INDEX_RATE_LOW = 3'd6;
  localparam logic [2:0] INDEX_RATE_HIGH = 3'd7;

  // The reset values must equal the bank's, because the bank sends a value
  // only when the register port writes it.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rate_enable <= 1'b0;
      thr_init <= 13'd200;
      thr_min <= 13'd0;
      thr_max <= 13'd8191;
      thr_step <= 8'd4;
      rate_interval <= 16'd1024;
      rate_low <= 8'd1;
      rate_high <= 8'd4;
    end else if (cfg_load) begin
      case (cfg_index)
        INDEX_RATE_ENABLE: rate_enable <= cfg_value[0];
        INDEX_THR_INIT: thr_init <= cfg_value[12:0];
        INDEX_THR_MIN: thr_min <= cfg_value[12:0];
        INDEX_THR_MAX: thr_max <= cfg_value[12:0];
        INDEX_THR_STEP: thr_step <= cfg_value[7:0];
        INDEX_RATE_INTERVAL: rate_interval <= cfg_value;
        INDEX_RATE_LOW: rate_low <= cfg_value[7:0];
        INDEX_RATE_HIGH: rate_high <= cfg_value[7:0];
      endcase
    end
  end

endmodule
