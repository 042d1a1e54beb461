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

  // Edges of the given clock until the output falls, counted from now
  task automatic count_core_release(input logic use_far, output int edges);
    edges = 0;
    while (edges < 10) begin
      @(posedge core_clk);
      edges++;
      #1;
      if (!(use_far ? fabric_reset_at_core : core_reset)) begin
        break;
      end
    end
  endtask

  task automatic count_fabric_release(input logic use_far, output int edges);
    edges = 0;
    while (edges < 10) begin
      @(posedge fabric_clk);
      edges++;
      #1;
      if (!(use_far ? core_reset_at_fabric : fabric_reset)) begin
        break;
      end
    end
  endtask

  task automatic check_edges(input int edges, input string label);
    if (edges != 2) begin
      $error("%s: released after %0d edges, expected 2", label, edges);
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

  int core_edges;
  int fabric_edges;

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
      count_core_release(1'b0, core_edges);
      count_fabric_release(1'b1, fabric_edges);
    join
    check_edges(core_edges, "core reset");
    check_edges(fabric_edges, "core reset at fabric");
    expect_resets(0, 1, 0, 1, "core released");

    // Fabric release, seen in both domains
    quiet_point();
    fabric_rst_n = 1'b1;
    fork
      count_fabric_release(1'b0, fabric_edges);
      count_core_release(1'b1, core_edges);
    join
    check_edges(fabric_edges, "fabric reset");
    check_edges(core_edges, "fabric reset at core");
    expect_resets(0, 0, 0, 0, "both released");

    // Assertion needs no clock
    quiet_point();
    core_run   = 1'b0;
    fabric_run = 1'b0;
    #(4 * FABRIC_HALF);
    core_rst_n = 1'b0;
    #1;
    expect_resets(1, 0, 1, 0, "core assert without clocks");
    fabric_rst_n = 1'b0;
    #1;
    expect_resets(1, 1, 1, 1, "fabric assert without clocks");
    core_rst_n   = 1'b1;
    fabric_rst_n = 1'b1;
    #(4 * FABRIC_HALF);
    expect_resets(1, 1, 1, 1, "held without clocks");

    // Scan bypass follows the pins without clocks
    scan_mode = 1'b1;
    #1;
    expect_resets(0, 0, 0, 0, "scan bypass released");
    core_rst_n = 1'b0;
    #1;
    expect_resets(1, 0, 1, 0, "scan bypass core");
    fabric_rst_n = 1'b0;
    core_rst_n   = 1'b1;
    #1;
    expect_resets(0, 1, 0, 1, "scan bypass fabric");
    fabric_rst_n = 1'b1;
    #1;
    expect_resets(0, 0, 0, 0, "scan bypass both released");
    scan_mode = 1'b0;
    #1;
    expect_resets(1, 1, 1, 1, "scan bypass left");

    // Restart and release both
    core_run   = 1'b1;
    fabric_run = 1'b1;
    repeat (4) @(posedge fabric_clk);
    #1;
    expect_resets(0, 0, 0, 0, "restart");

    // A pulse far shorter than a cycle still gives two edges of reset
    quiet_point();
    core_rst_n = 1'b0;
    #3;
    expect_resets(1, 0, 1, 0, "short core pulse");
    core_rst_n = 1'b1;
    fork
      count_core_release(1'b0, core_edges);
      count_fabric_release(1'b1, fabric_edges);
    join
    check_edges(core_edges, "short core pulse");
    check_edges(fabric_edges, "short core pulse at fabric");

    quiet_point();
    fabric_rst_n = 1'b0;
    #3;
    expect_resets(0, 1, 0, 1, "short fabric pulse");
    fabric_rst_n = 1'b1;
    fork
      count_fabric_release(1'b0, fabric_edges);
      count_core_release(1'b1, core_edges);
    join
    check_edges(fabric_edges, "short fabric pulse");
    check_edges(core_edges, "short fabric pulse at core");

    // Scan bypass with running clocks
    quiet_point();
    scan_mode  = 1'b1;
    core_rst_n = 1'b0;
    #1;
    expect_resets(1, 0, 1, 0, "scan bypass running");
    core_rst_n = 1'b1;
    #1;
    expect_resets(0, 0, 0, 0, "scan bypass running released");
    scan_mode = 1'b0;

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
