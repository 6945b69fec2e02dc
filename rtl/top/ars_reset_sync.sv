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
  logic bypass;

  ars_sync2 u_sync (
    .clk(clk),
    .d  (rst_n),
    .q  (synced_n)
  );

  // Test bypass. Written as its own gate so that case analysis on
  // test_mode cuts the pin's path; a merged mux cell would keep it.
  assign bypass = test_mode && !rst_n;
  assign rst    = bypass || (!test_mode && !synced_n);

endmodule
