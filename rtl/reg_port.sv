// Four-phase register port on port_clk, handing each access to the core.
module reg_port (
  input  logic        port_clk,
  input  logic        port_rst_n,
  input  logic        ack_rst_n,      // low during either reset
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [7:0]  cfg_addr,
  input  logic [15:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [15:0] cfg_rdata,
  output logic        port_req,
  output logic        port_write,
  output logic [7:0]  port_addr,
  output logic [15:0] port_wdata,
  input  logic        core_ack,
  input  logic [15:0] core_rdata
);

  // Bit 0 of the code is port_req and bit 1 is cfg_ack, so both leave
  // straight from state flops and the request crosses without glitches.
  // The request falls as soon as the acknowledge is seen, so that a core
  // reset after a completed transfer cannot make the core repeat it.
  typedef enum logic [1:0] {
    IDLE        = 2'b00,
    REQUEST     = 2'b01,
    ACKNOWLEDGE = 2'b10
  } port_state_t;

  port_state_t state;
  logic        ack_sync;
  logic        accept;

  // ACKNOWLEDGE SYNCHRONIZER
  // The core acknowledge is used only after two flops, as in "Padrões de
  // projeto de máquina estado Vhdl para implementação confiável de lógica de
  // controle", section "Sincronização e Metastabilidade de Entrada".
  sync_cell #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (port_clk),
    .rst_n    (ack_rst_n),
    .async_in (core_ack),
    .sync_out (ack_sync)
  );

  // SEQUENCER
  // Unused codes fall back to idle, as in "Padrões de projeto de máquina
  // estado Vhdl para implementação confiável de lógica de controle", section
  // "Estado padrão e 'Estado seguro' Recuperação".
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (ack_sync) begin
            state <= ACKNOWLEDGE;
          end
        end
        ACKNOWLEDGE: begin
          if (!cfg_req && !ack_sync) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign port_req = state[0];
  assign cfg_ack = state[1];

  // ACCESS HOLD
  // Direction, address and data have no reset and load only at acceptance,
  // so a port reset during a transfer cannot change what the core samples.
  // The reset term keeps them from loading while the port is held in reset.
  assign accept = port_rst_n && state == IDLE && cfg_req && !ack_sync;

  always_ff @(posedge port_clk) begin
    if (accept) begin
      port_write <= cfg_write;
      port_addr <= cfg_addr;
      port_wdata <= cfg_wdata;
    end
  end

  // READ DATA
  always_ff @(posedge port_clk or negedge port_rst_n) begin
    if (!port_rst_n) begin
      cfg_rdata <= '0;
    end else if (state == REQUEST && ack_sync) begin
      cfg_rdata <= core_rdata;
    end
  end

endmodule
