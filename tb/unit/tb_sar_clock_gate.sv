// ============================================================================
// tb_sar_clock_gate.sv
// Unit testbench for the clock gate and its cell
// ============================================================================

module tb_sar_clock_gate;

  localparam int HALF_PERIOD = 50;
  localparam int STEPS       = 3000;

  int errors;

  logic clk;
  logic enable;
  logic reset;
  logic test_enable;
  logic gated_clk;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  sar_clock_gate u_dut (
    .clk         (clk),
    .enable      (enable),
    .reset       (reset),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // ==========================================================================
  // Register behind the gate
  // ==========================================================================

  logic [7:0] gated_count;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      gated_count <= '0;
    end else begin
      gated_count <= gated_count + 8'd1;
    end
  end

  // ==========================================================================
  // Edge checks
  // ==========================================================================

  int  expected_edges;
  int  gated_edges;
  time last_clk_edge;

  // The gate opens for an edge when any enable was high at the end of the
  // low phase, and the gated clock only moves with the clock.
  logic expected_open;

  initial begin
    expected_edges = 0;
    forever begin
      @(posedge clk);
      last_clk_edge = $time;
      expected_open = enable | reset | test_enable;
      if (expected_open) begin
        expected_edges++;
      end
      #1;
      if (gated_clk !== expected_open) begin
        $error("gated clock %b after a rising edge, expected %b", gated_clk, expected_open);
        errors++;
      end
      @(negedge clk);
      last_clk_edge = $time;
      #1;
      if (gated_clk !== 1'b0) begin
        $error("gated clock high while the clock is low");
        errors++;
      end
    end
  end

  initial begin
    gated_edges = 0;
    forever begin
      @(gated_clk);
      if ($time != last_clk_edge) begin
        $error("gated clock moved at %0t without a clock edge", $time);
        errors++;
      end
      if (gated_clk === 1'b1) begin
        gated_edges++;
      end
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Changes land anywhere in either phase but never on an edge
  task automatic random_step();
    int wait_ticks;
    wait_ticks = $urandom_range(1, 3 * HALF_PERIOD / 2);
    if ((($time + time'(wait_ticks)) % time'(HALF_PERIOD)) == 0) begin
      wait_ticks++;
    end
    repeat (wait_ticks) #1;
    case ($urandom_range(0, 5))
      0, 1, 2: enable      = ~enable;
      3:       reset       = ~reset;
      4:       test_enable = ~test_enable;
      default: begin
      end
    endcase
  endtask

  initial begin
    errors      = 0;
    enable      = 1'b0;
    reset       = 1'b1;
    test_enable = 1'b0;

    // Reset reaches the register with the enable low
    repeat (3) @(posedge clk);
    #1;
    if (gated_count !== 8'd0) begin
      $error("register behind the gate not reset with the enable low");
      errors++;
    end

    @(negedge clk);
    reset = 1'b0;
    repeat (5) @(posedge clk);
    #1;
    if (gated_count !== 8'd0) begin
      $error("register behind the closed gate was clocked");
      errors++;
    end

    @(negedge clk);
    enable = 1'b1;
    repeat (5) @(posedge clk);
    #1;
    if (gated_count !== 8'd5) begin
      $error("register behind the open gate counted %0d, expected 5", gated_count);
      errors++;
    end

    @(negedge clk);
    #1;
    for (int step = 0; step < STEPS; step++) begin
      random_step();
    end

    @(negedge clk);
    #1;
    if (gated_edges != expected_edges) begin
      $error("%0d gated edges, expected %0d", gated_edges, expected_edges);
      errors++;
    end

    if (errors == 0) begin
      $display("tb_sar_clock_gate: %0d gated edges checked", gated_edges);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
