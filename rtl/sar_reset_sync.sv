// ============================================================================
// sar_reset_sync.sv
// Reset synchronizer with scan bypass
// ============================================================================

module sar_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic first_stage;
  logic released;

  // Asserted asynchronously, released on the second edge after the pin rises.
  // These are the only asynchronously reset flops in the design.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b0;
      released    <= 1'b0;
    end else begin
      first_stage <= 1'b1;
      released    <= first_stage;
    end
  end

  // Scan bypass
  // A kit cell, kept through synthesis, because a mapped mux gained a
  // consensus term that let the raw pin reach every reset flop in
  // functional mode. Y = ~((scan_mode | released) & (~scan_mode | rst_n)).
  logic functional_mode;

  assign functional_mode = ~scan_mode;

  OAI22x1_ASAP7_75t_L u_bypass (
    .A1 (scan_mode),
    .A2 (released),
    .B1 (functional_mode),
    .B2 (rst_n),
    .Y  (reset)
  );

endmodule
