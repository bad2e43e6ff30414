`timescale 1ns/1ps

package trig_model_pkg;

  // REGISTER ADDRESSES
  localparam bit [7:0] REG_CTRL          = 8'h00;
  localparam bit [7:0] REG_WINDOW        = 8'h01;
  localparam bit [7:0] REG_THR_INIT      = 8'h02;
  localparam bit [7:0] REG_THR_MIN       = 8'h03;
  localparam bit [7:0] REG_THR_MAX       = 8'h04;
  localparam bit [7:0] REG_THR_STEP      = 8'h05;
  localparam bit [7:0] REG_RATE_INTERVAL = 8'h06;
  localparam bit [7:0] REG_RATE_LOW      = 8'h07;
  localparam bit [7:0] REG_RATE_HIGH     = 8'h08;
  localparam bit [7:0] REG_STATUS        = 8'h10;
  localparam bit [7:0] REG_TRIGGER_COUNT = 8'h11;
  localparam bit [7:0] REG_BUILD         = 8'h12;

  localparam int BOXCAR_DEPTH = 6;
  localparam int HISTORY = 256;         // periods kept, more than the longest window
  localparam int LOG_EDGES = 8192;      // edges of STATUS and TRIGGER_COUNT kept for reads
  localparam int STATUS_SLACK = 24;     // edges that STATUS may lag the model

  typedef enum int {STOPPED, RECORDING, FINISHING, READOUT} record_state_t;

  typedef struct {
    longint    pulse_edge;
    longint    sample_edge;
    longint    period;
    int        track_class;
    int        position;
    bit [15:0] timestamp;
    int        words;
  } trigger_t;

  // REGISTER TABLE
  function automatic int reg_index(bit [7:0] addr);
    return (addr <= REG_RATE_HIGH) ? int'(addr) : -1;
  endfunction

  function automatic bit [15:0] reset_value(int index);
    case (index)
      0: return 16'h0001;
      1: return 16'd32;
      2: return 16'd200;
      3: return 16'd0;
      4: return 16'd8191;
      5: return 16'd4;
      6: return 16'd1024;
      7: return 16'd1;
      8: return 16'd4;
      default: return 16'd0;
    endcase
  endfunction

  function automatic bit [15:0] write_mask(int index);
    case (index)
      0: return 16'h0007;
      1: return 16'h007f;
      2, 3, 4: return 16'h1fff;
      5, 7, 8: return 16'h00ff;
      6: return 16'hffff;
      default: return 16'h0000;
    endcase
  endfunction

  function automatic int window_of(bit [15:0] value);
    int w = int'(value[6:0]);
    if (w < 8) w = 8;
    if (w > 96) w = 96;
    return w;
  endfunction

  // TRACK CLASSES
  function automatic void offset(int track_class, int k, output int dcol, output int drow);
    case (track_class)
      0: begin dcol = k; drow = 0; end
      1: begin dcol = 0; drow = k; end
      2: begin dcol = k; drow = k; end
      3: begin dcol = k; drow = -k; end
      4: begin dcol = k; drow = k / 2; end
      5: begin dcol = k; drow = -(k / 2); end
      6: begin dcol = k / 2; drow = k; end
      default: begin dcol = -(k / 2); drow = k; end
    endcase
  endfunction

  function automatic bit position_exists(int track_class, int col, int row);
    int dcol, drow;
    for (int k = 0; k < 5; k++) begin
      offset(track_class, k, dcol, drow);
      if (col + dcol < 0 || col + dcol > 15 || row + drow < 0 || row + drow > 15)
        return 0;
    end
    return 1;
  endfunction

  class trig_model;

    // REGISTERS
    bit [15:0] regs [9];
    bit [15:0] alternative [9];
    bit        alternative_valid [9];
    bit [15:0] trigger_count;

    // PIXELS, [column][row]
    int        fill [16][16];
    int        boxcar [16][16][BOXCAR_DEPTH];
    int        boxcar_next [16][16];
    int        threshold [16][16];
    int        hit_count [16][16];
    bit [15:0] column_hits [16];
    bit [15:0] rate_count;

    // TIMEBASE
    bit [15:0] timestamp;
    bit        timestamp_started;
    bit        sync_pending;

    // CORE EDGES
    bit        in_reset;
    longint    awake_edge;
    longint    restart_edge;
    longint    period;
    longint    period_first_edge [HISTORY];
    bit [31:0] records [HISTORY][16];

    // RECORDING
    record_state_t state;
    longint    start_period;
    longint    start_earliest;
    int        window_periods;
    int        occupancy [16][16];
    longint    trigger_period;
    trigger_t  last_trigger;

    // TRIGGER OUTPUTS
    trigger_t  pending [$];
    bit [2:0]  out_class;
    bit [7:0]  out_position;
    bit [15:0] out_timestamp;

    // READOUT
    bit [31:0] words [$];
    int        word_index;
    longint    words_edge;
    int        readouts_done;
    longint    last_transfer_edge;

    // REGISTER WRITE IN FLIGHT
    bit        write_open;
    bit [7:0]  write_addr;
    bit [15:0] write_data;
    longint    candidate_start;
    string     hazards [$];

    // LOGS
    trigger_t  fired [$];
    bit [2:0]  status_log [LOG_EDGES];
    bit        finishing_log [LOG_EDGES];
    bit        finishing_seen;
    bit [15:0] count_log [LOG_EDGES];

    function new();
      write_open = 0;
      finishing_seen = 0;
      readouts_done = 0;
      last_transfer_edge = -1;
      for (int q = 0; q < HISTORY; q++) begin
        period_first_edge[q] = 0;
        for (int c = 0; c < 16; c++)
          records[q][c] = 0;
      end
      for (int e = 0; e < LOG_EDGES; e++) begin
        status_log[e] = 0;
        finishing_log[e] = 0;
        count_log[e] = 0;
      end
      period = 0;
      build_tables();
      core_reset();
    endfunction

    // CORE RESET
    function void core_reset();
      in_reset = 1;
      awake_edge = 64'h7fff_ffff_ffff_ffff;
      restart_edge = 0;
      for (int i = 0; i < 9; i++) begin
        regs[i] = reset_value(i);
        alternative[i] = 0;
        alternative_valid[i] = 0;
      end
      trigger_count = 0;
      for (int c = 0; c < 16; c++) begin
        column_hits[c] = 0;
        for (int r = 0; r < 16; r++) begin
          fill[c][r] = 0;
          boxcar_next[c][r] = 0;
          threshold[c][r] = 0;
          hit_count[c][r] = 0;
          occupancy[c][r] = 0;
          for (int k = 0; k < BOXCAR_DEPTH; k++)
            boxcar[c][r][k] = 0;
        end
      end
      rate_count = 0;
      timestamp = 0;
      timestamp_started = 0;
      sync_pending = 0;
      state = STOPPED;
      start_period = 0;
      start_earliest = 0;
      window_periods = 32;
      trigger_period = 0;
      pending.delete();
      out_class = 0;
      out_position = 0;
      out_timestamp = 0;
      words.delete();
      word_index = 0;
      words_edge = 0;
      candidate_start = -1;
    endfunction

    function bit [2:0] status();
      return {state == READOUT, state == FINISHING, state == RECORDING};
    endfunction

    function void log_edge(longint n);
      status_log[n % LOG_EDGES] = in_reset ? 3'd0 : status();
      finishing_log[n % LOG_EDGES] = finishing_seen;
      finishing_seen = 0;
      count_log[n % LOG_EDGES] = trigger_count;
    endfunction

    function void hazard(string text);
      hazards.push_back(text);
    endfunction

    // PIXEL VISIT
    function bit visit(int col, int row, int value, bit last_period);
      int sum;
      bit hit;
      int c;
      int step;
      fill[col][row] = (fill[col][row] < BOXCAR_DEPTH) ? fill[col][row] + 1 : BOXCAR_DEPTH;
      boxcar[col][row][boxcar_next[col][row]] = value;
      boxcar_next[col][row] = (boxcar_next[col][row] + 1) % BOXCAR_DEPTH;
      sum = 0;
      for (int k = 0; k < BOXCAR_DEPTH; k++)
        sum += boxcar[col][row][k];
      hit = (fill[col][row] == BOXCAR_DEPTH) && (sum > threshold[col][row]);
      step = int'(regs[5]);
      if (fill[col][row] < BOXCAR_DEPTH || !regs[0][2]) begin
        threshold[col][row] = int'(regs[2]);
        hit_count[col][row] = 0;
      end else begin
        c = hit_count[col][row] + hit;
        if (c > 255) c = 255;
        if (last_period) begin
          // Up wins when both limits are crossed, since it is the first rule given.
          if (c > int'(regs[8])) begin
            threshold[col][row] = threshold[col][row] + step;
            if (threshold[col][row] > int'(regs[4])) threshold[col][row] = int'(regs[4]);
            if (threshold[col][row] > 8191) threshold[col][row] = 8191;
          end else if (c < int'(regs[7])) begin
            threshold[col][row] = threshold[col][row] - step;
            if (threshold[col][row] < int'(regs[3])) threshold[col][row] = int'(regs[3]);
            if (threshold[col][row] < 0) threshold[col][row] = 0;
          end
          hit_count[col][row] = 0;
        end else begin
          hit_count[col][row] = c;
        end
      end
      return hit;
    endfunction

    // MATCH SEARCH
    // Tables and loop limits are members, so the simulator does not unroll
    // the search into one long block.
    int        class_count;
    int        row_count;
    int        pixel_count;
    int        class_col [8][5];
    int        class_row [8][5];
    bit [15:0] anchor_cols [8][16];

    function void build_tables();
      int dcol, drow;
      class_count = 8;
      row_count = 16;
      pixel_count = 5;
      for (int k = 0; k < 8; k++) begin
        for (int j = 0; j < 5; j++) begin
          offset(k, j, dcol, drow);
          class_col[k][j] = dcol;
          class_row[k][j] = drow;
        end
        for (int r = 0; r < 16; r++)
          for (int c = 0; c < 16; c++)
            anchor_cols[k][r][c] = position_exists(k, c, r);
      end
    endfunction

    function bit find_match(output int track_class, output int position);
      bit [15:0] rows [16];
      bit [15:0] anchors;
      int dcol, drow;
      for (int r = 0; r < row_count; r++) begin
        rows[r] = 0;
        for (int c = 0; c < row_count; c++)
          rows[r][c] = (occupancy[c][r] != 0);
      end
      for (int k = 0; k < class_count; k++) begin
        for (int r = 0; r < row_count; r++) begin
          anchors = anchor_cols[k][r];
          for (int j = 0; j < pixel_count && anchors != 0; j++) begin
            dcol = class_col[k][j];
            drow = class_row[k][j];
            if (dcol >= 0)
              anchors &= rows[r + drow] >> dcol;
            else
              anchors &= rows[r + drow] << (-dcol);
          end
          if (anchors != 0) begin
            for (int c = 0; c < row_count; c++) begin
              if (anchors[c]) begin
                track_class = k;
                position = 16 * r + c;
                return 1;
              end
            end
          end
        end
      end
      track_class = 0;
      position = 0;
      return 0;
    endfunction

    // COLUMN UPDATE
    function void map_update(int slot_column, longint n);
      bit newly [16][16];
      bit any_new;
      int add, remove, old_count;
      int track_class, position;
      int dcol, drow;
      bit late_row;
      trigger_t t;
      any_new = 0;
      for (int s = 0; s < 4; s++) begin
        int col = 4 * s + slot_column;
        for (int r = 0; r < 16; r++) begin
          newly[col][r] = 0;
          add = column_hits[col][r];
          remove = (period >= start_period + window_periods) ?
                   int'(records[(period - window_periods) % HISTORY][col][r]) : 0;
          old_count = occupancy[col][r];
          occupancy[col][r] = old_count + add - remove;
          if (occupancy[col][r] < 0)
            hazard($sformatf("model count of pixel (%0d,%0d) went negative", col, r));
          if (old_count == 0 && occupancy[col][r] != 0) begin
            newly[col][r] = 1;
            any_new = 1;
          end
        end
      end
      if (write_open && write_addr == REG_CTRL && write_data[1] && !regs[0][1]) begin
        if (find_match(track_class, position))
          hazard("trigger_enable written while the map holds a match");
      end
      if (!any_new || !regs[0][1])
        return;
      if (!find_match(track_class, position))
        return;

      // Latency counts from the last sample of the winner's newly occupied pixels.
      late_row = 0;
      for (int j = 0; j < pixel_count; j++) begin
        dcol = class_col[track_class][j];
        drow = class_row[track_class][j];
        if (newly[position % 16 + dcol][position / 16 + drow] && position / 16 + drow >= 8)
          late_row = 1;
      end
      t.pulse_edge = n + 9;
      t.sample_edge = late_row ? n : n - 1;
      t.period = period;
      t.track_class = track_class;
      t.position = position;
      t.timestamp = timestamp;
      t.words = 0;
      pending.push_back(t);
      fired.push_back(t);
      last_trigger = t;
      trigger_count++;
      state = FINISHING;
      finishing_seen = 1;
      trigger_period = period;
      for (int c = 0; c < 16; c++)
        for (int r = 0; r < 16; r++)
          occupancy[c][r] = 0;
      if (write_open && write_addr == REG_CTRL && !write_data[1] && regs[0][1])
        hazard("trigger while trigger_enable is being cleared");
      if (write_open && write_addr == REG_CTRL && !write_data[0] && regs[0][0])
        hazard("trigger while record_enable is being cleared");
    endfunction

    function void start_recording();
      state = RECORDING;
      start_period = period;
      start_earliest = (candidate_start >= 0) ? candidate_start : period;
      candidate_start = -1;
      window_periods = window_of(regs[1]);
      for (int c = 0; c < 16; c++)
        for (int r = 0; r < 16; r++)
          occupancy[c][r] = 0;
      if (write_open && write_addr == REG_WINDOW && window_of(write_data) != window_periods)
        hazard("recording started while WINDOW is being written");
    endfunction

    // READOUT WORDS
    function void build_words(int count);
      longint p = trigger_period;
      words.delete();
      words.push_back({8'd0, 8'(count), 5'd0, 3'(last_trigger.track_class), 8'(last_trigger.position)});
      words.push_back({16'd0, last_trigger.timestamp});
      for (int s = 0; s < 4; s++)
        for (longint q = p - count + 1; q <= p; q++)
          for (int c = 0; c < 4; c++)
            words.push_back(records[q % HISTORY][4 * s + c]);
    endfunction

    function int period_count(longint first);
      longint n = trigger_period - first + 1;
      return (n < window_periods + 1) ? int'(n) : window_periods + 1;
    endfunction

    // ONE CORE EDGE, OUT OF RESET
    function void clock_edge(longint n, bit [319:0] sample, bit valid, bit [2:0] slot, bit sync);
      bit last_period;
      bit any_hit;
      bit [15:0] diff;
      int index;
      if (in_reset) begin
        in_reset = 0;
        awake_edge = n + 2;
      end
      if (n < awake_edge) begin
        log_edge(n);
        return;
      end
      if (!regs[0][2])
        rate_count = 0;

      // register write hazards
      if (write_open) begin
        index = reg_index(write_addr);
        diff = (index >= 0) ? ((write_data & write_mask(index)) ^ regs[index]) : 16'd0;
        if (valid && index == 2 && diff != 0)
          hazard("THR_INIT written while dig_valid is high");
        if (valid && index >= 3 && diff != 0 && regs[0][2])
          hazard($sformatf("rate register 0x%0h written while dig_valid is high", write_addr));
        if (valid && index == 0 && diff[2])
          hazard("rate_enable written while dig_valid is high");
      end

      // period start
      if (slot == 0) begin
        period++;
        if (!timestamp_started || sync_pending)
          timestamp = 0;
        else
          timestamp = timestamp + 1;
        timestamp_started = 1;
        sync_pending = sync;
        period_first_edge[period % HISTORY] = n;
        if (state == STOPPED && n >= restart_edge) begin
          if (regs[0][0])
            start_recording();
          else if (write_open && write_addr == REG_CTRL && write_data[0] && candidate_start < 0)
            candidate_start = period;
        end
      end else begin
        sync_pending |= sync;
      end

      // pixel visits
      last_period = regs[0][2] && (rate_count == ((regs[6] == 0) ? 16'd0 : regs[6] - 16'd1));
      any_hit = 0;
      for (int s = 0; s < 4; s++) begin
        for (int l = 0; l < 8; l++) begin
          int lane = 8 * s + l;
          int col = 4 * s + slot / 2;
          int row = 8 * (slot % 2) + l;
          bit hit;
          hit = valid ? visit(col, row, int'($signed(sample[10 * lane +: 10])), last_period) : 1'b0;
          column_hits[col][row] = hit;
          any_hit |= hit;
        end
      end

      // column complete
      if (slot[0]) begin
        int slot_column = slot / 2;
        bit any_mask = 0;
        for (int s = 0; s < 4; s++) begin
          records[period % HISTORY][4 * s + slot_column] = {timestamp, column_hits[4 * s + slot_column]};
          any_mask |= (column_hits[4 * s + slot_column] != 0);
        end
        if (any_mask && write_open && write_addr == REG_CTRL) begin
          if (state == RECORDING && !write_data[0] && regs[0][0])
            hazard("hits while record_enable is being cleared");
          if (state == STOPPED && candidate_start >= 0)
            hazard("hits while record_enable is being set");
          if (state == RECORDING && write_data[1] != regs[0][1])
            hazard("hits while trigger_enable is being written");
        end
        if (state == RECORDING)
          map_update(slot_column, n);
      end

      // period end
      if (slot == 7) begin
        if (regs[0][2] && valid)
          rate_count = (rate_count == ((regs[6] == 0) ? 16'd0 : regs[6] - 16'd1)) ? 16'd0 : rate_count + 16'd1;
        if (state == FINISHING) begin
          state = READOUT;
          build_words(period_count(start_period));
          last_trigger.words = words.size();
          word_index = 0;
          words_edge = n;
        end
      end
      log_edge(n);
    endfunction

    // TRIGGER PINS FOR THE CYCLE ENDING AT EDGE n
    function void expect_trigger(longint n, output bit valid, output bit [2:0] track_class,
                                 output bit [7:0] position, output bit [15:0] stamp);
      valid = 0;
      while (pending.size() != 0 && pending[0].pulse_edge < n)
        void'(pending.pop_front());
      if (pending.size() != 0 && pending[0].pulse_edge == n) begin
        valid = 1;
        out_class = 3'(pending[0].track_class);
        out_position = 8'(pending[0].position);
        out_timestamp = pending[0].timestamp;
        void'(pending.pop_front());
      end
      track_class = out_class;
      position = out_position;
      stamp = out_timestamp;
    endfunction

    // READOUT PINS FOR THE CYCLE ENDING AT EDGE n
    function string readout_word(longint n, bit valid, bit [31:0] data, bit ready);
      string text = "";
      int seen;
      if (!valid)
        return "";
      if (state != READOUT || n <= words_edge || word_index >= words.size())
        return $sformatf("ro_valid high outside a readout (data %h)", data);
      if (word_index == 0 && data[23:16] != words[0][23:16]) begin
        seen = int'(data[23:16]);
        for (longint first = start_earliest; first <= start_period; first++)
          if (period_count(first) == seen)
            build_words(seen);
      end
      if (data !== words[word_index])
        text = $sformatf("readout word %0d of %0d: expected %h, seen %h", word_index, words.size(),
                         words[word_index], data);
      if (ready) begin
        word_index++;
        if (word_index == words.size()) begin
          state = STOPPED;
          restart_edge = n + 2;
          last_transfer_edge = n;
          readouts_done++;
        end
      end
      return text;
    endfunction

    function int words_left();
      return (state == READOUT) ? words.size() - word_index : 0;
    endfunction

    // REGISTER PORT
    function void apply_write(bit [7:0] addr, bit [15:0] data);
      int index = reg_index(addr);
      bit [15:0] old;
      if (index < 0)
        return;
      old = regs[index];
      regs[index] = data & write_mask(index);
      alternative_valid[index] = 0;
      if (index == 0 && old[0] && !regs[0][0] && state == RECORDING) begin
        state = STOPPED;
        for (int c = 0; c < 16; c++)
          for (int r = 0; r < 16; r++)
            occupancy[c][r] = 0;
      end
      if (index == 0 && !regs[0][2])
        rate_count = 0;
    endfunction

    function void write_begin(bit [7:0] addr, bit [15:0] data);
      int index = reg_index(addr);
      write_open = 1;
      write_addr = addr;
      write_data = data;
      candidate_start = -1;
      if (index == 0 && data[1] && !regs[0][1] && state == RECORDING) begin
        int k, p;
        if (find_match(k, p))
          hazard("trigger_enable written while the map holds a match");
      end
      if (index == 6 && regs[0][2] && int'(rate_count) >= int'(data))
        hazard("RATE_INTERVAL lowered below the running count");
    endfunction

    function void write_end();
      write_open = 0;
      apply_write(write_addr, write_data);
    endfunction

    // A write cut by a port reset either took effect or did not.
    function void write_abort();
      int index = reg_index(write_addr);
      write_open = 0;
      candidate_start = -1;
      if (index >= 0 && ((write_data & write_mask(index)) != regs[index])) begin
        alternative[index] = write_data & write_mask(index);
        alternative_valid[index] = 1;
      end
    endfunction

    // A register that may also hold this value, until a read tells.
    function void allow(bit [7:0] addr, bit [15:0] value);
      int index = reg_index(addr);
      if (index >= 0 && value != regs[index]) begin
        alternative[index] = value;
        alternative_valid[index] = 1;
      end
    endfunction

    function string read_check(bit [7:0] addr, longint from_edge, longint to_edge, bit [15:0] seen);
      int index = reg_index(addr);
      bit ok;
      if (index >= 0) begin
        if (seen == regs[index])
          return "";
        if (alternative_valid[index] && seen == alternative[index]) begin
          regs[index] = seen;
          alternative_valid[index] = 0;
          return "";
        end
        if (alternative_valid[index])
          return $sformatf("read 0x%02h: expected %h or %h, seen %h", addr, regs[index], alternative[index], seen);
        return $sformatf("read 0x%02h: expected %h, seen %h", addr, regs[index], seen);
      end
      if (addr == REG_BUILD)
        return (seen == 16'd6) ? "" : $sformatf("read BUILD: expected 0006, seen %h", seen);
      if (addr == REG_STATUS || addr == REG_TRIGGER_COUNT) begin
        ok = 0;
        for (longint e = (from_edge > STATUS_SLACK) ? from_edge - STATUS_SLACK : 0; e <= to_edge; e++) begin
          if (addr == REG_STATUS && seen == {13'd0, status_log[e % LOG_EDGES]})
            ok = 1;
          // A trigger in the last column has no finishing period in the
          // model, while the design still spends its write pipeline there.
          if (addr == REG_STATUS && seen == 16'd2 && finishing_log[e % LOG_EDGES])
            ok = 1;
          if (addr == REG_TRIGGER_COUNT && seen == count_log[e % LOG_EDGES])
            ok = 1;
        end
        if (!ok && addr == REG_STATUS)
          return $sformatf("read STATUS: %h was never the state during the transfer (now %h)", seen, status());
        if (!ok)
          return $sformatf("read TRIGGER_COUNT: %h was never the count during the transfer (now %h)", seen,
                           trigger_count);
        return "";
      end
      return (seen == 0) ? "" : $sformatf("read of unmapped 0x%02h: expected 0000, seen %h", addr, seen);
    endfunction

    // VALUES FOR THE BENCH
    function longint period_start_edge(longint q);
      return period_first_edge[q % HISTORY];
    endfunction

  endclass

endpackage
