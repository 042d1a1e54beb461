// ============================================================================
// sar_clock_gate.sv
// Integrated clock gate cell wrapper
// ============================================================================

module sar_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic test_enable,
  output logic gated_clk
);

  logic cell_enable;

  // The gate is held open during the domain reset so that the synchronous
  // reset reaches every register behind it.
  assign cell_enable = enable | reset;

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (cell_enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
