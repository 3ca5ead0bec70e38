// Reset synchronizer with asynchronous assertion and release on the second edge of its clock.
module minerva_reset_sync (
  input  logic clk,
  input  logic async_n,
  input  logic scan_mode,
  output logic sync_n
);

  logic released;

  minerva_sync u_release (
    .clk      (clk),
    .rst_n    (async_n),
    .async_in (1'b1),
    .sync_out (released)
  );

  // Scan mode hands the reset straight to the pin so that the tester controls it.
  assign sync_n = scan_mode ? async_n : released;

endmodule
