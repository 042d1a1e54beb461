// ============================================================================
// fakeram_256x128.v
// Behavioural model of the fakeram_256x128 macro
// ============================================================================

module fakeram_256x128 (
  input  wire         clk,
  input  wire         ce_in,
  input  wire         we_in,
  input  wire [7:0]   addr_in,
  input  wire [127:0] wd_in,
  output reg  [127:0] rd_out
);

  reg [127:0] memory [0:255];

  integer row;

  // An unknown control on an enabled edge spoils the whole array, so a
  // four-state run shows the fault instead of a silent miss.
  always @(posedge clk) begin
    if (ce_in !== 1'b0 && (^{ce_in, we_in, addr_in} === 1'bx)) begin
      for (row = 0; row < 256; row = row + 1) begin
        memory[row] <= {128{1'bx}};
      end
      rd_out <= {128{1'bx}};
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
      rd_out          <= {128{1'bx}};
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= {128{1'bx}};
    end
  end

endmodule
