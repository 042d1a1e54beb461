// ============================================================================
// tb_sar_reset_crossing.sv
// Unit testbench for resets crossing the register file
// ============================================================================

`timescale 1ns/1ps

module tb_sar_reset_crossing;

  import sar_pkg::*;

  localparam realtime CORE_HALF     = 0.5ns;
  localparam realtime FABRIC_HALF   = 1.25ns;
  localparam realtime CORE_PERIOD   = 2 * CORE_HALF;
  localparam realtime FABRIC_PERIOD = 2 * FABRIC_HALF;
  localparam realtime AFTER_EDGE    = 10ps;
  localparam realtime QUIET         = 40ps;

  localparam logic [1:0]  HTRANS_IDLE    = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ  = 2'b10;
  localparam logic [11:0] ADDRESS_ID     = 12'h000;
  localparam logic [11:0] ADDRESS_TOKENS = 12'h008;
  localparam logic [31:0] ID_VALUE       = 32'h4753_4152;
  localparam logic [31:0] TOKENS_RESET   = 32'h0000_0010;

  localparam int COMPLETION_LIMIT = 100;
  localparam int ASSERT_LIMIT     = 4;
  localparam int RELEASE_LIMIT    = 6;
  localparam int HOLD_CYCLES      = 6;
  localparam int ROUNDS           = 5;

  int errors;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk;
  logic fabric_clk;
  logic core_run;
  int   fabric_phase;

  // Core clock on a 500 ps grid, held low while stopped
  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk = core_run ? ~core_clk : 1'b0;
    end
  end

  // Fabric edges sit 70 to 180 ps past a multiple of 250 ps, so a pin moved
  // 10 to 60 ps before an edge of one clock never lands on an edge of the other
  initial begin
    fabric_clk   = 1'b0;
    fabric_phase = 250 * $urandom_range(0, 9) + $urandom_range(70, 180);
    #(fabric_phase * 1ps);
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

  realtime core_edge_at;
  realtime fabric_edge_at;

  always @(posedge core_clk) core_edge_at = $realtime;
  always @(posedge fabric_clk) fabric_edge_at = $realtime;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        core_rst_n;
  logic        fabric_rst_n;
  logic        core_reset;
  logic        fabric_reset;
  logic        core_reset_at_fabric;
  logic        fabric_reset_at_core;

  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hreadyout;
  logic        hresp;
  logic [31:0] hrdata;
  sar_config_t sar_config;

  sar_clock_reset u_clock_reset (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_rst_n),
    .scan_mode            (1'b0),
    .core_reset           (core_reset),
    .fabric_reset         (fabric_reset),
    .core_reset_at_fabric (core_reset_at_fabric),
    .fabric_reset_at_core (fabric_reset_at_core)
  );

  sar_ahb_registers u_dut (
    .fabric_clk           (fabric_clk),
    .fabric_reset         (fabric_reset),
    .core_reset_at_fabric (core_reset_at_fabric),
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .fabric_reset_at_core (fabric_reset_at_core),
    .ahb_hsel             (hsel),
    .ahb_haddr            (haddr),
    .ahb_htrans           (htrans),
    .ahb_hwrite           (hwrite),
    .ahb_hsize            (hsize),
    .ahb_hwdata           (hwdata),
    .ahb_hready           (hreadyout),
    .ahb_hreadyout        (hreadyout),
    .ahb_hresp            (hresp),
    .ahb_hrdata           (hrdata),
    .events               ('0),
    .init_done            (1'b0),
    .sar_config           (sar_config)
  );

  // ==========================================================================
  // Far views change on their own clock
  // ==========================================================================

  // The slave and the bank use the far reset as data, so it may change only
  // in the time step of a rising edge of their own clock. Changes out of the
  // power-up X are left out.
  logic slave_view;
  logic bank_view;
  int   slave_changes;
  int   bank_changes;

  initial begin
    slave_view    = 1'bx;
    slave_changes = 0;
    forever begin
      @(u_dut.u_slave.core_reset);
      if (!$isunknown(slave_view)) begin
        slave_changes++;
        if ($realtime != fabric_edge_at) begin
          $error("core_reset of u_slave went to %b at %0.3f ns, %0.3f ns after a fabric_clk edge",
                 u_dut.u_slave.core_reset, $realtime, $realtime - fabric_edge_at);
          errors++;
        end
      end
      slave_view = u_dut.u_slave.core_reset;
    end
  end

  initial begin
    bank_view    = 1'bx;
    bank_changes = 0;
    forever begin
      @(u_dut.u_bank.fabric_reset);
      if (!$isunknown(bank_view)) begin
        bank_changes++;
        if ($realtime != core_edge_at) begin
          $error("fabric_reset of u_bank went to %b at %0.3f ns, %0.3f ns after a core_clk edge",
                 u_dut.u_bank.fabric_reset, $realtime, $realtime - core_edge_at);
          errors++;
        end
      end
      bank_view = u_dut.u_bank.fabric_reset;
    end
  end

  // ==========================================================================
  // AHB master
  // ==========================================================================

  typedef struct {
    logic        done;
    logic        error;
    logic [31:0] data;
    int          cycles;
  } result_t;

  logic bus_busy;

  task automatic bus_idle();
    hsel     = 1'b0;
    htrans   = HTRANS_IDLE;
    haddr    = 12'd0;
    hwrite   = 1'b0;
    hsize    = 3'd2;
    hwdata   = 32'd0;
    bus_busy = 1'b0;
  endtask

  // Word transfer, driven and sampled at falling fabric edges
  task automatic transfer(input logic write, input logic [11:0] address, input logic [31:0] data,
                          output result_t result);
    int error_cycles;
    result       = '{done: 1'b0, error: 1'b0, data: 32'd0, cycles: 0};
    error_cycles = 0;

    @(negedge fabric_clk);
    bus_busy = 1'b1;
    hsel     = 1'b1;
    htrans   = HTRANS_NONSEQ;
    haddr    = address;
    hwrite   = write;
    hsize    = 3'd2;

    @(negedge fabric_clk);
    hsel   = 1'b0;
    htrans = HTRANS_IDLE;
    hwdata = write ? data : 32'd0;

    while (result.cycles < COMPLETION_LIMIT) begin
      result.cycles++;
      if ($isunknown({hreadyout, hresp})) begin
        $error("hreadyout %b, hresp %b in a data phase", hreadyout, hresp);
        errors++;
      end
      if (hreadyout !== 1'b1) begin
        if (hresp === 1'b1) begin
          error_cycles++;
        end else if (error_cycles > 0) begin
          $error("ERROR response withdrawn before its second cycle at %h", address);
          errors++;
        end
        if (error_cycles == 2) begin
          $error("first ERROR cycle repeated at %h", address);
          errors++;
        end
      end else begin
        if (hresp === 1'b1 && error_cycles == 0) begin
          $error("ERROR response of one cycle at %h", address);
          errors++;
        end
        if (hresp !== 1'b1 && error_cycles > 0) begin
          $error("first ERROR cycle followed by OKAY at %h", address);
          errors++;
        end
        result.done  = 1'b1;
        result.error = hresp;
        result.data  = hrdata;
        break;
      end
      @(negedge fabric_clk);
    end
    bus_busy = 1'b0;
  endtask

  // Idle slave between transfers, reported once per busy stretch
  logic busy_reported;

  initial begin
    busy_reported = 1'b0;
    forever begin
      @(negedge fabric_clk);
      if (!bus_busy && fabric_reset === 1'b0 && (hreadyout !== 1'b1 || hresp !== 1'b0)) begin
        if (!busy_reported) begin
          $error("slave not idle between transfers (hreadyout %b, hresp %b) at %0.3f ns",
                 hreadyout, hresp, $realtime);
          errors++;
        end
        busy_reported = 1'b1;
      end else begin
        busy_reported = 1'b0;
      end
    end
  end

  task automatic expect_okay(input string label, input result_t result, input logic [31:0] expected);
    if (!result.done) begin
      $error("%s: no completion in %0d fabric cycles (hreadyout %b, request %b)",
             label, COMPLETION_LIMIT, hreadyout, u_dut.u_slave.request);
      errors++;
    end else if (result.error) begin
      $error("%s: ERROR response", label);
      errors++;
    end else if (result.data !== expected) begin
      $error("%s: read %h, expected %h", label, result.data, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // Reset pins
  // ==========================================================================

  // Offset before the second rising edge from now
  task automatic before_fabric_edge(input int offset_ps);
    @(posedge fabric_clk);
    #(FABRIC_PERIOD - offset_ps * 1ps);
  endtask

  // Pins never move on a clock edge
  task automatic check_off_edge(input string pin);
    if ($realtime == core_edge_at || $realtime == fabric_edge_at) begin
      $fatal(1, "%s moved on a clock edge at %0.3f ns", pin, $realtime);
    end
  endtask

  task automatic wait_core_seen_released();
    int edges;
    edges = 0;
    do begin
      @(posedge fabric_clk);
      #(AFTER_EDGE);
      edges++;
    end while (u_dut.u_slave.core_reset !== 1'b0 && edges < RELEASE_LIMIT);
    if (u_dut.u_slave.core_reset !== 1'b0) begin
      $error("u_slave still sees the core in reset %0d fabric edges after the pin rose", edges);
      errors++;
    end
  endtask

  task automatic wait_fabric_released();
    int edges;
    edges = 0;
    do begin
      @(posedge fabric_clk);
      #(AFTER_EDGE);
      edges++;
    end while (fabric_reset !== 1'b0 && edges < RELEASE_LIMIT);
    if (fabric_reset !== 1'b0) begin
      $error("fabric domain still in reset %0d fabric edges after the pin rose", edges);
      errors++;
    end
  endtask

  task automatic wait_fabric_seen_released();
    int edges;
    edges = 0;
    do begin
      @(posedge core_clk);
      #(AFTER_EDGE);
      edges++;
    end while (u_dut.u_bank.fabric_reset !== 1'b0 && edges < RELEASE_LIMIT);
    if (u_dut.u_bank.fabric_reset !== 1'b0) begin
      $error("u_bank still sees the fabric in reset %0d core edges after the pin rose", edges);
      errors++;
    end
  endtask

  // Fabric reset that frees a slave left waiting
  task automatic fabric_reset_pulse();
    @(posedge fabric_clk);
    #(QUIET);
    check_off_edge("fabric_rst_n");
    fabric_rst_n = 1'b0;
    bus_idle();
    repeat (HOLD_CYCLES) @(posedge fabric_clk);
    #(QUIET);
    check_off_edge("fabric_rst_n");
    fabric_rst_n = 1'b1;
    wait_fabric_released();
    wait_fabric_seen_released();
  endtask

  // ==========================================================================
  // Split edges
  // ==========================================================================

  // Find the first edge at which the receiving side samples its far reset
  // high, then set one flop as if it had missed that edge while the others
  // took the reset. The force is released at once, so the flop keeps the
  // value only until the design next assigns it.
  task automatic split_core_edge();
    logic seen;
    int   edges;
    edges = 0;
    do begin
      @(posedge fabric_clk);
      seen = u_dut.u_slave.core_reset;
      edges++;
    end while (seen !== 1'b1 && edges < ASSERT_LIMIT);
    if (seen !== 1'b1) begin
      $error("u_slave did not see the core reset within %0d fabric edges", ASSERT_LIMIT);
      errors++;
      return;
    end
    #(AFTER_EDGE);
    force u_dut.u_slave.request = 1'b1;
    release u_dut.u_slave.request;
  endtask

  task automatic split_fabric_edge();
    logic seen;
    int   edges;
    edges = 0;
    do begin
      @(posedge core_clk);
      seen = u_dut.u_bank.fabric_reset;
      edges++;
    end while (seen !== 1'b1 && edges < ASSERT_LIMIT);
    if (seen !== 1'b1) begin
      $error("u_bank did not see the fabric reset within %0d core edges", ASSERT_LIMIT);
      errors++;
      return;
    end
    #(AFTER_EDGE);
    force u_dut.u_bank.acknowledge = 1'b1;
    release u_dut.u_bank.acknowledge;
  endtask

  // --------------------------------------------------------------------------
  // Core reset under a held read
  // --------------------------------------------------------------------------

  int core_splits;

  task automatic core_round(input int offset_ps);
    result_t held;
    result_t written;
    result_t identity;
    result_t tokens;
    int      waited;

    transfer(1'b1, ADDRESS_TOKENS, 32'h00AB_CD42, written);
    expect_okay("TOKENS write before the core reset", written, 32'd0);

    // Core clock held low once the last acknowledge has fallen, so the next
    // request is raised but not acknowledged before the reset
    while (u_dut.u_slave.acknowledge !== 1'b0) begin
      @(posedge fabric_clk);
    end
    @(negedge core_clk);
    core_run = 1'b0;

    fork
      transfer(1'b0, ADDRESS_TOKENS, 32'd0, held);
      begin
        waited = 0;
        while (u_dut.u_slave.request !== 1'b1 && waited < 10) begin
          @(posedge fabric_clk);
          waited++;
        end
        if (u_dut.u_slave.request !== 1'b1) begin
          $error("held read raised no request");
          errors++;
        end
        before_fabric_edge(offset_ps);
        check_off_edge("core_rst_n");
        core_rst_n = 1'b0;

        // The core is in reset now and cannot acknowledge, so its clock runs
        // again for the whole hold
        core_run = 1'b1;
        fork
          split_core_edge();
          repeat (HOLD_CYCLES + 1) @(posedge fabric_clk);
        join
        #(QUIET);
        check_off_edge("core_rst_n");
        core_rst_n = 1'b1;
      end
    join

    if (!held.done || !held.error) begin
      $error("read held over the core reset (split %0d ps before the edge) did not end with ERROR", offset_ps);
      errors++;
    end
    core_splits++;

    wait_core_seen_released();
    transfer(1'b0, ADDRESS_ID, 32'd0, identity);
    expect_okay($sformatf("ID read after a core reset split %0d ps before the edge", offset_ps),
                identity, ID_VALUE);
    if (!identity.done) begin
      fabric_reset_pulse();
      return;
    end
    transfer(1'b0, ADDRESS_TOKENS, 32'd0, tokens);
    expect_okay("TOKENS read after the core reset", tokens, TOKENS_RESET);
  endtask

  // --------------------------------------------------------------------------
  // Fabric reset under a held write
  // --------------------------------------------------------------------------

  int fabric_splits;

  task automatic fabric_round(input int offset_ps);
    logic [11:0] address;
    logic [31:0] old_value;
    logic [31:0] new_value;
    result_t     earlier;
    result_t     identity;
    result_t     after;
    int          waited;

    address   = 12'(12'h020 + 4 * $urandom_range(0, 7));
    new_value = $urandom();
    transfer(1'b0, address, 32'd0, earlier);
    if (!earlier.done || earlier.error) begin
      $error("path enable read at %h before the fabric reset failed", address);
      errors++;
    end
    old_value = earlier.data;

    fork : held_write
      begin
        result_t abandoned;
        transfer(1'b1, address, new_value, abandoned);
      end
    join_none

    // The core takes the write, and the pin falls just before the edge that
    // raises its acknowledge
    waited = 0;
    do begin
      @(posedge core_clk);
      #(AFTER_EDGE);
      waited++;
    end while (u_dut.u_bank.access_valid !== 1'b1 && waited < 20);
    if (u_dut.u_bank.access_valid !== 1'b1) begin
      $error("held write never reached the core");
      errors++;
    end

    #(CORE_PERIOD - AFTER_EDGE - offset_ps * 1ps);
    check_off_edge("fabric_rst_n");
    fabric_rst_n = 1'b0;

    // Master shares the reset
    disable held_write;
    bus_idle();

    fork
      split_fabric_edge();
      repeat (HOLD_CYCLES + 1) @(posedge fabric_clk);
    join
    fabric_splits++;
    #(QUIET);
    check_off_edge("fabric_rst_n");
    fabric_rst_n = 1'b1;
    wait_fabric_released();

    transfer(1'b0, ADDRESS_ID, 32'd0, identity);
    expect_okay($sformatf("ID read after a fabric reset split %0d ps before the edge", offset_ps),
                identity, ID_VALUE);
    if (!identity.done) begin
      fabric_reset_pulse();
      return;
    end

    // Abandoned write in full or not at all
    transfer(1'b0, address, 32'd0, after);
    if (!after.done || after.error || (after.data !== old_value && after.data !== new_value)) begin
      $error("path enable word at %h reads %h after the fabric reset, expected %h or %h",
             address, after.data, old_value, new_value);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int offsets [ROUNDS] = '{10, 20, 35, 50, 60};
  result_t identity;

  initial begin
    #(20us);
    $error("testbench watchdog at %0.3f ns", $realtime);
    $finish;
  end

  initial begin
    errors        = 0;
    core_splits   = 0;
    fabric_splits = 0;
    core_run      = 1'b1;
    core_rst_n    = 1'b0;
    fabric_rst_n  = 1'b0;
    bus_idle();

    // Power-up
    repeat (6) @(posedge fabric_clk);
    #(QUIET);
    core_rst_n = 1'b1;
    repeat (3) @(posedge fabric_clk);
    #(QUIET);
    fabric_rst_n = 1'b1;
    wait_core_seen_released();
    wait_fabric_seen_released();
    repeat (4) @(posedge fabric_clk);
    transfer(1'b0, ADDRESS_ID, 32'd0, identity);
    expect_okay("ID read after power-up", identity, ID_VALUE);

    // Split edges, both directions
    foreach (offsets[index]) begin
      core_round(offsets[index]);
    end
    foreach (offsets[index]) begin
      fabric_round(offsets[index]);
    end

    // Far views moved in every round
    if (slave_changes < 2 * ROUNDS) begin
      $error("core_reset of u_slave changed %0d times, expected at least %0d", slave_changes, 2 * ROUNDS);
      errors++;
    end
    if (bank_changes < 2 * ROUNDS) begin
      $error("fabric_reset of u_bank changed %0d times, expected at least %0d", bank_changes, 2 * ROUNDS);
      errors++;
    end

    if (errors == 0) begin
      $display("tb_sar_reset_crossing: %0d core and %0d fabric split edges, %0d and %0d far-view changes, fabric phase %0d ps",
               core_splits, fabric_splits, slave_changes, bank_changes, fabric_phase);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
