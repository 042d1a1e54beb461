// ============================================================================
// gatun_sar_4bank.sv
// Four-bank Gatun-SAR derivative top level
// ============================================================================

module gatun_sar_4bank (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // Send descriptors in
  input  logic         sd_valid,
  input  logic [255:0] sd_data,
  output logic         sd_ready,

  // ACK/NACK in
  input  logic         ai_valid,
  input  logic [63:0]  ai_data,
  output logic         ai_ready,

  // RX headers in
  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  output logic         rx_ready,

  // ACK/NACK out
  output logic         ao_valid,
  output logic [63:0]  ao_data,
  input  logic         ao_ready,

  // Packet descriptors out
  output logic         pd_valid,
  output logic [191:0] pd_data,
  input  logic         pd_ready,

  // AHB-Lite slave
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

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  gatun_sar #(
    .NUM_BANKS (4)
  ) u_core (
    .*
  );

endmodule
