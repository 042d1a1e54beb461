// ============================================================================
// sar_ahb_registers.sv
// AHB-Lite register file across the fabric and core clocks
// ============================================================================

module sar_ahb_registers
  import sar_pkg::sar_events_t, sar_pkg::sar_config_t;
#(
  parameter int NUM_BANKS = sar_pkg::DEFAULT_BANKS
) (
  // Fabric domain
  input  logic         fabric_clk,
  input  logic         fabric_reset,
  input  logic         core_reset_at_fabric,

  // Core domain
  input  logic         core_clk,
  input  logic         core_reset,
  input  logic         fabric_reset_at_core,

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

  // Core interface
  input  sar_events_t  events,
  input  logic         init_done,
  output sar_config_t  sar_config
);

  // ==========================================================================
  // Crossing signals
  // ==========================================================================

  logic        request;
  logic        request_at_core;
  logic [9:0]  request_address;
  logic        request_write;
  logic [31:0] request_write_data;
  logic        acknowledge;
  logic        acknowledge_at_fabric;
  logic [31:0] read_data;

  // ==========================================================================
  // Fabric side
  // ==========================================================================

  sar_ahb_slave u_slave (
    .clk                   (fabric_clk),
    .reset                 (fabric_reset),
    .core_reset            (core_reset_at_fabric),
    .hsel                  (ahb_hsel),
    .haddr                 (ahb_haddr),
    .htrans                (ahb_htrans),
    .hwrite                (ahb_hwrite),
    .hsize                 (ahb_hsize),
    .hwdata                (ahb_hwdata),
    .hready                (ahb_hready),
    .hreadyout             (ahb_hreadyout),
    .hresp                 (ahb_hresp),
    .hrdata                (ahb_hrdata),
    .request               (request),
    .request_address       (request_address),
    .request_write         (request_write),
    .request_write_data    (request_write_data),
    .acknowledge           (acknowledge_at_fabric),
    .acknowledge_read_data (read_data)
  );

  sar_sync u_acknowledge_sync (
    .clk      (fabric_clk),
    .async_in (acknowledge),
    .sync_out (acknowledge_at_fabric)
  );

  // ==========================================================================
  // Core side
  // ==========================================================================

  // Only the request level is synchronized. Address, write data and read data
  // are held registers that do not change while the level that qualifies
  // them is in flight.
  sar_sync u_request_sync (
    .clk      (core_clk),
    .async_in (request),
    .sync_out (request_at_core)
  );

  sar_register_bank #(
    .NUM_BANKS (NUM_BANKS)
  ) u_bank (
    .clk                (core_clk),
    .reset              (core_reset),
    .fabric_reset       (fabric_reset_at_core),
    .request            (request_at_core),
    .request_address    (request_address),
    .request_write      (request_write),
    .request_write_data (request_write_data),
    .acknowledge        (acknowledge),
    .read_data          (read_data),
    .events             (events),
    .init_done          (init_done),
    .sar_config         (sar_config)
  );

endmodule
