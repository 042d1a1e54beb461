// ============================================================================
// reset_xcheck_tb.sv
// Four-state check of control outputs around every reset
// ============================================================================

`timescale 1ns/1ps

module reset_xcheck_tb #(
  parameter int NUM_BANKS = 4
);

  // ==========================================================================
  // Run settings
  // ==========================================================================

  localparam real CORE_HALF     = 0.5;
  localparam real FABRIC_HALF   = 1.25;
  localparam int  RESET_CYCLES  = 8;     // fabric cycles, twice the minimum
  localparam int  SETTLE_EDGES  = 3;
  localparam int  RUN_CYCLES    = 600;   // core cycles after each release
  localparam int  REPORT_LIMIT  = 20;
  localparam int  AHB_TIMEOUT   = 200;

  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_PATH_ENABLE = 12'h020;
  localparam logic [11:0] REG_COUNTERS    = 12'h040;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         core_clk      = 1'b0;
  logic         fabric_clk    = 1'b0;
  logic         core_rst_n;
  logic         fabric_rst_n;

  logic         sd_valid      = 1'b0;
  logic [255:0] sd_data       = '0;
  logic         sd_ready;
  logic         ai_valid      = 1'b0;
  logic [63:0]  ai_data       = '0;
  logic         ai_ready;
  logic         rx_valid      = 1'b0;
  logic [127:0] rx_data       = '0;
  logic         rx_ready;
  logic         ao_valid;
  logic [63:0]  ao_data;
  logic         ao_ready      = 1'b1;
  logic         pd_valid;
  logic [191:0] pd_data;
  logic         pd_ready      = 1'b1;

  logic         ahb_hsel      = 1'b0;
  logic [11:0]  ahb_haddr     = '0;
  logic [1:0]   ahb_htrans    = 2'b00;
  logic         ahb_hwrite    = 1'b0;
  logic [2:0]   ahb_hsize     = 3'd2;
  logic [31:0]  ahb_hwdata    = '0;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;

  logic         scan_en       = 1'b0;
  logic         scan_mode     = 1'b0;
  logic [15:0]  scan_in       = '0;
  logic [15:0]  scan_out;

  // One slave on the bus, so HREADY is its own HREADYOUT
  assign ahb_hready = ahb_hreadyout;

  gatun_sar #(
    .NUM_BANKS (NUM_BANKS)
  ) dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fabric_clk    (fabric_clk),
    .fabric_rst_n  (fabric_rst_n),
    .sd_valid      (sd_valid),
    .sd_data       (sd_data),
    .sd_ready      (sd_ready),
    .ai_valid      (ai_valid),
    .ai_data       (ai_data),
    .ai_ready      (ai_ready),
    .rx_valid      (rx_valid),
    .rx_data       (rx_data),
    .rx_ready      (rx_ready),
    .ao_valid      (ao_valid),
    .ao_data       (ao_data),
    .ao_ready      (ao_ready),
    .pd_valid      (pd_valid),
    .pd_data       (pd_data),
    .pd_ready      (pd_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  always #(CORE_HALF) core_clk = ~core_clk;
  always #(FABRIC_HALF) fabric_clk = ~fabric_clk;

  // ==========================================================================
  // Unknown-value monitor
  // ==========================================================================

  bit    core_checked   = 1'b0;
  bit    fabric_checked = 1'b0;
  int    core_samples   = 0;
  int    fabric_samples = 0;
  int    unknowns       = 0;
  string phase          = "power-on";

  function automatic void report_unknown(string name, logic value, string clock);
    unknowns++;
    if (unknowns <= REPORT_LIMIT)
      $display("%0.1f ns, %s phase: %s is %b on %s", $realtime, phase, name, value, clock);
  endfunction

  // Sampled mid-cycle, clear of the edge that updates them
  always @(negedge core_clk) begin
    if (core_checked) begin
      core_samples++;
      if ($isunknown(sd_ready)) report_unknown("sd_ready", sd_ready, "core_clk");
      if ($isunknown(ai_ready)) report_unknown("ai_ready", ai_ready, "core_clk");
      if ($isunknown(rx_ready)) report_unknown("rx_ready", rx_ready, "core_clk");
      if ($isunknown(pd_valid)) report_unknown("pd_valid", pd_valid, "core_clk");
      if ($isunknown(ao_valid)) report_unknown("ao_valid", ao_valid, "core_clk");
    end
  end

  always @(negedge fabric_clk) begin
    if (fabric_checked) begin
      fabric_samples++;
      if ($isunknown(ahb_hreadyout)) report_unknown("ahb_hreadyout", ahb_hreadyout, "fabric_clk");
      if ($isunknown(ahb_hresp)) report_unknown("ahb_hresp", ahb_hresp, "fabric_clk");
    end
  end

  // ==========================================================================
  // Stream sources and sinks
  // ==========================================================================

  // Sources hold valid and data until the transfer, as the protocol asks,
  // and every input carries a known value.
  bit traffic = 1'b0;

  int sd_transfers = 0;
  int ai_transfers = 0;
  int rx_transfers = 0;
  int pd_transfers = 0;
  int ao_transfers = 0;

  always @(posedge core_clk) begin
    if (sd_valid && sd_ready === 1'b1) begin
      sd_valid <= 1'b0;
      sd_transfers++;
    end
    if (ai_valid && ai_ready === 1'b1) begin
      ai_valid <= 1'b0;
      ai_transfers++;
    end
    if (rx_valid && rx_ready === 1'b1) begin
      rx_valid <= 1'b0;
      rx_transfers++;
    end
    if (pd_valid === 1'b1 && pd_ready)
      pd_transfers++;
    if (ao_valid === 1'b1 && ao_ready)
      ao_transfers++;
  end

  always @(negedge core_clk) begin
    if (traffic) begin
      if (!sd_valid && $urandom_range(3) == 0) begin
        sd_valid <= 1'b1;
        sd_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      if (!ai_valid && $urandom_range(7) == 0) begin
        ai_valid <= 1'b1;
        ai_data  <= {$urandom, $urandom};
      end
      if (!rx_valid && $urandom_range(1) == 0) begin
        rx_valid <= 1'b1;
        rx_data  <= {$urandom, $urandom, $urandom, $urandom};
      end
      pd_ready <= $urandom_range(3) != 0;
      ao_ready <= $urandom_range(3) != 0;
    end
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  int ahb_accesses = 0;
  int ahb_hung     = 0;

  task automatic ahb_idle();
    ahb_hsel   <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
  endtask

  // Address phase, then the data phase until HREADYOUT. A fabric reset
  // ends the access, as it would reset a master in the same domain.
  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    int waited;
    @(negedge fabric_clk);
    if (fabric_rst_n !== 1'b1)
      return;
    ahb_hsel   <= 1'b1;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_haddr  <= address;
    ahb_hsize  <= 3'd2;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && fabric_rst_n === 1'b1 && waited < AHB_TIMEOUT);
    @(negedge fabric_clk);
    ahb_idle();
    ahb_hwdata <= write ? data : 32'h0;
    waited = 0;
    do begin
      @(posedge fabric_clk);
      waited++;
    end while (ahb_hreadyout !== 1'b1 && fabric_rst_n === 1'b1 && waited < AHB_TIMEOUT);
    if (waited >= AHB_TIMEOUT)
      ahb_hung++;
    ahb_accesses++;
  endtask

  initial begin
    wait (traffic);
    forever begin
      ahb_access(1'b1, REG_CONTROL, 32'h3);
      for (int word = 0; word < 8; word++)
        ahb_access(1'b1, REG_PATH_ENABLE + 12'(4 * word), 32'hffff_ffff);
      ahb_access(1'b0, REG_STATUS, 32'h0);
      ahb_access(1'b0, REG_COUNTERS + 12'(4 * $urandom_range(11)), 32'h0);
      repeat ($urandom_range(8)) @(posedge fabric_clk);
    end
  end

  // ==========================================================================
  // Reset sequence
  // ==========================================================================

  // Checks start once the reset has had SETTLE_EDGES edges of the clock of
  // the outputs it governs, and never stop after that.
  task automatic start_checks();
    fork
      begin
        repeat (SETTLE_EDGES) @(posedge core_clk);
        core_checked = 1'b1;
      end
      begin
        repeat (SETTLE_EDGES) @(posedge fabric_clk);
        fabric_checked = 1'b1;
      end
    join
  endtask

  task automatic run_for(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  initial begin
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;

    phase = "power-on";
    start_checks();
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #(0.3);
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    traffic      = 1'b1;
    run_for(RUN_CYCLES);

    // Asserted between edges, as an outside reset would be
    phase = "core";
    #(0.37);
    core_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #(0.21);
    core_rst_n = 1'b1;
    run_for(RUN_CYCLES);

    phase = "fabric";
    #(0.61);
    fabric_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge fabric_clk);
    #(0.44);
    fabric_rst_n = 1'b1;
    run_for(RUN_CYCLES);

    $display("reset_xcheck: %0d core samples, %0d fabric samples, %0d AHB accesses (%0d timed out)",
             core_samples, fabric_samples, ahb_accesses, ahb_hung);
    $display("reset_xcheck: transfers sd %0d, ai %0d, rx %0d, pd %0d, ao %0d",
             sd_transfers, ai_transfers, rx_transfers, pd_transfers, ao_transfers);
    if (unknowns > REPORT_LIMIT)
      $display("reset_xcheck: %0d more unknown samples not listed", unknowns - REPORT_LIMIT);
    if (unknowns == 0 && core_samples > 0 && fabric_samples > 0) begin
      $display("RESET XCHECK PASS");
    end else begin
      $error("%0d unknown control output samples", unknowns);
      $display("RESET XCHECK FAIL");
    end
    $finish;
  end

endmodule
