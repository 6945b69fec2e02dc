// ============================================================================
// ars_reset_sync.sv : reset synchronizer with test bypass
// ============================================================================

module ars_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic synced_n;

  ars_sync2 u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (synced_n)
  );

  // test bypass
  assign rst = test_mode ? !rst_n : !synced_n;

endmodule
