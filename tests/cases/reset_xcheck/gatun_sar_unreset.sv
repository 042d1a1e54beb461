// ============================================================================
// gatun_sar_unreset.sv
// Top-level ports with an rx_ready flop that no reset reaches
// ============================================================================

module gatun_sar #(
  parameter int NUM_BANKS = 4
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         sd_valid,
  input  logic [255:0] sd_data,
  output logic         sd_ready,
  input  logic         ai_valid,
  input  logic [63:0]  ai_data,
  output logic         ai_ready,
  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  output logic         rx_ready,
  output logic         ao_valid,
  output logic [63:0]  ao_data,
  input  logic         ao_ready,
  output logic         pd_valid,
  output logic [191:0] pd_data,
  input  logic         pd_ready,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic credit;

  // Holds its own value, so it stays unknown from power-on
  always_ff @(posedge core_clk)
    credit <= credit;

  assign rx_ready      = credit;
  assign sd_ready      = 1'b0;
  assign ai_ready      = 1'b0;
  assign ao_valid      = 1'b0;
  assign ao_data       = '0;
  assign pd_valid      = 1'b0;
  assign pd_data       = '0;
  assign ahb_hreadyout = 1'b1;
  assign ahb_hresp     = 1'b0;
  assign ahb_hrdata    = '0;
  assign scan_out      = '0;

endmodule
