// Core registers, accessed through the register port.
module reg_bank (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        port_req,
  input  logic        port_write,
  input  logic [7:0]  port_addr,
  input  logic [15:0] port_wdata,
  output logic        core_ack,
  output logic [15:0] core_rdata,
  input  logic [2:0]  status,
  input  logic        trigger_pulse,
  output logic        record_enable,
  output logic        trigger_enable,
  output logic [6:0]  window,
  output logic        cfg_load,
  output logic [2:0]  cfg_index,
  output logic [15:0] cfg_value
);

  localparam logic [7:0] ADDR_CTRL = 8'h00;
  localparam logic [7:0] ADDR_WINDOW = 8'h01;
  localparam logic [7:0] ADDR_THR_INIT = 8'h02;
  localparam logic [7:0] ADDR_THR_MIN = 8'h03;
  localparam logic [7:0] ADDR_THR_MAX = 8'h04;
  localparam logic [7:0] ADDR_THR_STEP = 8'h05;
  localparam logic [7:0] ADDR_RATE_INTERVAL = 8'h06;
  localparam logic [7:0] ADDR_RATE_LOW = 8'h07;
  localparam logic [7:0] ADDR_RATE_HIGH = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h10;
  localparam logic [7:0] ADDR_TRIGGER_COUNT = 8'h11;
  localparam logic [7:0] ADDR_BUILD = 8'h12;

  localparam logic [2:0] INDEX_RATE_ENABLE = 3'd0;
  localparam logic [2:0] INDEX_THR_INIT = 3'd1;
  localparam logic [2:0] INDEX_THR_MIN = 3'd2;
  localparam logic [2:0] INDEX_THR_MAX = 3'd3;
  localparam logic [2:0] INDEX_THR_STEP = 3'd4;
  localparam logic [2:0] INDEX_RATE_INTERVAL = 3'd5;
  localparam logic [2:0] INDEX_RATE_LOW = 3'd6;
  localparam logic [2:0] INDEX_RATE_HIGH = 3'd7;

  typedef enum logic {
    IDLE        = 1'b0,
    ACKNOWLEDGE = 1'b1
  } bank_state_t;

  bank_state_t state;
  logic        req_sync;
  logic        access;
  logic [15:0] read_data;
  logic [15:0] trigger_count;
  logic        rate_enable;
  logic [12:0] thr_init;
  logic [12:0] thr_min;
  logic [12:0] thr_max;
  logic [7:0]  thr_step;
  logic [15:0] rate_interval;
  logic [7:0]  rate_low;
  logic [7:0]  rate_high;
  logic        stripe_write;
  logic [2:0]  stripe_index;
  logic [15:0] stripe_value;

  // REQUEST SYNCHRONIZER
  // The port request is used only after two flops, as in "Padrões de projeto
  // de máquina estado Vhdl para implementação confiável de lógica de
  // controle", section "Sincronização e Metastabilidade de Entrada". Address,
  // data and direction are held by the port and sampled only after it.
  sync_cell #(
    .WIDTH (1)
  ) u_req_sync (
    .clk      (core_clk),
    .rst_n    (core_rst_n),
    .async_in (port_req),
    .sync_out (req_sync)
  );

  // SEQUENCER
  // Unused codes fall back to idle, as in "Padrões de projeto de máquina
  // estado Vhdl para implementação confiável de lógica de controle", section
  // "Estado padrão e 'Estado seguro' Recuperação".
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (req_sync) begin
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!req_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign access = state == IDLE && req_sync;
  assign core_ack = state == ACKNOWLEDGE;

  // WRITABLE REGISTERS
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      record_enable <= 1'b1;
      trigger_enable <= 1'b0;
      rate_enable <= 1'b0;
      window <= 7'd32;
      thr_init <= 13'd200;
      thr_min <= 13'd0;
      thr_max <= 13'd8191;
      thr_step <= 8'd4;
      rate_interval <= 16'd1024;
      rate_low <= 8'd1;
      rate_high <= 8'd4;
    end else if (access && port_write) begin
      case (port_addr)
        ADDR_CTRL: begin
          record_enable <= port_wdata[0];
          trigger_enable <= port_wdata[1];
          rate_enable <= port_wdata[2];
        end
        ADDR_WINDOW: begin
          window <= port_wdata[6:0];
        end
        ADDR_THR_INIT: begin
          thr_init <= port_wdata[12:0];
        end
        ADDR_THR_MIN: begin
          thr_min <= port_wdata[12:0];
        end
        ADDR_THR_MAX: begin
          thr_max <= port_wdata[12:0];
        end
        ADDR_THR_STEP: begin
          thr_step <= port_wdata[7:0];
        end
        ADDR_RATE_INTERVAL: begin
          rate_interval <= port_wdata;
        end
        ADDR_RATE_LOW: begin
          rate_low <= port_wdata[7:0];
        end
        ADDR_RATE_HIGH: begin
          rate_high <= port_wdata[7:0];
        end
        default: begin
        end
      endcase
    end
  end

  // PARTITION WRITE
  always_comb begin
    stripe_write = access && port_write;
    stripe_index = INDEX_RATE_ENABLE;
    stripe_value = '0;
    case (port_addr)
      ADDR_CTRL: begin
        stripe_index = INDEX_RATE_ENABLE;
        stripe_value = {15'd0, port_wdata[2]};
      end
      ADDR_THR_INIT: begin
        stripe_index = INDEX_THR_INIT;
        stripe_value = {3'd0, port_wdata[12:0]};
      end
      ADDR_THR_MIN: begin
        stripe_index = INDEX_THR_MIN;
        stripe_value = {3'd0, port_wdata[12:0]};
      end
      ADDR_THR_MAX: begin
        stripe_index = INDEX_THR_MAX;
        stripe_value = {3'd0, port_wdata[12:0]};
      end
      ADDR_THR_STEP: begin
        stripe_index = INDEX_THR_STEP;
        stripe_value = {8'd0, port_wdata[7:0]};
      end
      ADDR_RATE_INTERVAL: begin
        stripe_index = INDEX_RATE_INTERVAL;
        stripe_value = port_wdata;
      end
      ADDR_RATE_LOW: begin
        stripe_index = INDEX_RATE_LOW;
        stripe_value = {8'd0, port_wdata[7:0]};
      end
      ADDR_RATE_HIGH: begin
        stripe_index = INDEX_RATE_HIGH;
        stripe_value = {8'd0, port_wdata[7:0]};
      end
      default: begin
        stripe_write = 1'b0;
      end
    endcase
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      cfg_load <= 1'b0;
    end else begin
      cfg_load <= stripe_write;
    end
  end

  // Index and value carry no reset, because the partitions read them only
  // with cfg_load.
  always_ff @(posedge core_clk) begin
    if (stripe_write) begin
      cfg_index <= stripe_index;
      cfg_value <= stripe_value;
    end
  end

  // TRIGGER COUNT
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      trigger_count <= '0;
    end else if (trigger_pulse) begin
      trigger_count <= trigger_count + 1'b1;
    end
  end

  // READ DATA
  always_comb begin
    case (port_addr)
      ADDR_CTRL: read_data = {13'd0, rate_enable, trigger_enable, record_enable};
      ADDR_WINDOW: read_data = {9'd0, window};
      ADDR_THR_INIT: read_data = {3'd0, thr_init};
      ADDR_THR_MIN: read_data = {3'd0, thr_min};
      ADDR_THR_MAX: read_data = {3'd0, thr_max};
      ADDR_THR_STEP: read_data = {8'd0, thr_step};
      ADDR_RATE_INTERVAL: read_data = rate_interval;
      ADDR_RATE_LOW: read_data = {8'd0, rate_low};
      ADDR_RATE_HIGH: read_data = {8'd0, rate_high};
      ADDR_STATUS: read_data = {13'd0, status};
      ADDR_TRIGGER_COUNT: read_data = trigger_count;
      ADDR_BUILD: read_data = {12'd0, 4'(trig_pkg::BOXCAR_DEPTH)};
      default: read_data = '0;
    endcase
  end

  // A write returns 0, so cfg_rdata never shows a stale read.
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      core_rdata <= '0;
    end else if (access) begin
      core_rdata <= port_write ? '0 : read_data;
    end
  end

endmodule
