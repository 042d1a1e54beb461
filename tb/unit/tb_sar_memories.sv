// ============================================================================
// tb_sar_memories.sv
// Unit testbench for the SRAM wrappers and macro models
// ============================================================================

module tb_sar_memories;

  localparam int HALF_PERIOD = 50;
  localparam int CYCLES      = 4000;

  logic clk;

  initial begin
    clk = 1'b0;
    forever #(HALF_PERIOD) clk = ~clk;
  end

  // Four-state detection, so unknown checks run only where X exists
  logic x_probe;
  logic four_state;

  initial begin
    x_probe    = 1'bx;
    #1;
    four_state = $isunknown(x_probe);
  end

  int errors = 0;

  // ==========================================================================
  // Single-port wrappers
  // ==========================================================================

  logic         wide_enable;
  logic         wide_write;
  logic [7:0]   wide_address;
  logic [127:0] wide_write_data;
  logic [127:0] wide_read_data;
  logic [127:0] wide_model [256];

  logic         narrow_enable;
  logic         narrow_write;
  logic [7:0]   narrow_address;
  logic [63:0]  narrow_write_data;
  logic [63:0]  narrow_read_data;
  logic [63:0]  narrow_model [256];

  sar_sram_sp #(.DEPTH(256), .WIDTH(128)) u_wide (
    .clk        (clk),
    .enable     (wide_enable),
    .write      (wide_write),
    .address    (wide_address),
    .write_data (wide_write_data),
    .read_data  (wide_read_data)
  );

  sar_sram_sp #(.DEPTH(256), .WIDTH(64)) u_narrow (
    .clk        (clk),
    .enable     (narrow_enable),
    .write      (narrow_write),
    .address    (narrow_address),
    .write_data (narrow_write_data),
    .read_data  (narrow_read_data)
  );

  // ==========================================================================
  // Two-port wrappers
  // ==========================================================================

  logic        deep_read_enable;
  logic [6:0]  deep_read_address;
  logic [63:0] deep_read_data;
  logic        deep_write_enable;
  logic [6:0]  deep_write_address;
  logic [63:0] deep_write_data;
  logic [63:0] deep_write_mask;
  logic [63:0] deep_model [128];

  logic        shallow_read_enable;
  logic [5:0]  shallow_read_address;
  logic [63:0] shallow_read_data;
  logic        shallow_write_enable;
  logic [5:0]  shallow_write_address;
  logic [63:0] shallow_write_data;
  logic [63:0] shallow_write_mask;
  logic [63:0] shallow_model [64];

  sar_sram_2p #(.DEPTH(128), .WIDTH(64)) u_deep (
    .clk           (clk),
    .read_enable   (deep_read_enable),
    .read_address  (deep_read_address),
    .read_data     (deep_read_data),
    .write_enable  (deep_write_enable),
    .write_address (deep_write_address),
    .write_data    (deep_write_data),
    .write_mask    (deep_write_mask)
  );

  sar_sram_2p #(.DEPTH(64), .WIDTH(64)) u_shallow (
    .clk           (clk),
    .read_enable   (shallow_read_enable),
    .read_address  (shallow_read_address),
    .read_data     (shallow_read_data),
    .write_enable  (shallow_write_enable),
    .write_address (shallow_write_address),
    .write_data    (shallow_write_data),
    .write_mask    (shallow_write_mask)
  );

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic logic [127:0] random_wide();
    return {$urandom(), $urandom(), $urandom(), $urandom()};
  endfunction

  function automatic logic [63:0] random_narrow();
    return {$urandom(), $urandom()};
  endfunction

  // Mostly sparse masks, with some full and empty ones
  function automatic logic [63:0] random_mask();
    int choice;
    choice = $urandom_range(0, 7);
    if (choice == 0) begin
      return '0;
    end else if (choice == 1) begin
      return '1;
    end
    return random_narrow() & random_narrow();
  endfunction

  task automatic check_wide(input logic expect_read, input logic [127:0] expected, input string label);
    if (expect_read) begin
      if (wide_read_data !== expected) begin
        $error("%s: read %h, expected %h", label, wide_read_data, expected);
        errors++;
      end
    end else if (four_state && !$isunknown(wide_read_data)) begin
      $error("%s: read data known after an edge without a read", label);
      errors++;
    end
  endtask

  task automatic check_narrow(input logic [63:0] actual, input logic expect_read, input logic [63:0] expected, input string label);
    if (expect_read) begin
      if (actual !== expected) begin
        $error("%s: read %h, expected %h", label, actual, expected);
        errors++;
      end
    end else if (four_state && !$isunknown(actual)) begin
      $error("%s: read data known after an edge without a read", label);
      errors++;
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic         wide_expect;
  logic [127:0] wide_expected;
  logic         narrow_expect;
  logic [63:0]  narrow_expected;
  logic         deep_expect;
  logic [63:0]  deep_expected;
  logic         shallow_expect;
  logic [63:0]  shallow_expected;
  int           same_row_reads;

  initial begin
    wide_enable          = 1'b0;
    wide_write           = 1'b0;
    narrow_enable        = 1'b0;
    narrow_write         = 1'b0;
    deep_read_enable     = 1'b0;
    deep_write_enable    = 1'b0;
    shallow_read_enable  = 1'b0;
    shallow_write_enable = 1'b0;
    same_row_reads       = 0;

    // Fill every row
    for (int row = 0; row < 256; row++) begin
      @(negedge clk);
      wide_enable          = 1'b1;
      wide_write           = 1'b1;
      wide_address         = 8'(row);
      wide_write_data      = random_wide();
      wide_model[row]      = wide_write_data;
      narrow_enable        = 1'b1;
      narrow_write         = 1'b1;
      narrow_address       = 8'(row);
      narrow_write_data    = random_narrow();
      narrow_model[row]    = narrow_write_data;
      deep_write_enable    = (row < 128);
      deep_write_address   = 7'(row);
      deep_write_data      = random_narrow();
      deep_write_mask      = '1;
      shallow_write_enable = (row < 64);
      shallow_write_address = 6'(row);
      shallow_write_data   = random_narrow();
      shallow_write_mask   = '1;
      if (row < 128) begin
        deep_model[row] = deep_write_data;
      end
      if (row < 64) begin
        shallow_model[row] = shallow_write_data;
      end
    end

    @(negedge clk);
    wide_enable          = 1'b0;
    narrow_enable        = 1'b0;
    deep_write_enable    = 1'b0;
    shallow_write_enable = 1'b0;
    wide_expect          = 1'b0;
    narrow_expect        = 1'b0;
    deep_expect          = 1'b0;
    shallow_expect       = 1'b0;

    // Random traffic, checked one edge later
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      check_wide(wide_expect, wide_expected, "256x128");
      check_narrow(narrow_read_data, narrow_expect, narrow_expected, "256x64");
      check_narrow(deep_read_data, deep_expect, deep_expected, "128x64");
      check_narrow(shallow_read_data, shallow_expect, shallow_expected, "64x64");

      wide_enable     = ($urandom_range(0, 3) != 0);
      wide_write      = 1'($urandom_range(0, 1));
      wide_address    = 8'($urandom_range(0, 255));
      wide_write_data = random_wide();
      wide_expect     = wide_enable & ~wide_write;
      wide_expected   = wide_model[wide_address];
      if (wide_enable && wide_write) begin
        wide_model[wide_address] = wide_write_data;
      end

      narrow_enable     = ($urandom_range(0, 3) != 0);
      narrow_write      = 1'($urandom_range(0, 1));
      narrow_address    = 8'($urandom_range(0, 255));
      narrow_write_data = random_narrow();
      narrow_expect     = narrow_enable & ~narrow_write;
      narrow_expected   = narrow_model[narrow_address];
      if (narrow_enable && narrow_write) begin
        narrow_model[narrow_address] = narrow_write_data;
      end

      // Same row on both ports often enough to test old-data reads
      deep_read_enable   = ($urandom_range(0, 3) != 0);
      deep_read_address  = 7'($urandom_range(0, 127));
      deep_write_enable  = ($urandom_range(0, 1) != 0);
      deep_write_address = ($urandom_range(0, 3) == 0) ? deep_read_address : 7'($urandom_range(0, 127));
      deep_write_data    = random_narrow();
      deep_write_mask    = random_mask();
      deep_expect        = deep_read_enable;
      deep_expected      = deep_model[deep_read_address];
      if (deep_read_enable && deep_write_enable && deep_write_address == deep_read_address && deep_write_mask != 0) begin
        same_row_reads++;
      end
      if (deep_write_enable) begin
        deep_model[deep_write_address] = (deep_model[deep_write_address] & ~deep_write_mask) | (deep_write_data & deep_write_mask);
      end

      shallow_read_enable   = ($urandom_range(0, 3) != 0);
      shallow_read_address  = 6'($urandom_range(0, 63));
      shallow_write_enable  = ($urandom_range(0, 1) != 0);
      shallow_write_address = ($urandom_range(0, 3) == 0) ? shallow_read_address : 6'($urandom_range(0, 63));
      shallow_write_data    = random_narrow();
      shallow_write_mask    = random_mask();
      shallow_expect        = shallow_read_enable;
      shallow_expected      = shallow_model[shallow_read_address];
      if (shallow_write_enable) begin
        shallow_model[shallow_write_address] = (shallow_model[shallow_write_address] & ~shallow_write_mask) | (shallow_write_data & shallow_write_mask);
      end
    end

    @(negedge clk);
    check_wide(wide_expect, wide_expected, "256x128");
    check_narrow(narrow_read_data, narrow_expect, narrow_expected, "256x64");
    check_narrow(deep_read_data, deep_expect, deep_expected, "128x64");
    check_narrow(shallow_read_data, shallow_expect, shallow_expected, "64x64");

    if (same_row_reads < 50) begin
      $error("only %0d same-row read and write edges", same_row_reads);
      errors++;
    end

    if (errors == 0) begin
      $display("tb_sar_memories: %0d cycles, %0d same-row edges, four-state %0d", CYCLES, same_row_reads, four_state);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
