// ============================================================================
// sar_sync.sv
// Two-flop level synchronizer
// ============================================================================

module sar_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] async_in,
  output logic [WIDTH-1:0] sync_out
);

  logic [WIDTH-1:0] first_stage;

  // The first stage feeds nothing but the second. Bits are synchronized
  // independently, so only levels that need no coherence may share an instance.
  always_ff @(posedge clk) begin
    first_stage <= async_in;
    sync_out    <= first_stage;
  end

endmodule
