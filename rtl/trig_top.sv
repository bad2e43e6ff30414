// Top level of the track trigger.
module trig_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         port_clk,
  input  logic         port_rst_n,
  input  logic [319:0] dig_sample,
  input  logic         dig_valid,
  input  logic [2:0]   dig_slot,
  input  logic         ts_sync,
  output logic         trig_valid,
  output logic [2:0]   trig_class,
  output logic [7:0]   trig_position,
  output logic [15:0]  trig_timestamp,
  output logic         ro_valid,
  output logic [31:0]  ro_data,
  input  logic         ro_ready,
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [15:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [15:0]  cfg_rdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits 20:16 feed the top's own chains, which are stitched after synthesis.
  input  logic [20:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [20:0]  scan_out
);

  logic                 core_reset_n;
  logic                 port_reset_n;
  logic                 ack_reset_in_n;
  logic                 ack_reset_n;
  logic                 port_req;
  logic                 port_write;
  logic [7:0]           port_addr;
  logic [15:0]          port_wdata;
  logic                 core_ack;
  logic [15:0]          core_rdata;
  logic [2:0]           status;
  logic                 record_enable;
  logic                 trigger_enable;
  logic [6:0]           window;
  logic                 cfg_load;
  logic [2:0]           cfg_index;
  logic [15:0]          cfg_value;
  logic [2:0]           sample_slot;
  logic                 period_start;
  logic [2:0]           hit_slot;
  logic [6:0]           ring_period;
  logic [6:0]           ring_period_next;
  logic [6:0]           record_period;
  logic [15:0]          record_timestamp;
  logic [6:0]           trigger_period;
  logic [15:0]          trigger_timestamp;
  logic [3:0][63:0]     hit;
  logic                 write_column;
  logic [3:0]           read_enable;
  logic [8:0]           read_address;
  logic                 map_enable;
  logic                 expiry_armed;
  logic [255:0]         occupied;
  logic [3:0][31:0]     stripe_data;
  logic [1:0][31:0]     pair_data;
  logic                 pair_select;
  logic                 map_valid;
  logic                 keep;
  logic [3:0]           stripe_valid;
  logic [3:0][2:0]      stripe_class;
  logic [3:0][7:0]      stripe_position;
  logic                 match;
  logic [2:0]           match_class;
  logic [7:0]           match_position;
  logic                 issue;
  logic [2:0]           issue_source;
  logic                 all_issued;
  logic [7:0]           readout_periods;
  logic                 credit;
  logic                 readout_done;

  assign scan_out[20:16] = 5'd0;

  // RESETS
  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_in_n  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_reset_n)
  );

  reset_sync u_port_reset (
    .clk       (port_clk),
    .rst_in_n  (port_rst_n),
    .scan_mode (scan_mode),
    .rst_out_n (port_reset_n)
  );

  // Either reset clears the port's acknowledge synchronizer, so that an
  // acknowledge still in flight when the core resets never reaches cfg_ack.
  // The port keeps its request, and the core performs the access again.
  assign ack_reset_in_n = port_rst_n & core_rst_n;

  reset_sync u_ack_reset (
    .clk       (port_clk),
    .rst_in_n  (ack_reset_in_n),
    .scan_mode (scan_mode),
    .rst_out_n (ack_reset_n)
  );

  // REGISTER PORT AND BANK
  reg_port u_port (
    .port_clk   (port_clk),
    .port_rst_n (port_reset_n),
    .ack_rst_n  (ack_reset_n),
    .cfg_req    (cfg_req),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .port_req   (port_req),
    .port_write (port_write),
    .port_addr  (port_addr),
    .port_wdata (port_wdata),
    .core_ack   (core_ack),
    .core_rdata (core_rdata)
  );

  reg_bank u_bank (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .port_req       (port_req),
    .port_write     (port_write),
    .port_addr      (port_addr),
    .port_wdata     (port_wdata),
    .core_ack       (core_ack),
    .core_rdata     (core_rdata),
    .status         (status),
    .trigger_pulse  (trig_valid),
    .record_enable  (record_enable),
    .trigger_enable (trigger_enable),
    .window         (window),
    .cfg_load       (cfg_load),
    .cfg_index      (cfg_index),
    .cfg_value      (cfg_value)
  );

  // TIMEBASE
  timebase u_timebase (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .dig_slot          (dig_slot),
    .ts_sync           (ts_sync),
    .sample_slot       (sample_slot),
    .period_start      (period_start),
    .hit_slot          (hit_slot),
    .ring_period       (ring_period),
    .ring_period_next  (ring_period_next),
    .record_period     (record_period),
    .record_timestamp  (record_timestamp),
    .trigger_period    (trigger_period),
    .trigger_timestamp (trigger_timestamp)
  );

  // PIXEL STRIPES
  pixel_stripe u_stripe0 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .dig_sample (dig_sample[80*0+79:80*0]),
    .dig_valid  (dig_valid),
    .dig_slot   (dig_slot),
    .hit        (hit[0]),
    .cfg_load   (cfg_load),
    .cfg_index  (cfg_index),
    .cfg_value  (cfg_value),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*0+3:4*0]),
    .scan_out   (scan_out[4*0+3:4*0])
  );

  pixel_stripe u_stripe1 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .dig_sample (dig_sample[80*1+79:80*1]),
    .dig_valid  (dig_valid),
    .dig_slot   (dig_slot),
    .hit        (hit[1]),
    .cfg_load   (cfg_load),
    .cfg_index  (cfg_index),
    .cfg_value  (cfg_value),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*1+3:4*1]),
    .scan_out   (scan_out[4*1+3:4*1])
  );

  pixel_stripe u_stripe2 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .dig_sample (dig_sample[80*2+79:80*2]),
    .dig_valid  (dig_valid),
    .dig_slot   (dig_slot),
    .hit        (hit[2]),
    .cfg_load   (cfg_load),
    .cfg_index  (cfg_index),
    .cfg_value  (cfg_value),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*2+3:4*2]),
    .scan_out   (scan_out[4*2+3:4*2])
  );

  pixel_stripe u_stripe3 (
    .core_clk   (core_clk),
    .core_rst_n (core_reset_n),
    .dig_sample (dig_sample[80*3+79:80*3]),
    .dig_valid  (dig_valid),
    .dig_slot   (dig_slot),
    .hit        (hit[3]),
    .cfg_load   (cfg_load),
    .cfg_index  (cfg_index),
    .cfg_value  (cfg_value),
    .scan_en    (scan_en),
    .scan_in    (scan_in[4*3+3:4*3]),
    .scan_out   (scan_out[4*3+3:4*3])
  );

  // RING BUFFERS AND OCCUPANCY MAP
  stripe_buffer u_buffer0 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .hit             (hit[0]),
    .column          (hit_slot[2:1]),
    .write_column    (write_column),
    .write_period    (record_period),
    .write_timestamp (record_timestamp),
    .read_enable     (read_enable[0]),
    .read_address    (read_address),
    .map_enable      (map_enable),
    .expiry_armed    (expiry_armed),
    .occupied        (occupied[64*0+63:64*0]),
    .read_data       (stripe_data[0])
  );

  stripe_buffer u_buffer1 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .hit             (hit[1]),
    .column          (hit_slot[2:1]),
    .write_column    (write_column),
    .write_period    (record_period),
    .write_timestamp (record_timestamp),
    .read_enable     (read_enable[1]),
    .read_address    (read_address),
    .map_enable      (map_enable),
    .expiry_armed    (expiry_armed),
    .occupied        (occupied[64*1+63:64*1]),
    .read_data       (stripe_data[1])
  );

  stripe_buffer u_buffer2 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .hit             (hit[2]),
    .column          (hit_slot[2:1]),
    .write_column    (write_column),
    .write_period    (record_period),
    .write_timestamp (record_timestamp),
    .read_enable     (read_enable[2]),
    .read_address    (read_address),
    .map_enable      (map_enable),
    .expiry_armed    (expiry_armed),
    .occupied        (occupied[64*2+63:64*2]),
    .read_data       (stripe_data[2])
  );

  stripe_buffer u_buffer3 (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .hit             (hit[3]),
    .column          (hit_slot[2:1]),
    .write_column    (write_column),
    .write_period    (record_period),
    .write_timestamp (record_timestamp),
    .read_enable     (read_enable[3]),
    .read_address    (read_address),
    .map_enable      (map_enable),
    .expiry_armed    (expiry_armed),
    .occupied        (occupied[64*3+63:64*3]),
    .read_data       (stripe_data[3])
  );

  // TRACK MATCHERS
  track_matcher #(
    .STRIPE (0)
  ) u_matcher0 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .occupied       (occupied),
    .map_valid      (map_valid),
    .keep           (keep),
    .match_valid    (stripe_valid[0]),
    .match_class    (stripe_class[0]),
    .match_position (stripe_position[0])
  );

  track_matcher #(
    .STRIPE (1)
  ) u_matcher1 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .occupied       (occupied),
    .map_valid      (map_valid),
    .keep           (keep),
    .match_valid    (stripe_valid[1]),
    .match_class    (stripe_class[1]),
    .match_position (stripe_position[1])
  );

  track_matcher #(
    .STRIPE (2)
  ) u_matcher2 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .occupied       (occupied),
    .map_valid      (map_valid),
    .keep           (keep),
    .match_valid    (stripe_valid[2]),
    .match_class    (stripe_class[2]),
    .match_position (stripe_position[2])
  );

  track_matcher #(
    .STRIPE (3)
  ) u_matcher3 (
    .core_clk       (core_clk),
    .core_rst_n     (core_reset_n),
    .scan_en        (scan_en),
    .occupied       (occupied),
    .map_valid      (map_valid),
    .keep           (keep),
    .match_valid    (stripe_valid[3]),
    .match_class    (stripe_class[3]),
    .match_position (stripe_position[3])
  );

  match_select u_select (
    .stripe_valid    (stripe_valid),
    .stripe_class    (stripe_class),
    .stripe_position (stripe_position),
    .match           (match),
    .match_class     (match_class),
    .match_position  (match_position)
  );

  // TRIGGER CONTROL
  trigger_control u_control (
    .core_clk          (core_clk),
    .core_rst_n        (core_reset_n),
    .scan_en           (scan_en),
    .record_enable     (record_enable),
    .trigger_enable    (trigger_enable),
    .window            (window),
    .sample_slot       (sample_slot),
    .period_start      (period_start),
    .hit_column_done   (hit_slot[0]),
    .ring_period       (ring_period),
    .ring_period_next  (ring_period_next),
    .trigger_period    (trigger_period),
    .trigger_timestamp (trigger_timestamp),
    .write_column      (write_column),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .map_enable        (map_enable),
    .expiry_armed      (expiry_armed),
    .map_valid         (map_valid),
    .keep              (keep),
    .match             (match),
    .match_class       (match_class),
    .match_position    (match_position),
    .issue             (issue),
    .issue_source      (issue_source),
    .all_issued        (all_issued),
    .readout_periods   (readout_periods),
    .credit            (credit),
    .readout_done      (readout_done),
    .status            (status),
    .trig_valid        (trig_valid),
    .trig_class        (trig_class),
    .trig_position     (trig_position),
    .trig_timestamp    (trig_timestamp)
  );

  // READOUT
  read_pair u_pair0 (
    .select    (pair_select),
    .read_data (stripe_data[1:0]),
    .pair_data (pair_data[0])
  );

  read_pair u_pair1 (
    .select    (pair_select),
    .read_data (stripe_data[3:2]),
    .pair_data (pair_data[1])
  );

  readout_stream u_readout (
    .core_clk        (core_clk),
    .core_rst_n      (core_reset_n),
    .scan_en         (scan_en),
    .issue           (issue),
    .issue_source    (issue_source),
    .all_issued      (all_issued),
    .readout_periods (readout_periods),
    .trig_class      (trig_class),
    .trig_position   (trig_position),
    .trig_timestamp  (trig_timestamp),
    .pair_data       (pair_data),
    .pair_select     (pair_select),
    .credit          (credit),
    .readout_done    (readout_done),
    .ro_valid        (ro_valid),
    .ro_data         (ro_data),
    .ro_ready        (ro_ready)
  );

endmodule
