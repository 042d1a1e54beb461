// ============================================================================
// tb_sar_clock_reset.sv
// Unit testbench for the reset synchronizers and sar_sync
// ============================================================================

module tb_sar_clock_reset;

  localparam int CORE_HALF    = 50;
  localparam int FABRIC_HALF  = 125;
  localparam int FABRIC_PHASE = 37;

  int errors;

  // ==========================================================================
  // Clocks that can be stopped low
  // ==========================================================================

  logic core_clk;
  logic fabric_clk;
  logic core_run;
  logic fabric_run;

  initial begin
    core_clk = 1'b0;
    forever begin
      #(CORE_HALF);
      core_clk = core_run ? ~core_clk : 1'b0;
    end
  end

  initial begin
    fabric_clk = 1'b0;
    #(FABRIC_PHASE);
    forever begin
      #(FABRIC_HALF);
      fabric_clk = fabric_run ? ~fabric_clk : 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic core_rst_n;
  logic fabric_rst_n;
  logic scan_mode;
  logic core_reset;
  logic fabric_reset;
  logic core_reset_at_fabric;
  logic fabric_reset_at_core;

  sar_clock_reset u_dut (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_rst_n),
    .scan_mode            (scan_mode),
    .core_reset           (core_reset),
    .fabric_reset         (fabric_reset),
    .core_reset_at_fabric (core_reset_at_fabric),
    .fabric_reset_at_core (fabric_reset_at_core)
  );

  logic [2:0] level_in;
  logic [2:0] level_out;

  sar_sync #(.WIDTH(3)) u_sync (
    .clk      (core_clk),
    .async_in (level_in),
    .sync_out (level_out)
  );

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic expect_resets(input logic core, input logic fabric, input logic core_far, input logic fabric_far, input string label);
    if (core_reset !== core || fabric_reset !== fabric || core_reset_at_fabric !== core_far || fabric_reset_at_core !== fabric_far) begin
      $error("%s: resets %b%b%b%b, expected %b%b%b%b", label,
             core_reset, fabric_reset, core_reset_at_fabric, fabric_reset_at_core,
             core, fabric, core_far, fabric_far);
      errors++;
    end
  endtask

  // Edges of the given clock, counted from now, until the output reaches level
  task automatic count_core_edges(input logic use_far, input logic level, output int edges);
    edges = 0;
    while (edges < 10) begin
      @(posedge core_clk);
      edges++;
      #1;
      if ((use_far ? fabric_reset_at_core : core_reset) === level) begin
        break;
      end
    end
  endtask

  task automatic count_fabric_edges(input logic use_far, input logic level, output int edges);
    edges = 0;
    while (edges < 10) begin
      @(posedge fabric_clk);
      edges++;
      #1;
      if ((use_far ? core_reset_at_fabric : fabric_reset) === level) begin
        break;
      end
    end
  endtask

  task automatic check_edges(input int edges, input int expected, input string label);
    if (edges != expected) begin
      $error("%s: changed after %0d edges, expected %0d", label, edges, expected);
      errors++;
    end
  endtask

  // Move to a core falling edge plus one tick, which no fabric edge shares
  task automatic quiet_point();
    @(negedge core_clk);
    #1;
  endtask

  // ==========================================================================
  // Synchronizer latency
  // ==========================================================================

  // The output after an edge is the input sampled one edge earlier
  logic [2:0] level_previous;
  int         level_checks;

  initial begin
    level_checks = 0;
    forever begin
      @(posedge core_clk);
      #1;
      if (level_checks >= 2 && level_out !== level_previous) begin
        $error("sar_sync: output %b, expected %b", level_out, level_previous);
        errors++;
      end
      level_previous = level_in;
      level_checks++;
    end
  end

  always @(negedge core_clk) begin
    level_in <= 3'($urandom_range(0, 7));
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Edge counts in the clock of each view. A far view is a reset
  // synchronizer followed by a two-flop synchronizer, so it rises on the
  // second far edge after the pin falls and falls on the fourth after it
  // rises. In scan mode the reset synchronizer follows its pin, and the view
  // lags the pin by the two flops alone.
  localparam int OWN_RELEASE = 2;
  localparam int FAR_ASSERT  = 2;
  localparam int FAR_RELEASE = 4;
  localparam int SCAN_FAR    = 2;

  int core_edges;
  int fabric_edges;
  int at_core_rise;
  int at_core_hold;
  int at_fabric_rise;
  int at_fabric_hold;

  initial begin
    errors       = 0;
    core_run     = 1'b1;
    fabric_run   = 1'b1;
    scan_mode    = 1'b0;
    core_rst_n   = 1'b0;
    fabric_rst_n = 1'b0;
    level_in     = 3'd0;

    // Power-up
    repeat (4) @(posedge fabric_clk);
    #1;
    expect_resets(1, 1, 1, 1, "power-up");

    // Core release, seen in both domains
    quiet_point();
    core_rst_n = 1'b1;
    fork
      count_core_edges(1'b0, 1'b0, core_edges);
      count_fabric_edges(1'b1, 1'b0, fabric_edges);
    join
    check_edges(core_edges, OWN_RELEASE, "core reset released");
    check_edges(fabric_edges, FAR_RELEASE, "core reset released at fabric");
    expect_resets(0, 1, 0, 1, "core released");

    // Fabric release, seen in both domains
    quiet_point();
    fabric_rst_n = 1'b1;
    fork
      count_fabric_edges(1'b0, 1'b0, fabric_edges);
      count_core_edges(1'b1, 1'b0, core_edges);
    join
    check_edges(fabric_edges, OWN_RELEASE, "fabric reset released");
    check_edges(core_edges, FAR_RELEASE, "fabric reset released at core");
    expect_resets(0, 0, 0, 0, "both released");

    // Assertion with running clocks
    quiet_point();
    core_rst_n = 1'b0;
    #1;
    expect_resets(1, 0, 0, 0, "core asserted");
    count_fabric_edges(1'b1, 1'b1, fabric_edges);
    check_edges(fabric_edges, FAR_ASSERT, "core reset asserted at fabric");
    quiet_point();
    fabric_rst_n = 1'b0;
    #1;
    expect_resets(1, 1, 1, 0, "fabric asserted");
    count_core_edges(1'b1, 1'b1, core_edges);
    check_edges(core_edges, FAR_ASSERT, "fabric reset asserted at core");

    quiet_point();
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    fork
      count_core_edges(1'b0, 1'b0, core_edges);
      count_fabric_edges(1'b0, 1'b0, fabric_edges);
      count_core_edges(1'b1, 1'b0, at_core_hold);
      count_fabric_edges(1'b1, 1'b0, at_fabric_hold);
    join
    check_edges(core_edges, OWN_RELEASE, "core reset released after both");
    check_edges(fabric_edges, OWN_RELEASE, "fabric reset released after both");
    check_edges(at_core_hold, FAR_RELEASE, "fabric reset released at core after both");
    check_edges(at_fabric_hold, FAR_RELEASE, "core reset released at fabric after both");
    expect_resets(0, 0, 0, 0, "released after both");

    // Assertion needs no clock, except in the far views
    quiet_point();
    core_run   = 1'b0;
    fabric_run = 1'b0;
    #(4 * FABRIC_HALF);
    core_rst_n = 1'b0;
    #1;
    expect_resets(1, 0, 0, 0, "core assert without clocks");
    fabric_rst_n = 1'b0;
    #1;
    expect_resets(1, 1, 0, 0, "fabric assert without clocks");
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    #(4 * FABRIC_HALF);
    expect_resets(1, 1, 0, 0, "held without clocks");

    // Scan bypass follows the pins without clocks, the far views hold
    scan_mode = 1'b1;
    #1;
    expect_resets(0, 0, 0, 0, "scan bypass released");
    core_rst_n = 1'b0;
    #1;
    expect_resets(1, 0, 0, 0, "scan bypass core");
    fabric_rst_n = 1'b0;
    core_rst_n   = 1'b1;
    #1;
    expect_resets(0, 1, 0, 0, "scan bypass fabric");
    fabric_rst_n = 1'b1;
    #1;
    expect_resets(0, 0, 0, 0, "scan bypass both released");
    scan_mode = 1'b0;
    #1;
    expect_resets(1, 1, 0, 0, "scan bypass left");

    // Restart and release both. Both pins fell and rose while the clocks
    // were stopped, so every edge count starts at the first edge.
    core_run   = 1'b1;
    fabric_run = 1'b1;
    fork
      count_core_edges(1'b0, 1'b0, core_edges);
      count_fabric_edges(1'b0, 1'b0, fabric_edges);
      begin
        count_core_edges(1'b1, 1'b1, at_core_rise);
        count_core_edges(1'b1, 1'b0, at_core_hold);
      end
      begin
        count_fabric_edges(1'b1, 1'b1, at_fabric_rise);
        count_fabric_edges(1'b1, 1'b0, at_fabric_hold);
      end
    join
    check_edges(core_edges, OWN_RELEASE, "restart core");
    check_edges(fabric_edges, OWN_RELEASE, "restart fabric");
    check_edges(at_core_rise, FAR_ASSERT, "restart fabric reset asserted at core");
    check_edges(at_core_rise + at_core_hold, FAR_RELEASE, "restart fabric reset released at core");
    check_edges(at_fabric_rise, FAR_ASSERT, "restart core reset asserted at fabric");
    check_edges(at_fabric_rise + at_fabric_hold, FAR_RELEASE, "restart core reset released at fabric");
    expect_resets(0, 0, 0, 0, "restart");

    // A pulse far shorter than a cycle still gives two edges of reset, and
    // two edges in the far view
    quiet_point();
    core_rst_n = 1'b0;
    #3;
    expect_resets(1, 0, 0, 0, "short core pulse");
    core_rst_n = 1'b1;
    fork
      count_core_edges(1'b0, 1'b0, core_edges);
      begin
        count_fabric_edges(1'b1, 1'b1, at_fabric_rise);
        count_fabric_edges(1'b1, 1'b0, at_fabric_hold);
      end
    join
    check_edges(core_edges, OWN_RELEASE, "short core pulse");
    check_edges(at_fabric_rise, FAR_ASSERT, "short core pulse asserted at fabric");
    check_edges(at_fabric_rise + at_fabric_hold, FAR_RELEASE, "short core pulse released at fabric");

    quiet_point();
    fabric_rst_n = 1'b0;
    #3;
    expect_resets(0, 1, 0, 0, "short fabric pulse");
    fabric_rst_n = 1'b1;
    fork
      count_fabric_edges(1'b0, 1'b0, fabric_edges);
      begin
        count_core_edges(1'b1, 1'b1, at_core_rise);
        count_core_edges(1'b1, 1'b0, at_core_hold);
      end
    join
    check_edges(fabric_edges, OWN_RELEASE, "short fabric pulse");
    check_edges(at_core_rise, FAR_ASSERT, "short fabric pulse asserted at core");
    check_edges(at_core_rise + at_core_hold, FAR_RELEASE, "short fabric pulse released at core");

    // Scan bypass with running clocks
    quiet_point();
    scan_mode  = 1'b1;
    core_rst_n = 1'b0;
    #1;
    expect_resets(1, 0, 0, 0, "scan bypass running");
    count_fabric_edges(1'b1, 1'b1, fabric_edges);
    check_edges(fabric_edges, SCAN_FAR, "scan bypass running asserted at fabric");
    quiet_point();
    core_rst_n = 1'b1;
    #1;
    expect_resets(0, 0, 1, 0, "scan bypass running released");
    count_fabric_edges(1'b1, 1'b0, fabric_edges);
    check_edges(fabric_edges, SCAN_FAR, "scan bypass running released at fabric");
    scan_mode = 1'b0;
    #1;
    expect_resets(0, 0, 0, 0, "scan bypass running left");

    repeat (200) @(posedge core_clk);

    if (level_checks < 100) begin
      $error("sar_sync checked on %0d edges only", level_checks);
      errors++;
    end

    if (errors == 0) begin
      $display("tb_sar_clock_reset: %0d synchronizer edges checked", level_checks);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
