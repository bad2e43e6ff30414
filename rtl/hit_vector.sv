// Registered hit bits of the stripe, one row of eight lanes per slot.
module hit_vector (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [2:0]  visit_slot,
  input  logic [7:0]  lane_hit,
  output logic [63:0] hit
);

  logic [7:0] row_clk;

  for (genvar k = 0; k < 8; k++) begin : g_row
    clock_gate u_gate (
      .clk         (core_clk),
      .enable      (visit_slot == 3'(k)),
      .test_enable (scan_en),
      .gated_clk   (row_clk[k])
    );

    logic [7:0] row;

    always_ff @(posedge row_clk[k] or negedge core_rst_n) begin
      if (!core_rst_n) begin
        row <= '0;
      end else begin
        row <= lane_hit;
      end
    end

    assign hit[8*k +: 8] = row;
  end

endmodule
