// ============================================================================
// sar_sram_sp.sv
// Single-port SRAM macro wrapper
// ============================================================================

module sar_sram_sp #(
  parameter int DEPTH = 256,
  parameter int WIDTH = 128
) (
  input  logic                     clk,
  input  logic                     enable,
  input  logic                     write,
  input  logic [$clog2(DEPTH)-1:0] address,
  input  logic [WIDTH-1:0]         write_data,
  output logic [WIDTH-1:0]         read_data
);

  // ==========================================================================
  // Macro selection
  // ==========================================================================

  if (DEPTH == 256 && WIDTH == 128) begin : g_256x128

    fakeram_256x128 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );

  end else if (DEPTH == 256 && WIDTH == 64) begin : g_256x64

    fakeram_256x64 u_macro (
      .clk     (clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (address),
      .wd_in   (write_data),
      .rd_out  (read_data)
    );

  end else begin : g_unsupported

    $error("sar_sram_sp: no macro for DEPTH %0d WIDTH %0d", DEPTH, WIDTH);

  end

endmodule
