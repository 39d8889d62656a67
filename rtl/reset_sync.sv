// Reset synchronizer with test-mode bypass
module reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic synced_n;

  sync_cell u_sync (
    .clock(clock),
    .data_in(reset_n),
    .data_out(synced_n)
  );

  // In test mode the pin drives the reset directly, so the tester controls it
  // without waiting for the synchronizer.
  assign reset = test_mode ? !reset_n : !synced_n;

endmodule
