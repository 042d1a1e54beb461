// ============================================================================
// sar_prefix_or.sv
// Kogge-Stone prefix OR from bit zero upwards
// ============================================================================

module sar_prefix_or #(
  parameter int WIDTH = 128
) (
  input  logic [WIDTH-1:0] bits,
  output logic [WIDTH-1:0] prefix
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] level;

  assign level[0] = bits;

  // prefix[i] is the OR of bits[i:0]
  for (genvar stage = 0; stage < LEVELS; stage++) begin : g_stage
    for (genvar i = 0; i < WIDTH; i++) begin : g_bit
      if (i >= (1 << stage)) begin : g_merge
        assign level[stage + 1][i] = level[stage][i] | level[stage][i - (1 << stage)];
      end else begin : g_pass
        assign level[stage + 1][i] = level[stage][i];
      end
    end
  end

  assign prefix = level[LEVELS];

endmodule
