// Reset synchronizer with a scan bypass.
module reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic scan_mode,
  output logic rst_out_n
);

  logic released;

  sync_cell #(
    .WIDTH (1)
  ) u_stages (
    .clk      (clk),
    .rst_n    (rst_in_n),
    .async_in (1'b1),
    .sync_out (released)
  );

  // Scan mode passes the pin straight through, so the tester controls the
  // reset of every flop behind this synchronizer.
  assign rst_out_n = scan_mode ? rst_in_n : released;

endmodule
