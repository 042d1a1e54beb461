// ============================================================================
// fakeregfile_128x64.v
// Behavioural model of the fakeregfile_128x64 macro
// ============================================================================

module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire        wen_in,
  input  wire [6:0]  raddr_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in,
  output reg  [63:0] rdata_out
);

  reg [63:0] memory [0:127];

  integer row;

  // ==========================================================================
  // Write port
  // ==========================================================================

  // Masked bits keep their value. An unknown enable or address spoils the
  // whole array.
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && (^{wen_in, waddr_in} === 1'bx)) begin
      for (row = 0; row < 128; row = row + 1) begin
        memory[row] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  // Reads sample the array before this edge's write lands, so a read and a
  // write of the same row on one edge return the old data.
  always @(posedge rclk) begin
    if (ren_in === 1'b1) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= {64{1'bx}};
    end
  end

endmodule
