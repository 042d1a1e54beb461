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

  // Each pin also drives a synchronizer in the other domain. The far view is
  // asserted as soon as the pin falls, so neither side can start a handshake
  // step that the resetting side will not answer. The core view seen by the
  // fabric is released about two fabric cycles after the pin, which is later
  // than the core itself, so the fabric never sends a request into a core
  // that is still in reset.
  sar_reset_sync u_core_reset_at_fabric (
    .clk       (fabric_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .reset     (core_reset_at_fabric)
  );

  sar_reset_sync u_fabric_reset_at_core (
    .clk       (core_clk),
    .rst_n     (fabric_rst_n),
    .scan_mode (scan_mode),
    .reset     (fabric_reset_at_core)
  );

endmodule
