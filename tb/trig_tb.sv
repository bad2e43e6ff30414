`timescale 1ns/1ps

package trig_bench_pkg;

  import trig_model_pkg::*;

  // Hit requests by sample period, kept in a class so that the simulator
  // calls these helpers instead of copying them into every test.
  class hit_planner;

    bit [255:0] plan [longint];
    int         camera = 16;
    int         track_pixels = 5;

    function bit [255:0] wanted(longint period);
      return plan.exists(period) ? plan[period] : '0;
    endfunction

    function void clear();
      plan.delete();
    endfunction

    function void hit(int col, int row, longint period);
      bit [255:0] bits = wanted(period);
      bits[16 * row + col] = 1'b1;
      plan[period] = bits;
    endfunction

    function void track(int track_class, int col, int row, longint period, int spread = 0);
      int dcol, drow;
      for (int k = 0; k < track_pixels; k++) begin
        offset(track_class, k, dcol, drow);
        hit(col + dcol, row + drow, period + ((spread > 0) ? $urandom_range(spread, 0) : 0));
      end
    endfunction

    // Pixels of this set are never closer than two columns or rows, so no
    // class can match among them.
    function bit sparse(int col, int row);
      return (col % 2 == 0) ? (row % 4 == 0) : (row % 4 == 2);
    endfunction

    function void sparse_hits(longint period);
      for (int c = 0; c < camera; c++)
        for (int r = 0; r < camera; r++)
          if (sparse(c, r))
            hit(c, r, period);
    endfunction

    function bit exists(int track_class, int col, int row);
      return position_exists(track_class, col, row);
    endfunction

    function void random_anchor(int track_class, output int col, output int row);
      do begin
        col = $urandom_range(15, 0);
        row = $urandom_range(15, 0);
      end while (!position_exists(track_class, col, row));
    endfunction

    function void anchor_range(int track_class, output int low_col, output int high_col, output int low_row,
                               output int high_row);
      low_col = 15;
      high_col = 0;
      low_row = 15;
      high_row = 0;
      for (int c = 0; c < camera; c++)
        for (int r = 0; r < camera; r++)
          if (position_exists(track_class, c, r)) begin
            low_col = (c < low_col) ? c : low_col;
            high_col = (c > high_col) ? c : high_col;
            low_row = (r < low_row) ? r : low_row;
            high_row = (r > high_row) ? r : high_row;
          end
    endfunction

  endclass

endpackage

module trig_tb;

  import trig_model_pkg::*;
  import trig_bench_pkg::*;

  // PINS
  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         port_clk = 1'b0;
  logic         port_rst_n = 1'b1;
  logic [319:0] dig_sample = '0;
  logic         dig_valid = 1'b0;
  logic [2:0]   dig_slot = '0;
  logic         ts_sync = 1'b0;
  logic         ro_ready = 1'b0;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [7:0]   cfg_addr = '0;
  logic [15:0]  cfg_wdata = '0;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [20:0]  scan_in = '0;
  wire          trig_valid;
  wire  [2:0]   trig_class;
  wire  [7:0]   trig_position;
  wire  [15:0]  trig_timestamp;
  wire          ro_valid;
  wire  [31:0]  ro_data;
  wire          cfg_ack;
  wire  [15:0]  cfg_rdata;
  wire  [20:0]  scan_out;

  trig_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .port_clk       (port_clk),
    .port_rst_n     (port_rst_n),
    .dig_sample     (dig_sample),
    .dig_valid      (dig_valid),
    .dig_slot       (dig_slot),
    .ts_sync        (ts_sync),
    .trig_valid     (trig_valid),
    .trig_class     (trig_class),
    .trig_position  (trig_position),
    .trig_timestamp (trig_timestamp),
    .ro_valid       (ro_valid),
    .ro_data        (ro_data),
    .ro_ready       (ro_ready),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // RUN SETTINGS
  string     test_name = "workload";
  real       core_period = 13.333;
  real       port_period = 40.0;
  real       port_phase = 5.0;
  int        seed = 1;
  bit        verbose = 1'b0;
  trig_model model;
  hit_planner planner;
  int        camera = 16;
  bit        running = 1'b0;

  // ERRORS
  int        errors = 0;
  bit        finished = 1'b0;
  longint    edge_count = 0;

  function automatic void fail(string text);
    errors++;
    $display("ERROR at %0.1f ns, core edge %0d: %s", $realtime, edge_count, text);
    if (errors >= 12)
      finish_run("too many errors");
  endfunction

  function automatic void finish_run(string why);
    if (finished)
      return;
    finished = 1'b1;
    if (errors == 0 && why == "")
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors in test %s", why, errors, test_name);
    $finish;
  endfunction

  // STIMULUS SETTINGS
  int         valid_percent = 100;
  bit         valid_hold_low = 1'b0;
  int         ready_percent = 100;
  int         ready_end_slot = -1;
  int         sync_permille = 0;
  int         noise = 8;
  int         amplitude = 250;
  int         noise_hits = 0;            // per 100000 visits
  int         level [256];
  longint     core_reset_from = 0;
  longint     core_reset_until = 14;

  // INJECTION STATE
  int         injected [256][BOXCAR_DEPTH];
  int         injected_sum [256];
  int         injected_next [256];
  bit         target_on = 1'b0;          // drive each pixel's boxcar sum to target_sum, or amplitude when planned
  int         target_sum [256];
  int         target_history [256][BOXCAR_DEPTH-1];
  int         target_next [256];
  longint     release_edge = 0;
  bit         in_core_reset = 1'b0;

  // CHECKER STATE
  bit         last_ro_valid = 1'b0;
  bit         last_ro_ready = 1'b0;
  bit [31:0]  last_ro_data = '0;
  longint     readout_progress_edge = 0;
  int         readout_errors = 0;
  int         latency_max = 0;
  int         latency_seen [int];
  int         frame_cycles = 0;
  int         core_resets = 0;
  int         port_resets = 0;
  bit         capture_on = 1'b0;
  string      capture_name = "";
  int         capture_errors = 0;
  bit [31:0]  captured [$];              // words transferred while capture_on

  // PIXELS
  function automatic int pixel(int col, int row);
    return 16 * row + col;
  endfunction

  function automatic int clamp_sample(int value);
    return (value > 511) ? 511 : (value < -512) ? -512 : value;
  endfunction

  function automatic int noise_value(int amount);
    return int'($urandom_range(2 * amount, 0)) - amount;
  endfunction

  function automatic void clear_injection();
    for (int p = 0; p < 256; p++) begin
      injected_sum[p] = 0;
      injected_next[p] = 0;
      target_next[p] = 0;
      for (int k = 0; k < BOXCAR_DEPTH; k++)
        injected[p][k] = 0;
      for (int k = 0; k < BOXCAR_DEPTH - 1; k++)
        target_history[p][k] = 0;
    end
  endfunction

  // CORE DRIVE, AFTER EACH EDGE FOR THE NEXT ONE
  function automatic void drive_core();
    longint     n = edge_count + 1;
    int         slot = int'(n % 8);
    bit [255:0] wanted;
    bit         take;
    bit         valid;

    core_rst_n = !(n >= core_reset_from && n < core_reset_until);
    if (!core_rst_n) begin
      if (!in_core_reset) begin
        core_resets++;
        if (verbose)
          $display("%0.1f ns: core reset from edge %0d to %0d", $realtime, core_reset_from, core_reset_until);
      end
      in_core_reset = 1'b1;
      clear_injection();
    end else if (in_core_reset) begin
      in_core_reset = 1'b0;
      release_edge = n;
    end
    take = core_rst_n && (n >= release_edge + 2);

    valid = !valid_hold_low && ($urandom_range(99, 0) < valid_percent);
    dig_slot = 3'(slot);
    dig_valid = valid;
    ts_sync = ($urandom_range(999, 0) < sync_permille);
    if (ready_end_slot >= 0 && model.words_left() == 1)
      ro_ready = (slot == ready_end_slot);
    else
      ro_ready = ($urandom_range(99, 0) < ready_percent);

    wanted = planner.wanted(n / 8);
    for (int lane = 0; lane < 32; lane++) begin
      int col = 4 * (lane / 8) + slot / 2;
      int row = 8 * (slot % 2) + lane % 8;
      int p = pixel(col, row);
      int value;
      if (valid && take && target_on) begin
        int older = 0;
        for (int k = 0; k < BOXCAR_DEPTH - 1; k++)
          older += target_history[p][k];
        value = clamp_sample((wanted[p] ? amplitude : target_sum[p]) - older);
        target_history[p][target_next[p]] = value;
        target_next[p] = (target_next[p] + 1) % (BOXCAR_DEPTH - 1);
      end else if (valid && take) begin
        int steady = level[p] / 8;
        int rest = injected_sum[p] - injected[p][injected_next[p]];
        int shaped;
        int jitter;
        bit hit = wanted[p] || (noise_hits > 0 && $urandom_range(99999, 0) < noise_hits);

        // A hit sets the boxcar sum to the amplitude. Otherwise any sum from
        // minus the amplitude to 0 will do, and the sample nearest 0 is
        // taken, so that old pulses leave no echo in later sums.
        if (hit)
          shaped = amplitude - rest;
        else if (-amplitude - rest > 0)
          shaped = -amplitude - rest;
        else if (-rest < 0)
          shaped = -rest;
        else
          shaped = 0;
        jitter = noise_value(noise);
        value = clamp_sample(steady + shaped + jitter);
        shaped = value - steady - jitter;
        injected_sum[p] += shaped - injected[p][injected_next[p]];
        injected[p][injected_next[p]] = shaped;
        injected_next[p] = (injected_next[p] + 1) % BOXCAR_DEPTH;
      end else if (!core_rst_n || !take) begin
        value = 511;
      end else begin
        value = int'($urandom_range(1023, 0)) - 512;
      end
      dig_sample[10 * lane +: 10] = 10'(value);
    end
  endfunction

  // CORE CHECK, JUST BEFORE EACH EDGE
  function automatic void check_core();
    bit        want_valid;
    bit [2:0]  want_class;
    bit [7:0]  want_position;
    bit [15:0] want_stamp;
    string     text;
    int        done_prior;

    edge_count++;
    if (!core_rst_n) begin
      model.core_reset();
      model.log_edge(edge_count);
      if (trig_valid !== 1'b0 || trig_class !== 3'd0 || trig_position !== 8'd0 || trig_timestamp !== 16'd0)
        fail($sformatf("trig outputs not 0 in core reset (%b %0d %0d %h)", trig_valid, trig_class, trig_position,
                       trig_timestamp));
      if (ro_valid !== 1'b0)
        fail("ro_valid high in core reset");
      last_ro_valid = 1'b0;
      return;
    end

    // trigger outputs
    model.expect_trigger(edge_count, want_valid, want_class, want_position, want_stamp);
    if (trig_valid !== want_valid)
      fail($sformatf("trig_valid %b, expected %b", trig_valid, want_valid));
    if (trig_class !== want_class || trig_position !== want_position || trig_timestamp !== want_stamp)
      fail($sformatf("trig class/position/timestamp %0d/%0d/%h, expected %0d/%0d/%h", trig_class, trig_position,
                     trig_timestamp, want_class, want_position, want_stamp));
    if (want_valid && trig_valid === 1'b1) begin
      int latency = int'(edge_count - model.last_trigger.sample_edge);
      foreach (model.fired[i])
        if (model.fired[i].pulse_edge == edge_count)
          latency = int'(edge_count - model.fired[i].sample_edge);
      latency_seen[latency] = 1;
      if (verbose)
        $display("edge %0d: trigger class %0d position %0d timestamp %h, latency %0d", edge_count, trig_class,
                 trig_position, trig_timestamp, latency);
      if (latency > latency_max)
        latency_max = latency;
    end

    // readout
    if (last_ro_valid && !last_ro_ready) begin
      if (ro_valid !== 1'b1)
        fail("ro_valid fell before its word was transferred");
      else if (ro_data !== last_ro_data)
        fail($sformatf("ro_data changed from %h to %h before transfer", last_ro_data, ro_data));
    end
    done_prior = model.readouts_done;
    if (ro_valid === 1'b1 && ro_ready) begin
      readout_progress_edge = edge_count;
      if (capture_on)
        captured.push_back(ro_data);
    end
    text = model.readout_word(edge_count, ro_valid === 1'b1, ro_data, ro_ready);
    if (text != "") begin
      readout_errors++;
      // A captured readout reports only its first three mismatches, which
      // leaves room under the error limit for its own probe check.
      if (!capture_on)
        fail(text);
      else if (++capture_errors <= 3)
        fail({capture_name, ": ", text});
    end
    if (model.readouts_done != done_prior) begin
      longint first = model.trigger_period - (model.words.size() - 2) / 16 + 1;
      int count = (model.words.size() - 2) / 16;
      if (verbose)
        $display("edge %0d: readout of %0d words done", edge_count, model.words.size());
      if (readout_errors == 0)
        frame_cycles = int'((model.period_start_edge(model.trigger_period) + 8 - model.period_start_edge(first) +
                             count - 1) / count);
      readout_errors = 0;
    end
    if (model.state == READOUT && edge_count > model.words_edge + 1) begin
      if (readout_progress_edge < model.words_edge)
        readout_progress_edge = model.words_edge;
      if (edge_count - readout_progress_edge > 400) begin
        fail("readout made no progress for 400 cycles");
        readout_progress_edge = edge_count;
      end
    end
    last_ro_valid = (ro_valid === 1'b1);
    last_ro_ready = ro_ready;
    last_ro_data = ro_data;

    model.clock_edge(edge_count, dig_sample, dig_valid, dig_slot, ts_sync);
    while (model.hazards.size() != 0)
      fail($sformatf("bench stimulus hazard: %s", model.hazards.pop_front()));
  endfunction

  // CLOCKS AND CORE LOOP
  initial begin
    clear_injection();
    foreach (level[p])
      level[p] = 0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", core_period));
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
      for (int i = 0; i < test_name.len(); i++)
        seed = seed * 31 + int'(test_name[i]);
    end
    void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    port_phase = 3.0 + 0.001 * $urandom_range(9000, 0);
    model = new();
    planner = new();
    running = 1'b1;
    fork
      forever #(core_period / 2.0) core_clk = ~core_clk;
      begin
        #(port_phase);
        forever #(port_period / 2.0) port_clk = ~port_clk;
      end
      forever begin
        @(posedge core_clk);
        #1;
        drive_core();
        #(core_period - 1.5);
        check_core();
      end
    join_none
  end

  // REGISTER PORT MONITOR
  bit         port_ack_seen = 1'b0;
  bit         reset_at_edge = 1'b0;   // a reset was low at the port edge that set cfg_ack
  bit [15:0]  port_rdata_seen = '0;
  bit         transfer_read = 1'b0;
  bit         port_reset_in_transfer = 1'b0;
  int         ack_rises = 0;
  bit         last_req_seen = 1'b0;
  int         port_jobs = 0;

  function automatic void check_port();
    bit        ack = (cfg_ack === 1'b1);
    bit [15:0] data = cfg_rdata;
    if (!port_rst_n)
      port_reset_in_transfer = 1'b1;
    if (!port_rst_n && (cfg_ack !== 1'b0 || cfg_rdata !== 16'd0))
      fail($sformatf("cfg_ack %b, cfg_rdata %h during port reset", cfg_ack, cfg_rdata));
    if (reset_at_edge && ack && !port_ack_seen)
      fail("cfg_ack rose during a reset");
    if (ack && !port_ack_seen) begin
      if (!cfg_req)
        fail("cfg_ack rose without cfg_req");
      ack_rises++;
      if (ack_rises > 1 && !port_reset_in_transfer)
        fail("cfg_ack rose twice for one request");
    end

    // A core reset leaves a raised acknowledge in place until cfg_req falls.
    if (!ack && port_ack_seen && cfg_req && !port_reset_in_transfer)
      fail($sformatf("cfg_ack fell while cfg_req was high%s", core_rst_n ? "" : ", in core reset"));
    if (ack && port_ack_seen && transfer_read && data !== port_rdata_seen)
      fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack was high", port_rdata_seen, data));
    if (verbose && (ack != port_ack_seen || cfg_req != last_req_seen))
      $display("%0.1f ns: cfg_req %b cfg_ack %b cfg_rdata %h, resets core %b port %b", $realtime, cfg_req, ack, data,
               core_rst_n, port_rst_n);
    last_req_seen = cfg_req;
    port_ack_seen = ack;
    port_rdata_seen = data;
  endfunction

  initial begin
    wait (running);
    #(port_phase);
    forever begin
      @(posedge port_clk);
      reset_at_edge = !core_rst_n || !port_rst_n;
      #(port_period - 1.0);
      check_port();
    end
  end

  // REGISTER PORT HOST
  bit        host_claimed = 1'b0;
  bit        host_go = 1'b0;
  bit        host_write = 1'b0;
  bit [7:0]  host_addr = '0;
  bit [15:0] host_data = '0;
  bit        host_at_once = 1'b0;
  bit [15:0] host_rdata = '0;
  bit        host_completed = 1'b0;
  int        ack_hold = -1;              // port cycles cfg_req stays up after cfg_ack, -1 for random

  // One process drives the port, so the handshake is written only once.
  initial begin
    int     waited;
    int     port_resets_before;
    int     core_resets_at_request;
    longint from_edge;
    string  text;
    wait (running);
    forever begin
      wait (host_go);
      host_completed = 1'b0;
      host_rdata = '0;
      if (!host_at_once) begin
        repeat ($urandom_range(3, 0)) @(posedge port_clk);
        @(posedge port_clk);
        #3;
      end
      while (!port_rst_n || port_ack_seen) begin
        @(posedge port_clk);
        #3;
      end
      port_resets_before = port_resets;
      core_resets_at_request = core_resets;
      cfg_write = host_write;
      cfg_addr = host_addr;
      cfg_wdata = host_data;
      cfg_req = 1'b1;
      transfer_read = !host_write;
      port_reset_in_transfer = 1'b0;
      ack_rises = 0;
      from_edge = edge_count;
      if (host_write)
        model.write_begin(host_addr, host_data);

      // acknowledge
      waited = 0;
      while (port_resets == port_resets_before && !port_ack_seen && waited <= 300) begin
        @(posedge port_clk);
        waited++;
      end
      if (port_resets != port_resets_before || waited > 300) begin
        if (waited > 300)
          fail($sformatf("no cfg_ack for %s of 0x%02h", host_write ? "write" : "read", host_addr));
        #3;
        cfg_req = 1'b0;
        if (host_write)
          model.write_abort();
        host_go = 1'b0;
        continue;
      end
      if (host_write) begin
        model.write_end();

        // The acknowledge may have risen just before a core reset that came
        // between two samples, and that write was then undone by the reset.
        if (core_resets != core_resets_at_request)
          model.allow(host_addr, reset_value(reg_index(host_addr)));
      end else begin
        host_rdata = port_rdata_seen;
        text = model.read_check(host_addr, from_edge, edge_count, host_rdata);
        if (text != "")
          fail(text);
      end

      // release, with the bus no longer held
      repeat ((ack_hold >= 0) ? ack_hold : $urandom_range(3, 0)) begin
        @(posedge port_clk);
        if (port_resets != port_resets_before)
          break;
      end
      #3;
      cfg_req = 1'b0;
      cfg_write = 1'($urandom);
      cfg_addr = 8'($urandom);
      cfg_wdata = 16'($urandom);
      waited = 0;
      while (port_ack_seen && port_resets == port_resets_before && waited <= 300) begin
        @(posedge port_clk);
        waited++;
      end
      if (waited > 300)
        fail("cfg_ack did not fall");
      repeat (2) @(posedge port_clk);
      host_completed = (port_resets == port_resets_before);
      host_go = 1'b0;
    end
  end

  task automatic cfg_access(input bit write, input bit [7:0] addr, input bit [15:0] data, output bit [15:0] rdata,
                            output bit completed, input bit at_once = 1'b0);
    while (host_claimed)
      @(posedge port_clk);
    host_claimed = 1'b1;
    host_write = write;
    host_addr = addr;
    host_data = data;
    host_at_once = at_once;
    host_go = 1'b1;
    wait (!host_go);
    rdata = host_rdata;
    completed = host_completed;
    host_claimed = 1'b0;
  endtask

  task automatic reg_write(bit [7:0] addr, bit [15:0] data);
    bit [15:0] unused;
    bit        completed;
    cfg_access(1'b1, addr, data, unused, completed);
  endtask

  task automatic reg_write_background(bit [7:0] addr, bit [15:0] data);
    port_jobs++;
    fork
      begin
        reg_write(addr, data);
        port_jobs--;
      end
    join_none
  endtask

  task automatic reg_read(bit [7:0] addr);
    bit [15:0] unused;
    bit        completed;
    cfg_access(1'b0, addr, 16'd0, unused, completed);
  endtask

  // Rate and threshold registers act on every valid visit, so dig_valid is
  // held low for the whole transfer to make the change exact.
  task automatic quiet_write(bit [7:0] addr, bit [15:0] data);
    valid_hold_low = 1'b1;
    repeat (2) @(posedge core_clk);
    reg_write(addr, data);
    repeat (2) @(posedge core_clk);
    valid_hold_low = 1'b0;
  endtask

  task automatic read_all();
    bit [7:0] addresses [15] = '{8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h10, 8'h11, 8'h12,
                                 8'h09, 8'h13, 8'hff};
    foreach (addresses[i])
      reg_read(addresses[i]);
  endtask

  // RESETS
  task automatic core_reset_pulse(int length);
    @(posedge core_clk);
    core_reset_from = edge_count + 1;
    core_reset_until = edge_count + 1 + length;
    repeat (length + 1) @(posedge core_clk);
  endtask

  // Releases the core reset so that edge 2 after it carries the given slot.
  task automatic core_reset_to_slot(int length, int slot);
    longint release_at;
    @(posedge core_clk);
    release_at = edge_count + 1 + length;
    while ((release_at + 2) % 8 != slot)
      release_at++;
    core_reset_from = edge_count + 1;
    core_reset_until = release_at;
    while (edge_count < release_at)
      @(posedge core_clk);
  endtask

  task automatic port_reset_pulse(int length);
    @(posedge port_clk);
    #3;
    port_rst_n = 1'b0;
    port_resets++;
    repeat (length) @(posedge port_clk);
    #3;
    port_rst_n = 1'b1;
  endtask

  task automatic power_up();
    core_reset_from = 0;
    core_reset_until = 14;
    #2;
    port_rst_n = 1'b0;
    port_resets++;
    repeat (6) @(posedge port_clk);
    #3;
    port_rst_n = 1'b1;
    while (edge_count < 20)
      @(posedge core_clk);
  endtask

  // STIMULUS PLANS
  function automatic longint next_period();
    return (edge_count + 8) / 8;
  endfunction

  function automatic void plan_hit(int col, int row, longint period);
    planner.hit(col, row, period);
  endfunction

  function automatic void plan_track(int track_class, int col, int row, longint period, int spread = 0);
    planner.track(track_class, col, row, period, spread);
  endfunction

  function automatic void clear_plans();
    planner.clear();
  endfunction

  function automatic longint bench_period(longint model_period);
    return model.period_start_edge(model_period) / 8;
  endfunction

  // WAITS ON THE MODEL
  task automatic wait_recording(int limit = 4000);
    int waited = 0;
    while (model.state != RECORDING) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail("recording did not start");
        return;
      end
    end
  endtask

  task automatic wait_trigger(int count_before, int limit);
    int waited = 0;
    while (model.fired.size() <= count_before) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail("bench expected a trigger that the model did not give");
        return;
      end
    end
  endtask

  task automatic wait_readout(int done_before, int limit = 20000);
    int waited = 0;
    while (model.readouts_done <= done_before) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail("readout did not finish");
        return;
      end
    end
  endtask

  task automatic expect_fired(int index, int track_class, int position, string what);
    if (model.fired.size() <= index)
      fail($sformatf("bench case %s gave no trigger", what));
    else if (model.fired[index].track_class != track_class || model.fired[index].position != position)
      fail($sformatf("bench case %s: model fired class %0d position %0d, meant %0d/%0d", what,
                     model.fired[index].track_class, model.fired[index].position, track_class, position));
  endtask

  // One track in a fresh recording, its trigger and its readout.
  task automatic track_case(int track_class, int col, int row, int delay, int want_class, int want_position,
                            string what);
    int     fired_before = model.fired.size();
    int     done_before = model.readouts_done;
    longint start;
    wait_recording();
    start = next_period();
    plan_track(track_class, col, row, start + delay);
    wait_trigger(fired_before, 8 * (delay + 12));
    expect_fired(fired_before, want_class, want_position, what);
    wait_readout(done_before);
  endtask

  // Pixels need eight valid visits after a reset before they can hit, so
  // some traffic follows the setup.
  task automatic configure(bit [15:0] ctrl, int window, int threshold = 120);
    quiet_write(REG_CTRL, 16'h0000);
    quiet_write(REG_WINDOW, 16'(window));
    quiet_write(REG_THR_INIT, 16'(threshold));
    quiet_write(REG_CTRL, ctrl);
    repeat (8 * 10) @(posedge core_clk);
  endtask

  task automatic wait_state(record_state_t state, int limit = 4000);
    int waited = 0;
    while (model.state != state) begin
      @(posedge core_clk);
      if (++waited > limit) begin
        fail($sformatf("state %s not reached", state.name()));
        return;
      end
    end
  endtask

  // BACKGROUND TRACKS
  bit traffic_on = 1'b0;

  // Plans a track whenever a recording may trigger and no register write
  // is open, so a core reset or a CTRL write never meets planned hits.
  initial begin
    wait (running);
    forever begin
      if (!traffic_on || model.state != RECORDING || !model.regs[0][1] || model.write_open) begin
        @(posedge core_clk);
      end else begin
        automatic int fired_before = model.fired.size();
        automatic int track_class = $urandom_range(7, 0);
        automatic int col, row;
        automatic int waited = 0;
        planner.random_anchor(track_class, col, row);
        plan_track(track_class, col, row, next_period() + 10 + $urandom_range(6, 0), 2);
        while (model.fired.size() == fired_before && model.state == RECORDING && waited < 8 * 40) begin
          @(posedge core_clk);
          waited++;
        end
      end
    end
  end

  // TEST: WORKLOAD
  task automatic test_workload();
    int windows [6] = '{12, 20, 33, 8, 3, 120};
    power_up();
    noise = 40;
    amplitude = 460;
    noise_hits = 150;
    /*verilator unroll_disable*/
    for (int i = 0; i < 10; i++)
      level[$urandom_range(255, 0)] = 120 + $urandom_range(100, 0);
    quiet_write(REG_RATE_INTERVAL, 16'd12);
    quiet_write(REG_RATE_LOW, 16'd0);
    quiet_write(REG_RATE_HIGH, 16'd2);
    quiet_write(REG_THR_MAX, 16'd320);
    quiet_write(REG_THR_STEP, 16'd12);
    configure(16'h0007, 24, 200);
    /*verilator unroll_disable*/
    for (int round = 0; round < 12; round++) begin
      int     fired_before = model.fired.size();
      int     done_before = model.readouts_done;
      int     track_class = round % 8;
      int     col, row;
      longint start;
      wait_recording();
      ready_percent = 35 + $urandom_range(60, 0);
      // A pulse can clip when the same pixel had one eight visits before,
      // so a track that does not fire is simply planned again.
      /*verilator unroll_disable*/
      for (int attempt = 0; attempt < 4 && model.fired.size() == fired_before; attempt++) begin
        int waited = 0;
        start = next_period() + $urandom_range(model.window_periods, 0);
        planner.random_anchor(track_class, col, row);
        plan_track(track_class, col, row, start, 2);
        while (model.fired.size() == fired_before && waited < 8 * (model.window_periods + 12)) begin
          @(posedge core_clk);
          waited++;
        end
      end
      wait_trigger(fired_before, 8);
      wait_state(READOUT);
      reg_read(REG_STATUS);
      reg_read(REG_TRIGGER_COUNT);
      if (round % 2 == 0 && model.words_left() > 120)
        reg_write(REG_WINDOW, 16'(windows[(round / 2) % 6]));
      wait_readout(done_before);
    end
    $display("FIGURE frame_cycles %0d", frame_cycles);
    $display("FIGURE trigger_latency_cycles %0d", latency_max);
    if (frame_cycles == 0)
      fail("no readout gave the frame figure");
  endtask

  // TEST: CLASSES
  task automatic test_classes();
    int cases = 0;
    power_up();
    ready_percent = 80;
    configure(16'h0003, 8);

    // corners and stripe boundaries of every class
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      int low_col, high_col, low_row, high_row;
      int picks [6][2];
      planner.anchor_range(k, low_col, high_col, low_row, high_row);
      picks[0] = '{low_col, low_row};
      picks[1] = '{high_col, high_row};
      picks[2] = '{low_col, high_row};
      picks[3] = '{high_col, low_row};
      picks[4] = (k % 2 == 0) ? '{3, 7} : '{11, 4};
      picks[5] = (k % 2 == 0) ? '{7, 8} : '{2, 11};
      /*verilator unroll_disable*/
      for (int i = 0; i < 6; i++) begin
        int c = picks[i][0];
        int r = picks[i][1];
        if (!planner.exists(k, c, r))
          continue;
        track_case(k, c, r, i % 4, k, pixel(c, r), $sformatf("class %0d at (%0d,%0d)", k, c, r));
        cases++;
      end
    end

    // a lower class wins in one map state, even at a higher position
    begin
      int fired_before = model.fired.size();
      int done_before = model.readouts_done;
      longint start;
      wait_recording();
      start = next_period() + 1;
      plan_track(3, 8, 12, start);
      plan_track(1, 7, 0, start);
      plan_track(2, 0, 9, start);
      wait_trigger(fired_before, 200);
      expect_fired(fired_before, 1, pixel(7, 0), "class priority");
      wait_readout(done_before);
    end
    begin
      int fired_before = model.fired.size();
      int done_before = model.readouts_done;
      longint start;
      wait_recording();
      start = next_period() + 1;
      plan_track(0, 3, 9, start);
      plan_track(0, 9, 2, start);
      plan_track(4, 0, 0, start);
      wait_trigger(fired_before, 200);
      expect_fired(fired_before, 0, pixel(9, 2), "lowest position");
      wait_readout(done_before);
    end

    // equal rows in different stripes, the lowest column wins
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      int fired_before = model.fired.size();
      int done_before = model.readouts_done;
      longint start;
      wait_recording();
      start = next_period() + 1;
      case (i)
        0: begin
          plan_track(1, 13, 3, start);
          plan_track(1, 9, 3, start);
          plan_track(1, 5, 3, start);
          plan_track(1, 1, 3, start);
        end
        1: begin
          plan_track(1, 13, 4, start);
          plan_track(1, 5, 4, start);
        end
        2: begin
          plan_track(1, 13, 5, start);
          plan_track(1, 9, 5, start);
        end
        default: begin
          plan_track(1, 5, 3, start);
          plan_track(1, 1, 3, start);
          plan_track(1, 13, 2, start);
        end
      endcase
      wait_trigger(fired_before, 200);
      expect_fired(fired_before, 1, (i == 0) ? pixel(1, 3) : (i == 1) ? pixel(5, 4) : (i == 2) ? pixel(9, 5) :
                   pixel(13, 2), "equal rows across stripes");
      wait_readout(done_before);
    end

    // an earlier map state wins over a lower class
    begin
      int fired_before = model.fired.size();
      int done_before = model.readouts_done;
      longint start;
      wait_recording();
      start = next_period() + 1;
      plan_track(0, 4, 3, start);
      plan_track(6, 12, 6, start);
      wait_trigger(fired_before, 200);
      expect_fired(fired_before, 6, pixel(12, 6), "earlier map state");
      wait_readout(done_before);
    end

    // the other digitisation of slope 1/2 is not a class
    begin
      int fired_before = model.fired.size();
      int done_before = model.readouts_done;
      longint start;
      wait_recording();
      start = next_period() + 1;
      plan_hit(2, 3, start);
      plan_hit(3, 4, start);
      plan_hit(4, 4, start);
      plan_hit(5, 5, start);
      plan_hit(6, 5, start);
      repeat (8 * 6) @(posedge core_clk);
      if (model.fired.size() != fired_before)
        fail("bench case other digitisation: model fired");
      plan_track(5, 9, 14, next_period());
      wait_trigger(fired_before, 200);
      expect_fired(fired_before, 5, pixel(9, 14), "after other digitisation");
      wait_readout(done_before);
    end

    // completing pixel in rows 0-7 and in rows 8-15, two periods after the rest
    /*verilator unroll_disable*/
    for (int i = 0; i < 4; i++) begin
      int fired_before = model.fired.size();
      int done_before = model.readouts_done;
      int row = (i % 2 == 0) ? 2 : 9;
      int col = 4 * i + 1;
      longint start;
      wait_recording();
      start = next_period() + 1;
      /*verilator unroll_disable*/
      for (int k = 0; k < 4; k++)
        plan_hit(col, row + k, start);
      plan_hit(col, row + 4, start + 2);
      wait_trigger(fired_before, 200);
      expect_fired(fired_before, 1, pixel(col, row), "late completing pixel");
      wait_readout(done_before);
    end
    if (!latency_seen.exists(9) || !latency_seen.exists(10))
      fail("bench did not see both the 9 and 10 cycle latencies");
    $display("classes: %0d position cases", cases);
  endtask

  // TEST: WINDOW
  task automatic test_window();
    power_up();
    sync_permille = 15;
    ready_percent = 70;
    configure(16'h0003, 8);

    // expiry exactly one window after a hit, at the lowest window, one
    // above it, and a setting of 3 that the specification raises to 8; for
    // that setting the late-expiry and inside-the-window cases alone, which
    // fail on a window one period long or short
    /*verilator unroll_disable*/
    for (int round = 0; round < 3; round++) begin
      int setting = (round == 0) ? 8 : (round == 1) ? 13 : 3;
      int w = window_of(16'(setting));
      if (round == 2 && w != 8)
        fail($sformatf("bench: window setting %0d gives %0d periods, meant 8", setting, w));
      /*verilator unroll_disable*/
      for (int variant = 0; variant < 4; variant++) begin
        int     fired_before;
        int     done_before;
        longint start;
        if (round == 2 && variant % 2 == 1)
          continue;
        wait_recording();
        if (model.window_periods != w) begin
          quiet_write(REG_WINDOW, 16'(setting));
          track_case(1, 15, 11, 0, 1, pixel(15, 11), "window change");
          wait_recording();
        end
        fired_before = model.fired.size();
        done_before = model.readouts_done;
        start = next_period() + 1;
        case (variant)
          0: begin
            // a track that exists only if the old hit expires late
            plan_hit(4, 6, start);
            /*verilator unroll_disable*/
            for (int k = 1; k < 5; k++)
              plan_hit(4 + k, 6, start + w);
            repeat (8 * (w + 4)) @(posedge core_clk);
            if (model.fired.size() != fired_before)
              fail("bench case late expiry: model fired");
            plan_hit(4, 6, next_period());
            wait_trigger(fired_before, 100);
            expect_fired(fired_before, 0, pixel(4, 6), "after late expiry");
          end
          1: begin
            // the same pixel hit one window apart keeps its count
            plan_hit(4, 9, start);
            plan_hit(4, 9, start + w);
            /*verilator unroll_disable*/
            for (int k = 1; k < 5; k++)
              plan_hit(4 + k, 9, start + w);
            wait_trigger(fired_before, 8 * (w + 4));
            expect_fired(fired_before, 0, pixel(4, 9), "hit one window apart");
          end
          2: begin
            // last period inside the window
            plan_hit(8, 3, start);
            /*verilator unroll_disable*/
            for (int k = 1; k < 5; k++)
              plan_hit(8, 3 + k, start + w - 1);
            wait_trigger(fired_before, 8 * (w + 4));
            expect_fired(fired_before, 1, pixel(8, 3), "inside the window");
          end
          default: begin
            // the old pixel expires in a later column than the rest complete
            plan_hit(7, 12, start);
            /*verilator unroll_disable*/
            for (int k = 0; k < 5; k++)
              if (k != 3)
                plan_hit(4 + k, 12, start + w);
            wait_trigger(fired_before, 8 * (w + 4));
            expect_fired(fired_before, 0, pixel(4, 12), "expiry after completion");
          end
        endcase
        wait_readout(done_before);
      end
    end

    // readouts ending in every slot, then hits in every column
    /*verilator unroll_disable*/
    for (int slot = 0; slot < 8; slot++) begin
      int     fired_before = model.fired.size();
      int     done_before = model.readouts_done;
      int     w = model.window_periods;
      longint start;
      int     c0 = 2 * (slot % 4);
      int     c1 = 2 * ((slot + 2) % 4) + 9;
      wait_recording();
      ready_end_slot = slot;
      plan_track(2, slot, 1, next_period() + 1);
      wait_trigger(fired_before, 200);
      wait_readout(done_before);
      ready_end_slot = -1;
      if (model.last_transfer_edge % 8 != slot)
        fail($sformatf("bench: readout ended in slot %0d, meant %0d", model.last_transfer_edge % 8, slot));
      start = (model.last_transfer_edge + 2 + 7) / 8;
      planner.sparse_hits(start);
      wait_recording();
      if (bench_period(model.start_period) != start)
        fail("bench: recording did not restart in the planned period");
      fired_before = model.fired.size();
      done_before = model.readouts_done;
      if (slot % 2 == 0) begin
        /*verilator unroll_disable*/
        for (int k = 1; k < 5; k++) begin
          plan_hit(c0, k, start + w + 1);
          plan_hit(c1, 10 + k, start + w + 1);
        end
        repeat (8 * (w + 5)) @(posedge core_clk);
        if (model.fired.size() != fired_before)
          fail("bench case expired hits: model fired");
        plan_hit(c0, 0, next_period());
        wait_trigger(fired_before, 100);
        expect_fired(fired_before, 1, pixel(c0, 0), "after expired hits");
      end else begin
        /*verilator unroll_disable*/
        for (int k = 1; k < 5; k++)
          plan_hit(c0, k, start + w - 1);
        wait_trigger(fired_before, 8 * (w + 4));
        expect_fired(fired_before, 1, pixel(c0, 0), "hits of the first period");
      end
      wait_readout(done_before);
    end
  endtask

  // TEST: READOUT
  task automatic test_readout();
    int slots [3] = '{0, 5, 3};
    power_up();
    ready_percent = 60;
    amplitude = 350;
    noise = 4;

    // first recordings after a core reset, the ring not yet written
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      int     fired_before = model.fired.size();
      int     done_before = model.readouts_done;
      int     slot = slots[i];
      int     col = slot / 2;
      int     row = 8 * (slot % 2);
      longint first;
      clear_plans();
      reg_write_background(REG_CTRL, 16'h0003);
      core_reset_to_slot(30, slot);
      first = (edge_count + 2) / 8;
      if (i < 2) begin
        // the sample taken at edge 2 stays in the boxcar for eight visits
        /*verilator unroll_disable*/
        for (longint q = first; q < first + 9; q++)
          for (int r = 0; r < 5; r++)
            plan_hit(col, row + r, q);
      end else begin
        plan_track(1, 13, 3, first + 11);
        col = 13;
        row = 3;
      end
      wait (port_jobs == 0);
      wait_trigger(fired_before, 8 * 16);
      expect_fired(fired_before, 1, pixel(col, row), "first trigger after reset");
      wait_readout(done_before);
    end

    // triggers soon and later after a restart
    amplitude = 250;
    noise = 8;
    quiet_write(REG_THR_INIT, 16'd120);
    quiet_write(REG_WINDOW, 16'd8);
    track_case(1, 14, 0, 1, 1, pixel(14, 0), "window 8");
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++) begin
      int delays [6] = '{0, 3, 10, 3, 10, 1};
      int fired_before = model.fired.size();
      int done_before = model.readouts_done;
      longint start = (model.last_transfer_edge + 2 + 7) / 8;
      plan_track(1, 4 + i, 8, start + delays[i]);
      wait_trigger(fired_before, 8 * (delays[i] + 8));
      expect_fired(fired_before, 1, pixel(4 + i, 8), "restart delay");
      if (model.trigger_period - model.start_period != delays[i] || bench_period(model.start_period) != start)
        fail("bench: trigger period not as planned after restart");
      if (i == 2) begin
        ready_percent = 10;
        wait_state(READOUT);
        reg_write(REG_WINDOW, 16'd16);
        ready_percent = 60;
      end
      wait_readout(done_before);
    end

    // a track completed in column 0, more tracks during finishing and readout
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      int fired_before = model.fired.size();
      int done_before = model.readouts_done;
      longint start;
      wait_recording();
      start = next_period() + 2;
      plan_track(1, 4 * i + 4, 3, start);
      plan_track(0, 1, 12, start);
      plan_track(1, 2, 0, start + 1);
      plan_track(3, 7, 9, start + 3);
      wait_trigger(fired_before, 100);
      expect_fired(fired_before, 1, pixel(4 * i + 4, 3), "column 0");
      if (i == 2) begin
        ready_percent = 0;
        while (model.state != READOUT || !last_ro_valid)
          @(posedge core_clk);
        repeat (70) @(posedge core_clk);
        ready_percent = 30;
      end
      wait_readout(done_before);
      if (model.fired.size() != fired_before + 1)
        fail("bench: more than one trigger in one recording");
    end

    // nothing after a restart from the old track
    begin
      int fired_before = model.fired.size();
      wait_recording();
      repeat (8 * (model.window_periods + 6)) @(posedge core_clk);
      if (model.fired.size() != fired_before)
        fail("bench: model fired after restart without hits");
      track_case(7, 9, 2, 1, 7, pixel(9, 2), "after quiet restart");
    end
  endtask

  // TEST: REGISTERS
  task automatic test_registers();
    bit [15:0] values [4] = '{16'hffff, 16'h0000, 16'h5a5a, 16'ha5a5};
    power_up();
    read_all();
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      /*verilator unroll_disable*/
      for (int a = 1; a <= 8; a++) begin
        quiet_write(8'(a), (i < 2) ? values[i] : 16'($urandom));
        reg_read(8'(a));
      end
      quiet_write(REG_CTRL, (i == 0) ? 16'hfff8 : 16'hfffd);
      reg_read(REG_CTRL);
    end

    // read-only and unmapped addresses
    foreach (values[i]) begin
      reg_write(REG_STATUS, values[i]);
      reg_write(REG_TRIGGER_COUNT, values[i]);
      reg_write(REG_BUILD, values[i]);
      reg_write(8'h09 + 8'(i), values[i]);
      reg_write(8'h13 + 8'(i * 60), values[i]);
      reg_write(8'hff, values[i]);
    end
    read_all();
    /*verilator unroll_disable*/
    for (int i = 0; i < 6; i++)
      reg_read(8'($urandom_range(255, 19)));

    // defaults back, then STATUS and TRIGGER_COUNT through triggers
    quiet_write(REG_CTRL, 16'h0000);
    /*verilator unroll_disable*/
    for (int a = 1; a <= 8; a++)
      quiet_write(8'(a), reset_value(a));
    reg_read(REG_STATUS);
    quiet_write(REG_WINDOW, 16'd8);
    quiet_write(REG_CTRL, 16'h0003);
    /*verilator unroll_disable*/
    for (int i = 0; i < 3; i++) begin
      int fired_before = model.fired.size();
      int done_before = model.readouts_done;
      wait_recording();
      reg_read(REG_STATUS);
      plan_track(i, 2, 2, next_period() + 1);
      wait_trigger(fired_before, 200);
      ready_percent = 0;
      wait_state(READOUT);
      reg_read(REG_STATUS);
      reg_read(REG_TRIGGER_COUNT);
      ready_percent = 90;
      wait_readout(done_before);
      reg_read(REG_TRIGGER_COUNT);
    end
    quiet_write(REG_CTRL, 16'h0002);
    repeat (20) @(posedge core_clk);
    reg_read(REG_STATUS);
    read_all();
  endtask

  // TEST: CORE RESET
  task automatic test_core_reset();
    bit [7:0] harmless [5] = '{REG_THR_MIN, REG_THR_STEP, REG_RATE_INTERVAL, REG_RATE_LOW, REG_RATE_HIGH};
    power_up();
    noise = 20;
    amplitude = 400;
    ready_percent = 60;
    configure(16'h0003, 10, 200);
    traffic_on = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 12; i++) begin
      int length = (i % 3 == 0) ? 4 : 4 + $urandom_range(12, 0);
      int fired_before = model.fired.size();
      case (i % 4)
        0: repeat ($urandom_range(300, 20)) @(posedge core_clk);
        1: wait_trigger(fired_before, 4000);
        2: begin
          wait_trigger(fired_before, 4000);
          wait_state(READOUT);
          repeat ($urandom_range(200, 1)) @(posedge core_clk);
        end
        default: begin
          wait_trigger(fired_before, 4000);
          repeat ($urandom_range(10, 0)) @(posedge core_clk);
        end
      endcase
      if (i % 4 == 1) begin
        // a core reset while a write's acknowledge is up and cfg_req held
        ack_hold = 12;
        reg_write_background(harmless[i % 5], 16'($urandom) | 16'h0001);
        while (!port_ack_seen)
          @(posedge port_clk);
        repeat ($urandom_range(2, 0)) @(posedge port_clk);
      end else if (i % 2 == 1) begin
        reg_write_background(harmless[i % 5], 16'($urandom));
        repeat ($urandom_range(40, 0)) @(posedge core_clk);
      end
      clear_plans();
      if (i % 4 == 3)
        core_reset_to_slot(length, $urandom_range(7, 0));
      else
        core_reset_pulse(length);
      wait (port_jobs == 0);
      ack_hold = -1;
      reg_write(REG_CTRL, 16'h0003);
      if (i % 3 == 0 || i % 4 == 1)
        read_all();
    end
    traffic_on = 1'b0;
  endtask

  // TEST: PORT RESET
  task automatic test_port_reset();
    bit [7:0] harmless [6] = '{REG_THR_MIN, REG_THR_MAX, REG_THR_STEP, REG_RATE_INTERVAL, REG_RATE_LOW,
                               REG_RATE_HIGH};
    bit [15:0] unused;
    bit        completed;
    power_up();
    noise = 20;
    amplitude = 400;
    ready_percent = 70;
    configure(16'h0003, 9, 200);
    traffic_on = 1'b1;

    // a reset in every cycle of a write transfer, then a request at once
    /*verilator unroll_disable*/
    for (int k = 0; k < 15; k++) begin
      bit [7:0] target = harmless[k % 6];
      fork
        reg_write(target, 16'($urandom));
        begin
          while (!cfg_req)
            @(posedge port_clk);
          repeat (k) @(posedge port_clk);
          port_reset_pulse((k % 3 == 0) ? 4 : 4 + $urandom_range(3, 0));
        end
      join
      cfg_access(1'b0, target, 16'd0, unused, completed, 1'b1);
      if (!completed)
        fail("request at the first edge after port reset did not complete");
      if (k % 4 == 3)
        read_all();
    end

    // a read cut by a port reset, and a reset while idle
    /*verilator unroll_disable*/
    for (int k = 0; k < 4; k++) begin
      fork
        reg_read(REG_WINDOW);
        begin
          while (!cfg_req)
            @(posedge port_clk);
          repeat (2 * k + 1) @(posedge port_clk);
          port_reset_pulse(4);
        end
      join
      reg_read(REG_TRIGGER_COUNT);
    end
    repeat (50) @(posedge core_clk);
    port_reset_pulse(4);
    cfg_access(1'b1, REG_RATE_HIGH, 16'd7, unused, completed, 1'b1);
    if (!completed)
      fail("write at the first edge after port reset did not complete");
    read_all();
    traffic_on = 1'b0;
  endtask

  // TEST: BOTH RESETS
  task automatic test_both_resets();
    bit [15:0] unused;
    bit        completed;
    power_up();
    noise = 20;
    amplitude = 400;
    ready_percent = 70;
    configure(16'h0003, 12, 200);
    traffic_on = 1'b1;
    /*verilator unroll_disable*/
    for (int i = 0; i < 8; i++) begin
      int order = i % 4;
      repeat ($urandom_range(400, 50)) @(posedge core_clk);
      if (i % 2 == 1) begin
        reg_write_background(REG_RATE_LOW, 16'($urandom));
        repeat ($urandom_range(30, 2)) @(posedge core_clk);
      end
      clear_plans();
      fork
        begin
          if (order == 1)
            repeat ($urandom_range(40, 1)) @(posedge core_clk);
          core_reset_pulse((order == 2) ? 4 : 4 + $urandom_range(20, 0));
        end
        begin
          if (order == 0)
            repeat ($urandom_range(3, 1)) @(posedge port_clk);
          port_reset_pulse((order == 3) ? 4 : 4 + $urandom_range(4, 0));
        end
      join
      wait (port_jobs == 0);
      cfg_access(1'b1, REG_CTRL, 16'h0003, unused, completed, 1'b1);
      if (!completed)
        fail("CTRL write after both resets did not complete");
      if (i % 2 == 0)
        read_all();
    end
    traffic_on = 1'b0;
  endtask

  // TEST: INVALID SLOTS
  task automatic test_invalid();
    power_up();
    noise = 30;
    ready_percent = 70;
    /*verilator unroll_disable*/
    for (int c = 0; c < camera; c++)
      for (int r = 0; r < camera; r++)
        level[pixel(c, r)] = (planner.sparse(c, r) && c % 4 == 1) ? 150 + 10 * r : -150;
    amplitude = 450;
    quiet_write(REG_RATE_INTERVAL, 16'd2);
    quiet_write(REG_THR_STEP, 16'd16);
    quiet_write(REG_THR_MIN, 16'd100);
    quiet_write(REG_THR_MAX, 16'd300);
    quiet_write(REG_RATE_HIGH, 16'd1);
    quiet_write(REG_RATE_LOW, 16'd1);
    configure(16'h0007, 24);
    valid_percent = 75;
    /*verilator unroll_disable*/
    for (int round = 0; round < 8; round++) begin
      int     fired_before = model.fired.size();
      int     done_before = model.readouts_done;
      int     track_class = (round * 3) % 8;
      int     col, row;
      longint start;
      wait_recording();
      if (round == 4)
        valid_percent = 40;
      /*verilator unroll_disable*/
      for (int attempt = 0; attempt < 4 && model.fired.size() == fired_before; attempt++) begin
        int waited = 0;
        start = next_period() + 4 + $urandom_range(10, 0);
        planner.random_anchor(track_class, col, row);
        /*verilator unroll_disable*/
        for (int q = 0; q < 10; q++)
          plan_track(track_class, col, row, start + q);
        while (model.fired.size() == fired_before && waited < 8 * 40) begin
          @(posedge core_clk);
          waited++;
        end
      end
      wait_trigger(fired_before, 8);
      wait_readout(done_before);

      // whole periods without a valid slot
      valid_hold_low = 1'b1;
      repeat (8 + $urandom_range(12, 0)) @(posedge core_clk);
      valid_hold_low = 1'b0;
    end
  endtask

  // TEST: RATE LOOP
  task automatic test_rate();
    // interval, step, min, max, low, high
    int phases [4][6] = '{
      '{2, 8, 60, 300, 1, 1},
      '{3, 40, 0, 8191, 2, 2},
      '{1, 255, 5, 200, 1, 0},
      '{0, 3, 150, 180, 1, 1}
    };
    power_up();
    noise = 3;
    ready_percent = 85;
    /*verilator unroll_disable*/
    for (int c = 0; c < camera; c++)
      for (int r = 0; r < camera; r++)
        level[pixel(c, r)] = planner.sparse(c, r) ? -40 + 10 * (pixel(c, r) % 50) : -200;
    amplitude = 450;
    configure(16'h0003, 40);
    /*verilator unroll_disable*/
    for (int phase = 0; phase < 5; phase++) begin
      int fired_before;
      int done_before;
      if (phase < 4) begin
        quiet_write(REG_CTRL, 16'h0003);
        quiet_write(REG_RATE_INTERVAL, 16'(phases[phase][0]));
        quiet_write(REG_THR_STEP, 16'(phases[phase][1]));
        quiet_write(REG_THR_MIN, 16'(phases[phase][2]));
        quiet_write(REG_THR_MAX, 16'(phases[phase][3]));
        quiet_write(REG_RATE_LOW, 16'(phases[phase][4]));
        quiet_write(REG_RATE_HIGH, 16'(phases[phase][5]));
        quiet_write(REG_THR_INIT, 16'(120 + 40 * phase));
        quiet_write(REG_CTRL, 16'h0007);
      end else begin
        quiet_write(REG_CTRL, 16'h0003);
        quiet_write(REG_THR_INIT, 16'd150);
      end
      fired_before = model.fired.size();
      done_before = model.readouts_done;
      wait_recording();
      plan_track(1, 1, 5 + phase % 2, next_period() + 44);
      wait_trigger(fired_before, 8 * 60);
      expect_fired(fired_before, 1, pixel(1, 5 + phase % 2), "rate loop readout");
      wait_readout(done_before);
    end
  endtask

  // SWEEP CASES
  // Plans the track in the first period of a recording, or the next one
  // while already recording.
  function automatic longint first_recorded_period();
    longint restart = (model.last_transfer_edge + 2 + 7) / 8;
    return (model.state == STOPPED && restart > next_period()) ? restart : next_period();
  endfunction

  // A pulse needs a clean boxcar, so every pixel of a track gets its pulse
  // at least seven periods after its last one, or the sum can clip.
  longint last_pulse [256];

  function automatic longint clean_period(int track_class, int cols [$], int rows [$], longint start);
    int dcol, drow;
    foreach (cols[i])
      for (int k = 0; k < 5; k++) begin
        offset(track_class, k, dcol, drow);
        if (last_pulse[pixel(cols[i] + dcol, rows[i] + drow)] + 7 > start)
          start = last_pulse[pixel(cols[i] + dcol, rows[i] + drow)] + 7;
      end
    foreach (cols[i])
      for (int k = 0; k < 5; k++) begin
        offset(track_class, k, dcol, drow);
        last_pulse[pixel(cols[i] + dcol, rows[i] + drow)] = start;
      end
    return start;
  endfunction

  task automatic position_case(int track_class, int col, int row);
    int fired_before = model.fired.size();
    int done_before = model.readouts_done;
    int cols [$] = '{col};
    int rows [$] = '{row};
    plan_track(track_class, col, row, clean_period(track_class, cols, rows, first_recorded_period()));
    wait_trigger(fired_before, 8 * 16);
    expect_fired(fired_before, track_class, pixel(col, row), $sformatf("class %0d at (%0d,%0d)", track_class, col,
                                                                       row));
    wait_readout(done_before);
  endtask

  // Tracks of one class in one map state, its winner left to the model.
  task automatic group_case(int track_class, int cols [$], int rows [$], ref int planned_wins, ref int groups);
    int     fired_before = model.fired.size();
    int     done_before = model.readouts_done;
    longint start = clean_period(track_class, cols, rows, first_recorded_period());
    foreach (cols[i])
      plan_track(track_class, cols[i], rows[i], start);
    wait_trigger(fired_before, 8 * 16);
    groups++;
    if (model.fired.size() > fired_before && model.fired[fired_before].track_class == track_class)
      planned_wins++;
    wait_readout(done_before);
  endtask

  function automatic int anchor_row(int track_class, int col, int relation, int other);
    int candidates [$];
    for (int r = 0; r < camera; r++)
      if (planner.exists(track_class, col, r) &&
          (relation == 0 || (relation < 0 && r < other) || (relation > 0 && r > other) || (relation == 2 && r == other)))
        candidates.push_back(r);
    return (candidates.size() == 0) ? -1 : candidates[$urandom_range(candidates.size() - 1, 0)];
  endfunction

  // Every pixel's sum is held at its own target, so the rate loop settles
  // its threshold at the target and the pixel hits in every other period.
  // The dense hits give a trigger and a short readout every few periods.
  task automatic threshold_phases(int phases);
    target_on = 1'b1;
    foreach (target_sum[p])
      target_sum[p] = -100;
    quiet_write(REG_THR_MIN, 16'd0);
    quiet_write(REG_THR_MAX, 16'd8191);
    /*verilator unroll_disable*/
    for (int phase = 0; phase < phases; phase++) begin
      int interval = (phase == phases - 1) ? 2 : 1;
      int init = (phase % 2 == 0) ? $urandom_range(6000, 3100) : $urandom_range(400, 0);

      // new targets and a fresh start of the loop
      quiet_write(REG_CTRL, 16'h0003);
      quiet_write(REG_THR_INIT, 16'(init));
      if (phase == phases - 1) begin
        quiet_write(REG_RATE_INTERVAL, 16'd2);
        quiet_write(REG_RATE_HIGH, 16'd1);
      end
      if (phase == 3) begin
        quiet_write(REG_THR_MIN, 16'($urandom_range(800, 0)));
        quiet_write(REG_THR_MAX, 16'($urandom_range(3000, 1000)));
      end
      quiet_write(REG_THR_STEP, 16'd128);
      foreach (target_sum[p])
        target_sum[p] = ($urandom_range(9, 0) == 0) ? -int'($urandom_range(300, 0)) : $urandom_range(3060, 1);
      valid_percent = (phase == 2) ? 90 : 100;
      repeat (8 * 2) @(posedge core_clk);
      quiet_write(REG_CTRL, 16'h0007);

      // coarse steps to the target, then finer ones
      repeat (8 * 50 * interval) @(posedge core_clk);
      quiet_write(REG_THR_STEP, 16'd8);
      repeat (8 * 20 * interval) @(posedge core_clk);
      quiet_write(REG_THR_STEP, 16'd1);
      repeat (8 * 40 * interval) @(posedge core_clk);
    end
    valid_percent = 100;
    quiet_write(REG_CTRL, 16'h0003);
  endtask

  // TEST: SWEEP
  // The run goes past timestamp 4096 without a sync pulse. Single positions
  // fill the time left, so they are a random share of all positions.
  task automatic test_sweep();
    int positions = 0;
    int planned_wins = 0;
    int groups = 0;
    int order [$];
    foreach (last_pulse[p])
      last_pulse[p] = -100;
    power_up();
    ready_percent = 100;
    quiet_write(REG_RATE_INTERVAL, 16'd1);
    quiet_write(REG_RATE_HIGH, 16'd0);
    quiet_write(REG_RATE_LOW, 16'd1);
    configure(16'h0003, 8, 200);

    // rate loop on every pixel
    threshold_phases(6);
    if (model.readouts_done < 100)
      fail($sformatf("bench: only %0d readouts in the threshold phases", model.readouts_done));

    // back to pulses, with boxcars free of the targets
    target_on = 1'b0;
    clear_injection();
    quiet_write(REG_THR_INIT, 16'd120);
    repeat (8 * 8) @(posedge core_clk);
    while (model.state == FINISHING || model.state == READOUT)
      @(posedge core_clk);

    // stripe pairs at one local column, the right row below, equal and above
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      /*verilator unroll_disable*/
      for (int left = 0; left < 4; left++) begin
        /*verilator unroll_disable*/
        for (int right = left + 1; right < 4; right++) begin
          /*verilator unroll_disable*/
          for (int relation = -1; relation <= 1; relation++) begin
            int local_cols [$];
            int cols [$];
            int rows [$];
            int local_col;
            int left_row, right_row;
            for (int l = 0; l < 4; l++)
              if (anchor_row(k, 4 * left + l, 0, 0) >= 0 && anchor_row(k, 4 * right + l, 0, 0) >= 0)
                local_cols.push_back(l);
            if (local_cols.size() == 0)
              continue;
            local_col = local_cols[$urandom_range(local_cols.size() - 1, 0)];
            left_row = anchor_row(k, 4 * left + local_col, 0, 0);
            right_row = anchor_row(k, 4 * right + local_col, (relation == 0) ? 2 : relation, left_row);
            if (right_row < 0) begin
              left_row = anchor_row(k, 4 * left + local_col, -relation, left_row);
              right_row = anchor_row(k, 4 * right + local_col, (relation == 0) ? 2 : relation, left_row);
            end
            if (left_row < 0 || right_row < 0)
              continue;
            cols = '{4 * left + local_col, 4 * right + local_col};
            rows = '{left_row, right_row};
            group_case(k, cols, rows, planned_wins, groups);
          end
        end
      end
    end

    // three tracks of a class anywhere
    /*verilator unroll_disable*/
    for (int k = 0; k < 8; k++) begin
      int cols [$];
      int rows [$];
      for (int i = 0; i < 3; i++) begin
        int col, row;
        planner.random_anchor(k, col, row);
        cols.push_back(col);
        rows.push_back(row);
      end
      group_case(k, cols, rows, planned_wins, groups);
    end

    // single positions in random order
    for (int k = 0; k < 8; k++)
      for (int r = 0; r < camera; r++)
        for (int c = 0; c < camera; c++)
          if (planner.exists(k, c, r))
            order.push_back(256 * k + pixel(c, r));
    order.shuffle();
    /*verilator unroll_disable*/
    foreach (order[i]) begin
      if (model.timestamp >= 16'd5200)
        break;
      position_case(order[i] / 256, order[i] % 16, (order[i] / 16) % 16);
      positions++;
    end
    if (model.timestamp < 16'd4200)
      fail($sformatf("bench: the sweep ended at timestamp %0d", model.timestamp));
    if (2 * planned_wins < groups)
      fail($sformatf("bench: the planned class won only %0d of %0d groups", planned_wins, groups));
    $display("sweep: %0d groups, %0d won by the planned class, %0d of %0d single positions", groups, planned_wins,
             positions, order.size());
  endtask

  // RATE INTERVAL CASES
  // The sparse pixels are the probes, in eight groups. Groups 1 to 6 get 0 to
  // 5 planned hits in the interval, and group 7 hits in every visit, which
  // saturates the hit counter at 255 in a long interval. Group 0 is held two
  // below THR_INIT from eight periods before the interval's last, so its
  // first hit marks the period of the step. The other groups ramp up by one
  // a period after it, so the period of their first hit gives their new
  // threshold. No class matches among sparse pixels, so the planned track is
  // the only trigger and its readout holds the step.
  int probe_group [256];
  int probe_hits [8] = '{0, 0, 1, 2, 3, 4, 5, 255};

  function automatic void probe_groups();
    int count = 0;
    for (int row = 0; row < camera; row++)
      for (int col = 0; col < camera; col++) begin
        probe_group[pixel(col, row)] = -1;
        if (planner.sparse(col, row)) begin
          probe_group[pixel(col, row)] = (count + row / 2) % 8;
          count++;
        end
      end
  endfunction

  // Sum of pixel p in the period that lies from_last periods after the
  // interval's last one.
  function automatic int probe_target(int p, int init, longint from_last);
    int group = probe_group[p];
    if (group < 0)
      return -100;
    if (group == 0)
      return (from_last >= -8) ? init - 2 : init - 60;
    if (from_last > 0)
      return init - 12 + int'(from_last);
    return (group == 7) ? init + 30 : init - 60;
  endfunction

  function automatic void probe_targets(int init, longint from_last);
    foreach (target_sum[p])
      target_sum[p] = probe_target(p, init, from_last);
  endfunction

  function automatic int stepped_threshold(bit [15:0] setting [9], int hits);
    int threshold = int'(setting[REG_THR_INIT]);
    if (hits > int'(setting[REG_RATE_HIGH])) begin
      threshold += int'(setting[REG_THR_STEP]);
      if (threshold > int'(setting[REG_THR_MAX]))
        threshold = int'(setting[REG_THR_MAX]);
      if (threshold > 8191)
        threshold = 8191;
    end else if (hits < int'(setting[REG_RATE_LOW])) begin
      threshold -= int'(setting[REG_THR_STEP]);
      if (threshold < int'(setting[REG_THR_MIN]))
        threshold = int'(setting[REG_THR_MIN]);
      if (threshold < 0)
        threshold = 0;
    end
    return threshold;
  endfunction

  task automatic wait_period_start(longint period);
    while (edge_count + 1 < 8 * period)
      @(posedge core_clk);
  endtask

  // Checks the probes in the captured readout against the thresholds that
  // setting gives, apart from the model.
  function automatic void check_probes(bit [15:0] setting [9], longint last, longint trigger, string what);
    int init = int'(setting[REG_THR_INIT]);
    int count = (captured.size() - 2) / 16;
    int threshold [8];
    int wrong = 0;
    foreach (threshold[g])
      threshold[g] = stepped_threshold(setting, probe_hits[g]);
    if (captured.size() != 2 + 16 * (window_of(setting[REG_WINDOW]) + 1) || captured[0][23:16] != 8'(count)) begin
      fail($sformatf("%s: readout of %0d words holding %0d periods, expected the %0d periods of WINDOW %0d", what,
                     captured.size(), captured[0][23:16], window_of(setting[REG_WINDOW]) + 1,
                     setting[REG_WINDOW]));
      return;
    end
    for (int i = 0; i < 16 * count; i++) begin
      int        col = 4 * (i / (4 * count)) + i % 4;
      longint    from_last = trigger - count + 1 + (i % (4 * count)) / 4 - last;
      bit [15:0] mask = captured[2 + i][15:0];
      for (int row = 0; row < camera; row++) begin
        int p = pixel(col, row);
        int group = probe_group[p];
        int limit;
        bit want;
        if (group < 0)
          continue;
        limit = (from_last > 0) ? threshold[group] : init;
        want = probe_target(p, init, from_last) > limit;
        if (mask[row] != want) begin
          wrong++;
          if (wrong <= 3)
            fail({$sformatf("%s: pixel (%0d,%0d) of probe group %0d shows hit %b in period %0d from the ", what,
                            col, row, group, mask[row], from_last),
                  $sformatf("interval's last, expected %b for sum %0d and threshold %0d", want,
                            probe_target(p, init, from_last), limit)});
        end
      end
    end
    if (wrong > 3)
      fail($sformatf("%s: %0d probe hits in all differ from the rate loop at these registers", what, wrong));
  endfunction

  // One rate interval with the loop already on, ended by a track whose
  // readout reaches eight periods back before the interval's last period.
  task automatic interval_case(bit [15:0] setting [9], int track_col, int track_row, string what);
    int     init = int'(setting[REG_THR_INIT]);
    int     window = window_of(setting[REG_WINDOW]);
    int     fired_before = model.fired.size();
    int     done_before = model.readouts_done;
    longint first = next_period();
    longint last;
    longint trigger;
    wait_period_start(first);
    last = first + int'(setting[REG_RATE_INTERVAL]) - 1 - int'(model.rate_count);
    trigger = last - 8 + window;
    if (!model.regs[REG_CTRL][2] || model.state != RECORDING || last - 8 <= first + 6) begin
      fail($sformatf("bench: %s starts with the loop off, outside a recording or too late (count %0d)", what,
                     model.rate_count));
      return;
    end

    // planned hits early in the interval, the track after its end
    // A probe's hits go in consecutive periods. A sum that steps up and back
    // every few visits builds up in the samples until they clip.
    foreach (probe_group[p])
      if (probe_group[p] >= 1 && probe_group[p] <= 6)
        for (int k = 0; k < probe_hits[probe_group[p]]; k++)
          plan_hit(p % 16, p / 16, first + 2 + k);
    plan_track(0, track_col, track_row, trigger);

    /*verilator unroll_disable*/
    for (longint q = last - 8; q <= trigger; q++) begin
      wait_period_start(q);
      probe_targets(init, q - last);
    end
    if (model.fired.size() != fired_before)
      fail($sformatf("bench: %s triggered before its track", what));
    wait_trigger(fired_before, 8 * 3);
    expect_fired(fired_before, 0, pixel(track_col, track_row), what);
    captured.delete();
    capture_name = what;
    capture_errors = 0;
    capture_on = 1'b1;
    wait_readout(done_before);
    capture_on = 1'b0;
    if (capture_errors > 3)
      fail($sformatf("%s: %0d readout words in all differ from the model", what, capture_errors));
    check_probes(setting, last, trigger, what);
  endtask

  // Core reset with the probes at their starting sums. After it only
  // RATE_INTERVAL, for a short interval, and CTRL are written.
  task automatic reset_and_restart(int interval, int gap);
    clear_plans();
    probe_targets(int'(reset_value(REG_THR_INIT)), -1000);
    core_reset_pulse(6);
    repeat (8 * gap) @(posedge core_clk);
    if (interval != int'(reset_value(REG_RATE_INTERVAL)))
      quiet_write(REG_RATE_INTERVAL, 16'(interval));
    quiet_write(REG_CTRL, 16'h0007);
  endtask

  // TEST: RATE LOOP ACROSS A CORE RESET
  // Before each core reset registers are written away from their reset
  // values. After it only CTRL is written, and RATE_INTERVAL in the short
  // rounds, so the loop must run at the reset values. The first interval has
  // bit 10 set and the second is the reset value of 1024. Each short round
  // ends its writes with a different register before the reset.
  task automatic test_rate_reset();
    string     names [9] = '{"CTRL", "WINDOW", "THR_INIT", "THR_MIN", "THR_MAX", "THR_STEP", "RATE_INTERVAL",
                             "RATE_LOW", "RATE_HIGH"};
    bit [7:0]  last_writes [7] = '{REG_CTRL, REG_THR_INIT, REG_THR_MIN, REG_THR_MAX, REG_THR_STEP, REG_RATE_LOW,
                                   REG_RATE_HIGH};
    bit [15:0] written [9] = '{16'h0007, 16'd24, 16'd230, 16'd198, 16'd202, 16'd9, 16'd1027, 16'd2, 16'd3};
    bit [15:0] setting [9];
    probe_groups();
    power_up();
    ready_percent = 100;
    amplitude = 400;
    target_on = 1'b1;
    probe_targets(int'(written[REG_THR_INIT]), -1000);

    // every register written, RATE_INTERVAL last and with the loop on
    /*verilator unroll_disable*/
    for (int a = REG_THR_MIN; a <= REG_RATE_HIGH; a++)
      if (a != REG_RATE_INTERVAL)
        quiet_write(8'(a), written[a]);
    configure(written[REG_CTRL], int'(written[REG_WINDOW]), int'(written[REG_THR_INIT]));
    quiet_write(REG_RATE_INTERVAL, written[REG_RATE_INTERVAL]);
    interval_case(written, 2, 9, "interval of 1027 before the core reset");

    // one interval of 1024 at the reset values
    foreach (setting[i])
      setting[i] = reset_value(i);
    setting[REG_CTRL] = 16'h0007;
    reset_and_restart(1024, 20);
    interval_case(setting, 7, 3, "interval of 1024 after the core reset");

    // short rounds
    setting[REG_RATE_INTERVAL] = 16'd24;
    /*verilator unroll_disable*/
    foreach (last_writes[i]) begin
      quiet_write(last_writes[i], written[last_writes[i]]);
      reset_and_restart(24, 12);
      interval_case(setting, 1 + i, 2 * i + 1, $sformatf("interval of 24 after %s and a core reset",
                                                         names[last_writes[i]]));
    end
    read_all();
  endtask

  // WATCHDOG
  initial begin
    longint limit_ns;
    wait (running);
    limit_ns = (test_name == "workload" || test_name == "rate") ? 2_500_000 : 2_000_000;
    #(limit_ns * 1.0);
    fail($sformatf("watchdog: test %s still running after %0d ns", test_name, limit_ns));
    finish_run("watchdog");
  end

  // RUN
  initial begin
    wait (running);
    case (test_name)
      "workload":     test_workload();
      "classes":      test_classes();
      "window":       test_window();
      "readout":      test_readout();
      "registers":    test_registers();
      "core_reset":   test_core_reset();
      "port_reset":   test_port_reset();
      "both_resets":  test_both_resets();
      "invalid":      test_invalid();
      "rate":         test_rate();
      "sweep":        test_sweep();
      "rate_reset":   test_rate_reset();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (20) @(posedge core_clk);
    if (model.pending.size() != 0)
      fail("a trigger pulse was still due at the end");
    $display("test %s: %0d triggers, %0d readouts, %0d core edges", test_name, model.fired.size(),
             model.readouts_done, edge_count);
    finish_run("");
  end

endmodule
