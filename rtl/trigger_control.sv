// Recording states, trigger outputs and the readout sequence.
module trigger_control (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic        record_enable,
  input  logic        trigger_enable,
  input  logic [6:0]  window,
  input  logic [2:0]  sample_slot,
  input  logic        period_start,
  input  logic        hit_column_done,      // an odd slot at the hit outputs
  input  logic [6:0]  ring_period,
  input  logic [6:0]  ring_period_next,
  input  logic [6:0]  trigger_period,
  input  logic [15:0] trigger_timestamp,
  output logic        write_column,
  output logic [3:0]  read_enable,
  output logic [8:0]  read_address,
  output logic        map_enable,
  output logic        expiry_armed,
  output logic        map_valid,
  output logic        keep,
  input  logic        match,
  input  logic [2:0]  match_class,
  input  logic [7:0]  match_position,
  output logic        issue,
  output logic [2:0]  issue_source,         // {header, header word or stripe}
  output logic        all_issued,
  output logic [7:0]  readout_periods,
  input  logic        credit,
  input  logic        readout_done,
  output logic [2:0]  status,               // {readout, finishing, recording}
  output logic        trig_valid,
  output logic [2:0]  trig_class,
  output logic [7:0]  trig_position,
  output logic [15:0] trig_timestamp
);

  typedef enum logic [1:0] {
    STOPPED,
    RECORDING,
    FINISHING,
    READOUT
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        sample_accepted;
  logic        start;
  logic        trigger_now;
  logic [6:0]  window_latched;
  logic [6:0]  window_clamped;
  logic [6:0]  start_period;
  logic [6:0]  periods_recorded;
  logic [6:0]  periods_counted;
  logic        period_recorded;
  logic        period_armed;
  logic        record_delayed;
  logic [8:3]  armed_stage;
  logic        column_written;
  logic        expiry_read;
  logic [6:0]  expiry_period;
  logic        trigger_clk;
  logic [6:0]  first_period;
  logic [6:0]  last_period;
  logic [1:0]  headers_issued;
  logic        issuing_records;
  logic        last_record;
  logic [1:0]  readout_stripe;
  logic [8:0]  readout_address;

  // RECORDING STATE
  // A sample captured in readout never starts a period. With readout_done
  // one edge after the last transfer, the first start comes from a sample
  // captured two edges after that transfer.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      sample_accepted <= 1'b0;
    end else begin
      sample_accepted <= (state != READOUT);
    end
  end

  assign start = period_start & sample_accepted & record_enable;
  assign trigger_now = match & trigger_enable & record_enable & (state == RECORDING);
  assign keep = (state == RECORDING) & record_enable & ~trigger_now;

  always_comb begin
    next_state = state;
    case (state)
      STOPPED: begin
        if (start) begin
          next_state = RECORDING;
        end
      end
      RECORDING: begin
        if (!record_enable) begin
          next_state = STOPPED;
        end else if (trigger_now) begin
          next_state = FINISHING;
        end
      end
      // Finishing lasts one cycle. At its end the last column of the
      // triggering period has reached the ring write register.
      FINISHING: begin
        next_state = READOUT;
      end
      READOUT: begin
        if (readout_done) begin
          next_state = STOPPED;
        end
      end
      // Any other code returns to stopped, after "Padrões de projeto de
      // máquina estado Vhdl para implementação confiável de lógica de
      // controle", section "Estado padrão e 'Estado seguro' Recuperação".
      default: begin
        next_state = STOPPED;
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= STOPPED;
    end else begin
      state <= next_state;
    end
  end

  assign status = {state == READOUT, state == FINISHING, state == RECORDING};

  // WINDOW AND START PERIOD
  always_comb begin
    window_clamped = window;
    if (window < 7'd8) begin
      window_clamped = 7'd8;
    end else if (window > 7'd96) begin
      window_clamped = 7'd96;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      window_latched <= 7'd8;
      start_period <= 7'd0;
    end else if (state == STOPPED && start) begin
      window_latched <= window_clamped;
      start_period <= ring_period_next;
    end
  end

  // PERIOD FLAGS
  // Expiry is armed once the window holds W whole periods of this recording.
  assign periods_counted = periods_recorded + 7'd1;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      period_recorded <= 1'b0;
      period_armed <= 1'b0;
      periods_recorded <= 7'd0;
    end else if (period_start) begin
      period_recorded <= (next_state == RECORDING);
      if (state == STOPPED) begin
        period_armed <= 1'b0;
        periods_recorded <= 7'd0;
      end else if (!period_armed) begin
        period_armed <= (periods_counted == window_latched);
        periods_recorded <= periods_counted;
      end
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_delayed <= 1'b0;
      armed_stage <= '0;
      column_written <= 1'b0;
      map_valid <= 1'b0;
    end else begin
      record_delayed <= period_recorded;
      armed_stage <= {armed_stage[7:3], period_armed};
      column_written <= write_column;
      map_valid <= column_written & keep;
    end
  end

  assign expiry_armed = armed_stage[4];

  // RING AND MAP
  assign write_column = hit_column_done & record_delayed & ((state == RECORDING) | (state == FINISHING));
  assign map_enable = (state == RECORDING);
  assign expiry_read = sample_slot[0] & period_recorded & period_armed & (state == RECORDING);
  assign expiry_period = ring_period - window_latched;

  for (genvar s = 0; s < 4; s++) begin : g_read
    assign read_enable[s] = expiry_read | (issue & issuing_records & (readout_stripe == 2'(s)));
  end

  assign read_address = (state == READOUT) ? readout_address : {expiry_period, sample_slot[2:1]};

  // TRIGGER OUTPUTS
  clock_gate u_gate (
    .clk         (core_clk),
    .enable      (trigger_now),
    .test_enable (scan_en),
    .gated_clk   (trigger_clk)
  );

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trig_valid <= 1'b0;
    end else begin
      trig_valid <= trigger_now;
    end
  end

  // The result registers are reset on the free clock. Behind the trigger's
  // clock gate, a simulator with random start values missed a reset that was
  // already low at time zero, since no clock edge came before the trigger.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trig_class <= 3'd0;
      trig_position <= 8'd0;
      trig_timestamp <= 16'd0;
    end else if (trigger_now) begin
      trig_class <= match_class;
      trig_position <= match_position;
      trig_timestamp <= trigger_timestamp;
    end
  end

  // The window starts W periods back once expiry was armed for the
  // triggering period, and at the start period before that.
  always_ff @(posedge trigger_clk) begin
    last_period <= trigger_period;
    first_period <= armed_stage[8] ? trigger_period - window_latched : start_period;
  end

  assign readout_periods = {1'b0, last_period - first_period} + 8'd1;

  // READOUT SEQUENCE
  // Two header words, then periods first_period to last_period of every
  // stripe in turn, columns 0 to 3 within a period.
  assign issue = (state == READOUT) & credit & ~all_issued;
  assign issuing_records = headers_issued[1];
  assign issue_source = issuing_records ? {1'b0, readout_stripe} : {2'b10, headers_issued[0]};
  assign last_record = (readout_address == {last_period, 2'b11});

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      headers_issued <= 2'd0;
      readout_stripe <= 2'd0;
      all_issued <= 1'b0;
    end else if (state == FINISHING) begin
      headers_issued <= 2'd0;
      readout_stripe <= 2'd0;
      all_issued <= 1'b0;
    end else if (issue) begin
      if (!issuing_records) begin
        headers_issued <= headers_issued + 2'd1;
      end else if (last_record) begin
        readout_stripe <= readout_stripe + 2'd1;
        all_issued <= (readout_stripe == 2'd3);
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == FINISHING) begin
      readout_address <= {first_period, 2'b00};
    end else if (issue && issuing_records) begin
      readout_address <= last_record ? {first_period, 2'b00} : readout_address + 9'd1;
    end
  end

endmodule
