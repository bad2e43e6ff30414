// Input register of the stripe's samples, valid and slot.
module sample_input (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [79:0] dig_sample,
  input  logic        dig_valid,
  input  logic [2:0]  dig_slot,
  output logic [79:0] sample,
  output logic        valid,
  output logic [2:0]  slot
);

  // The samples carry no reset, because nothing uses them while valid is low.
  always_ff @(posedge core_clk) begin
    sample <= dig_sample;
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      valid <= 1'b0;
      slot <= '0;
    end else begin
      valid <= dig_valid;
      slot <= dig_slot;
    end
  end

endmodule
