// ============================================================================
// sar_clock_reset.sv
// Reset synchronizers for the core and fabric domains
// ============================================================================

module sar_clock_reset (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  input  logic scan_mode,
  output logic core_reset,
  output logic fabric_reset,
  output logic core_reset_at_fabric,
  output logic fabric_reset_at_core
);

  // ==========================================================================
  // Own-domain resets
  // ==========================================================================

  sar_reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset)
  );

  sar_reset_sync u_fabric_reset (
    .clk       (fabric_clk),
    .rst_n     (fabric_rst_n),
    .scan_mode (scan_mode),
    .reset     (fabric_reset)
  );

  // ==========================================================================
  // Cross-domain resets
  // ==========================================================================

  // Each pin also clears a reset synchronizer in the other domain, so even a
  // short pulse is seen there. That far view is asserted at the pin's own
  // time, so it passes a second synchronizer before any logic reads it as
  // data. The fabric sees the core reset from the second fabric_clk edge
  // after the pin falls to the fourth after it rises, later than the core
  // itself, so it never sends a request into a core that is still in reset.
  logic core_reset_far;
  logic fabric_reset_far;

  sar_reset_sync u_core_reset_at_fabric (
    .clk       (fabric_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset_far)
  );

  sar_sync u_core_reset_at_fabric_sync (
    .clk      (fabric_clk),
    .async_in (core_reset_far),
    .sync_out (core_reset_at_fabric)
  );

  sar_reset_sync u_fabric_reset_at_core (
    .clk       (core_clk),
    .rst_n     (fabric_rst_n),
    .scan_mode (scan_mode),
    .reset     (fabric_reset_far)
  );

  sar_sync u_fabric_reset_at_core_sync (
    .clk      (core_clk),
    .async_in (fabric_reset_far),
    .sync_out (fabric_reset_at_core)
  );

endmodule
