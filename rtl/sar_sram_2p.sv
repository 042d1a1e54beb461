// ============================================================================
// sar_sram_2p.sv
// Two-port register file macro wrapper
// ============================================================================

module sar_sram_2p #(
  parameter int DEPTH = 128,
  parameter int WIDTH = 64
) (
  input  logic                     clk,
  input  logic                     read_enable,
  input  logic [$clog2(DEPTH)-1:0] read_address,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     write_enable,
  input  logic [$clog2(DEPTH)-1:0] write_address,
  input  logic [WIDTH-1:0]         write_data,
  input  logic [WIDTH-1:0]         write_mask
);

  // ==========================================================================
  // Macro selection
  // ==========================================================================

  // Both ports run on one clock. A read and a write of the same row on the
  // same edge return the old data.
  if (DEPTH == 128 && WIDTH == 64) begin : g_128x64

    fakeregfile_128x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rdata_out (read_data)
    );

  end else if (DEPTH == 64 && WIDTH == 64) begin : g_64x64

    fakeregfile_64x64 u_macro (
      .rclk      (clk),
      .wclk      (clk),
      .ren_in    (read_enable),
      .wen_in    (write_enable),
      .raddr_in  (read_address),
      .waddr_in  (write_address),
      .wdata_in  (write_data),
      .wmask_in  (write_mask),
      .rdata_out (read_data)
    );

  end else begin : g_unsupported

    $error("sar_sram_2p: no macro for DEPTH %0d WIDTH %0d", DEPTH, WIDTH);

  end

endmodule
