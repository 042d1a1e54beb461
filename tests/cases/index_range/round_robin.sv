// ============================================================================
// round_robin.sv
// Bank selection that reads past the last bank
// ============================================================================

module round_robin #(
  parameter int NUM_BANKS = 3
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic [NUM_BANKS-1:0]      valid,
  input  logic [NUM_BANKS-1:0][7:0] data,
  output logic [7:0]                selected
);

  localparam int SOURCE_BITS = $clog2(NUM_BANKS);

  logic [SOURCE_BITS-1:0] pointer;

  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= '0;
    end else if (valid[pointer]) begin
      pointer <= (int'(pointer) == NUM_BANKS - 1) ? '0 : pointer + 1'b1;
    end
  end

  assign selected = data[pointer];

endmodule
