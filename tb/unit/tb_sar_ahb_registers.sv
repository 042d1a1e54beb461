// ============================================================================
// tb_sar_ahb_registers.sv
// Unit testbench for the AHB register file
// ============================================================================

module tb_sar_ahb_registers;

  import sar_pkg::*;

  localparam int CORE_HALF   = 50;
  localparam int FABRIC_HALF = 125;

  localparam logic [1:0]  HTRANS_IDLE    = 2'b00;
  localparam logic [1:0]  HTRANS_NONSEQ  = 2'b10;
  localparam logic [31:0] ID_VALUE       = 32'h4753_4152;
  localparam int          COUNTERS       = 12;

  // Shortest core reset allowed, in fabric cycles with both clocks running
  localparam int          RESET_CYCLES   = 4;

  // The far view of a core reset rises on the second fabric edge after the
  // pin falls, so the slave first acts on it at the third. An access held at
  // the fall can still take its acknowledge on the first two edges and end
  // OKAY within two cycles. Otherwise its ERROR starts at the third edge and
  // ends in the fourth cycle.
  localparam int          HELD_OKAY_LAST = 2;
  localparam int          HELD_ERROR_END = 4;

  int errors;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk;
  logic fabric_clk;
  int   fabric_phase;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  // Random phase between the two clocks for each seed
  initial begin
    fabric_clk   = 1'b0;
    fabric_phase = $urandom_range(1, 2 * FABRIC_HALF - 1);
    repeat (fabric_phase) #1;
    forever #(FABRIC_HALF) fabric_clk = ~fabric_clk;
  end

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

  sar_events_t events;
  logic        init_done;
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

  // Single slave, so the bus ready is the slave's own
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
    .events               (events),
    .init_done            (init_done),
    .sar_config           (sar_config)
  );

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic [1:0]                model_control;
  logic [23:0]               model_tokens;
  logic [19:0]               model_sweep;
  logic [3:0]                model_probe;
  logic [7:0][31:0]          model_path_enable;
  logic [COUNTERS-1:0][31:0] model_counter;

  function automatic void model_reset();
    model_control     = 2'd0;
    model_tokens      = 24'h000010;
    model_sweep       = 20'h10000;
    model_probe       = 4'h4;
    model_path_enable = '0;
    model_counter     = '0;
  endfunction

  function automatic logic [31:0] model_read(input logic [9:0] word_address);
    logic [4:0] word;
    word = word_address[4:0];
    if (word_address[9:5] != 5'd0) begin
      return 32'd0;
    end
    case (word)
      5'd0:    return ID_VALUE;
      5'd1:    return {30'd0, model_control};
      5'd2:    return {8'd0, model_tokens};
      5'd3:    return {12'd0, model_sweep};
      5'd4:    return {28'd0, model_probe};
      5'd5:    return {31'd0, init_done};
      default: begin
        if (word >= 5'd8 && word < 5'd16) begin
          return model_path_enable[word[2:0]];
        end
        if (word >= 5'd16 && word < 5'd28) begin
          return model_counter[word[3:0]];
        end
        return 32'd0;
      end
    endcase
  endfunction

  function automatic void model_write(input logic [9:0] word_address, input logic [31:0] data);
    logic [4:0] word;
    word = word_address[4:0];
    if (word_address[9:5] != 5'd0) begin
      return;
    end
    case (word)
      5'd1:    model_control = data[1:0];
      5'd2:    model_tokens  = data[23:0];
      5'd3:    model_sweep   = data[19:0];
      5'd4:    model_probe   = data[3:0];
      default: begin
        if (word >= 5'd8 && word < 5'd16) begin
          model_path_enable[word[2:0]] = data;
        end
      end
    endcase
  endfunction

  task automatic check_config(input string label);
    sar_config_t expected;
    expected.path_enable     = model_path_enable;
    expected.probe_intervals = model_probe;
    expected.sweep_interval  = model_sweep;
    expected.refill_interval = model_tokens[23:8];
    expected.token_max       = model_tokens[7:0];
    expected.rx_enable       = model_control[1];
    expected.tx_enable       = model_control[0];
    if (sar_config !== expected) begin
      $error("%s: configuration %h, expected %h", label, sar_config, expected);
      errors++;
    end
  endtask

  // ==========================================================================
  // AHB master
  // ==========================================================================

  typedef struct {
    logic        write;
    logic [11:0] address;
    logic [2:0]  size;
    logic [31:0] data;
    int          idle_before;
  } transfer_t;

  transfer_t transfer_queue [$];
  transfer_t address_transfer;
  transfer_t data_transfer;
  logic      address_busy;
  logic      data_busy;
  logic      previous_ready;
  logic      error_first_seen;
  int        idle_count;
  int        data_cycles;

  // Result policy: 0 strict, 1 ERROR allowed for legal transfers
  logic      error_allowed;
  logic      expect_next_error;
  int        okay_count;
  int        error_count;
  int        shortest_okay;
  int        longest_okay;
  int        last_error_count;

  // Access held when the core reset pin fell, and what a read of it returns
  // if its acknowledge came first
  logic        held_access;
  int          held_cycles;
  logic [31:0] held_read_value;
  int          held_okay;
  int          held_okay_reads;
  int          held_error;

  // Fabric edges since the core reset pin fell under a held access
  always @(posedge fabric_clk) begin
    if (held_access) begin
      held_cycles++;
    end
  end

  function automatic void master_clear();
    transfer_queue.delete();
    address_busy     = 1'b0;
    data_busy        = 1'b0;
    previous_ready   = 1'b1;
    error_first_seen = 1'b0;
    idle_count       = 0;
    data_cycles      = 0;
    held_access      = 1'b0;
  endfunction

  task automatic master_drive();
    hsel   = address_busy;
    htrans = address_busy ? HTRANS_NONSEQ : HTRANS_IDLE;
    if (address_busy) begin
      haddr  = address_transfer.address;
      hwrite = address_transfer.write;
      hsize  = address_transfer.size;
    end else begin
      haddr  = 12'($urandom());
      hwrite = 1'($urandom());
      hsize  = 3'($urandom());
    end
    hwdata = (data_busy && data_transfer.write) ? data_transfer.data : $urandom();
  endtask

  task automatic complete(input transfer_t transfer, input logic error, input logic [31:0] read_data);
    logic legal;
    logic [31:0] expected;
    legal = (transfer.size == 3'd2);

    // Held access, which a core reset either ends with ERROR or leaves to
    // an acknowledge seen first. The configuration is reset either way, so
    // a write is not applied to the model.
    if (held_access) begin
      held_access       = 1'b0;
      expect_next_error = 1'b0;
      if (error) begin
        error_count++;
        held_error++;
        if (held_cycles != HELD_ERROR_END) begin
          $error("held %s at %h ended with ERROR %0d cycles after the core reset, expected %0d",
                 transfer.write ? "write" : "read", transfer.address, held_cycles, HELD_ERROR_END);
          errors++;
        end
      end else begin
        okay_count++;
        held_okay++;
        if (held_cycles > HELD_OKAY_LAST) begin
          $error("held %s at %h ended OKAY %0d cycles after the core reset, at most %0d",
                 transfer.write ? "write" : "read", transfer.address, held_cycles, HELD_OKAY_LAST);
          errors++;
        end
        held_okay_reads += !transfer.write;
        if (!transfer.write && read_data !== held_read_value) begin
          $error("held read at %h returned %h, expected %h from before the core reset",
                 transfer.address, read_data, held_read_value);
          errors++;
        end
      end
      return;
    end

    if (!legal || expect_next_error) begin
      if (!error) begin
        $error("transfer at %h size %0d finished OKAY, expected ERROR", transfer.address, transfer.size);
        errors++;
      end
    end else if (error && !error_allowed) begin
      $error("%s at %h finished with ERROR", transfer.write ? "write" : "read", transfer.address);
      errors++;
    end
    expect_next_error = 1'b0;
    if (error) begin
      error_count++;
      return;
    end
    okay_count++;
    if (data_cycles < shortest_okay) begin
      shortest_okay = data_cycles;
    end
    if (data_cycles > longest_okay) begin
      longest_okay = data_cycles;
    end
    if (transfer.write) begin
      model_write(transfer.address[11:2], transfer.data);
    end else begin
      expected = model_read(transfer.address[11:2]);
      if (read_data !== expected) begin
        $error("read at %h returned %h, expected %h", transfer.address, read_data, expected);
        errors++;
      end
    end
  endtask

  // One fabric cycle, called just after its falling edge. The slave's
  // registered outputs are stable for the whole cycle. Until the first edge
  // of a fabric reset they may still show the abandoned transfer.
  task automatic master_cycle();
    logic ready;
    if (previous_ready) begin
      data_busy        = address_busy;
      data_transfer    = address_transfer;
      address_busy     = 1'b0;
      error_first_seen = 1'b0;
      data_cycles      = 0;
    end
    if (!address_busy && transfer_queue.size() > 0) begin
      if (idle_count < transfer_queue[0].idle_before) begin
        idle_count++;
      end else begin
        address_transfer = transfer_queue.pop_front();
        address_busy     = 1'b1;
        idle_count       = 0;
      end
    end
    master_drive();

    ready = hreadyout;
    if ($isunknown({hreadyout, hresp})) begin
      $error("unknown hreadyout or hresp");
      errors++;
    end
    if (data_busy) begin
      data_cycles++;
      if (!ready) begin
        if (hresp) begin
          error_first_seen = 1'b1;
        end else if (error_first_seen) begin
          $error("ERROR response withdrawn before its second cycle");
          errors++;
        end
      end else begin
        if (hresp && !error_first_seen) begin
          $error("ERROR response of one cycle");
          errors++;
        end
        if (!hresp && error_first_seen) begin
          $error("first ERROR cycle followed by OKAY");
          errors++;
        end
        complete(data_transfer, hresp, hrdata);
        data_busy = 1'b0;
      end
      if (data_cycles > 100) begin
        $error("transfer at %h never completed", data_transfer.address);
        errors++;
        $finish;
      end
    end else if (!fabric_reset && (!ready || hresp)) begin
      $error("slave not idle outside a data phase (hreadyout %b, hresp %b)", ready, hresp);
      errors++;
    end
    previous_ready = ready;
  endtask

  task automatic cycle();
    @(negedge fabric_clk);
    master_cycle();
  endtask

  function automatic logic master_idle();
    return (transfer_queue.size() == 0) && !address_busy && !data_busy;
  endfunction

  task automatic drain();
    do begin
      cycle();
    end while (!master_idle());
  endtask

  function automatic void push(input logic write, input logic [11:0] address, input logic [31:0] data, input logic [2:0] size = 3'd2, input int idle_before = 0);
    transfer_t transfer;
    transfer.write       = write;
    transfer.address     = address;
    transfer.size        = size;
    transfer.data        = data;
    transfer.idle_before = idle_before;
    transfer_queue.push_back(transfer);
  endfunction

  function automatic logic [11:0] random_address();
    case ($urandom_range(0, 9))
      0:       return {$urandom_range(1, 31) == 0 ? 5'd1 : 5'($urandom_range(1, 31)), 5'($urandom()), 2'b00};
      1:       return {5'd0, 5'($urandom_range(28, 31)), 2'b00};
      2:       return {5'd0, 5'($urandom_range(6, 7)), 2'b00};
      default: return {5'd0, 5'($urandom_range(0, 27)), 2'b00};
    endcase
  endfunction

  function automatic logic [2:0] random_size();
    logic [2:0] size;
    if ($urandom_range(0, 6) != 0) begin
      return 3'd2;
    end
    do begin
      size = 3'($urandom());
    end while (size == 3'd2);
    return size;
  endfunction

  function automatic void push_random(input int idle_limit);
    push(1'($urandom()), random_address(), $urandom(), random_size(),
         ($urandom_range(0, 2) == 0) ? $urandom_range(0, idle_limit) : 0);
  endfunction

  // Read back every mapped word and a few unmapped ones
  task automatic read_everything();
    for (int word = 0; word < 32; word++) begin
      push(1'b0, 12'(word * 4), 32'd0);
    end
    push(1'b0, 12'h080, 32'd0);
    push(1'b0, 12'hFFC, 32'd0);
    push(1'b0, 12'($urandom()) & 12'hF80 | 12'h100, 32'd0);
    drain();
  endtask

  // ==========================================================================
  // Core-side monitors
  // ==========================================================================

  int core_accesses;

  initial begin
    core_accesses = 0;
    forever begin
      @(posedge core_clk);
      if (u_dut.u_bank.access_valid === 1'b1) begin
        core_accesses++;
      end
    end
  end

  logic events_running;

  initial begin
    events = '0;
    forever begin
      @(negedge core_clk);
      if (events_running) begin
        events = sar_events_t'(12'($urandom() & $urandom()));
        for (int index = 0; index < COUNTERS; index++) begin
          if (events[COUNTERS - 1 - index]) begin
            model_counter[index]++;
          end
        end
      end else begin
        events = '0;
      end
    end
  end

  // ==========================================================================
  // Reset helpers
  // ==========================================================================

  // Wait for the first fabric cycle after a synchronized reset has fallen
  task automatic wait_fabric_release();
    do begin
      cycle();
    end while (fabric_reset || core_reset_at_fabric);
  endtask

  // Run until the pending data phase has gone some cycles or finished
  task automatic advance_into_transfer(input int cycles);
    for (int count = 0; count < cycles && !master_idle(); count++) begin
      cycle();
    end
  endtask

  task automatic hold_reset_ticks(input int ticks);
    repeat (ticks) #1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int start_okay;
  int start_accesses;
  int pending_write_word;
  logic [31:0] old_value;
  logic [31:0] new_value;
  logic [31:0] after_value;

  initial begin
    errors            = 0;
    core_rst_n        = 1'b0;
    fabric_rst_n      = 1'b0;
    init_done         = 1'b0;
    events_running    = 1'b0;
    error_allowed     = 1'b0;
    expect_next_error = 1'b0;
    okay_count        = 0;
    error_count       = 0;
    shortest_okay     = 1000;
    last_error_count  = 0;
    longest_okay      = 0;
    held_okay         = 0;
    held_okay_reads   = 0;
    held_error        = 0;
    model_reset();
    master_clear();
    master_drive();

    // ------------------------------------------------------------------------
    // Power-up and reset values
    // ------------------------------------------------------------------------

    repeat (4) @(negedge fabric_clk);
    if ($urandom_range(0, 1) == 1) begin
      core_rst_n = 1'b1;
      repeat (3) @(negedge fabric_clk);
      fabric_rst_n = 1'b1;
    end else begin
      fabric_rst_n = 1'b1;
      repeat (3) @(negedge fabric_clk);
      core_rst_n = 1'b1;
    end
    wait_fabric_release();

    check_config("reset values");
    read_everything();
    init_done = 1'b1;
    push(1'b0, 12'h014, 32'd0);
    drain();

    // ------------------------------------------------------------------------
    // Random traffic, back to back and with gaps
    // ------------------------------------------------------------------------

    start_okay     = okay_count;
    start_accesses = core_accesses;
    for (int count = 0; count < 600; count++) begin
      push_random(4);
    end
    drain();
    repeat (4) @(negedge core_clk);
    check_config("random traffic");
    if (core_accesses - start_accesses != okay_count - start_okay) begin
      $error("%0d core accesses for %0d OKAY transfers", core_accesses - start_accesses, okay_count - start_okay);
      errors++;
    end
    read_everything();

    // ------------------------------------------------------------------------
    // Event counters
    // ------------------------------------------------------------------------

    for (int round = 0; round < 2; round++) begin
      @(negedge core_clk);
      events_running = 1'b1;
      repeat (1500) @(negedge core_clk);
      events_running = 1'b0;
      repeat (4) @(negedge core_clk);
      for (int index = 0; index < COUNTERS; index++) begin
        push(1'b0, 12'(12'h040 + index * 4), 32'd0);
        push(1'b1, 12'(12'h040 + index * 4), $urandom());
      end
      drain();
    end

    // Counters keep running while the bus is busy
    @(negedge core_clk);
    events_running = 1'b1;
    for (int count = 0; count < 100; count++) begin
      push(1'b1, 12'(12'h020 + $urandom_range(0, 7) * 4), $urandom());
    end
    drain();
    @(negedge core_clk);
    events_running = 1'b0;
    repeat (4) @(negedge core_clk);
    read_everything();

    // ------------------------------------------------------------------------
    // Core reset alone
    // ------------------------------------------------------------------------

    for (int round = 0; round < 24; round++) begin
      push_random(0);
      push(1'b1, 12'h010, $urandom());
      cycle();
      advance_into_transfer($urandom_range(0, 12));

      // Assert between fabric edges, with any data phase still pending held
      held_access = data_busy && !hreadyout && data_transfer.size == 3'd2;
      held_cycles = 0;
      if (held_access) begin
        held_read_value = model_read(data_transfer.address[11:2]);
      end
      core_rst_n = 1'b0;
      model_reset();
      events_running = (round % 3 == 0);
      error_allowed  = 1'b1;
      // The short reset keeps the allowed minimum. Below it a request that
      // the fabric starts before it sees the reset can reach a core already
      // out of reset, which then serves an access answered with ERROR.
      if ($urandom_range(0, 3) == 0) begin
        repeat (RESET_CYCLES) cycle();
        hold_reset_ticks($urandom_range(1, 20));
        core_rst_n = 1'b1;
      end

      // Every access in reset is refused
      for (int count = 0; count < 4; count++) begin
        push(1'($urandom()), random_address(), $urandom());
      end
      if (!core_rst_n) begin
        while (!master_idle()) begin
          cycle();
          if (data_busy && !hreadyout && core_reset_at_fabric) begin
            expect_next_error = 1'b1;
          end
        end
        if (error_count == last_error_count) begin
          $error("no ERROR during core reset");
          errors++;
        end
        last_error_count = error_count;
        repeat ($urandom_range(0, 8)) cycle();
        repeat ($urandom_range(0, 8)) @(negedge core_clk);
        check_config("in core reset");
        hold_reset_ticks($urandom_range(1, 300));
        core_rst_n = 1'b1;
      end
      events_running = 1'b0;
      model_counter  = '0;

      // Accesses straight after the pin rises may see ERROR, never stale data
      for (int count = 0; count < 3; count++) begin
        push(1'b0, 12'h010, 32'd0);
      end
      drain();
      error_allowed = 1'b0;

      // Transfer in the first cycle with the core seen out of reset
      wait_fabric_release();
      push(1'b1, 12'h00C, $urandom());
      push(1'b0, 12'h00C, 32'd0);
      push(1'b0, 12'h000, 32'd0);
      drain();
      check_config("after core reset");
      last_error_count = error_count;
    end
    read_everything();

    // ------------------------------------------------------------------------
    // Fabric reset alone
    // ------------------------------------------------------------------------

    for (int round = 0; round < 24; round++) begin
      pending_write_word = 8 + $urandom_range(0, 7);
      old_value          = model_path_enable[pending_write_word - 8];
      new_value          = $urandom();
      if ($urandom_range(0, 1) == 0) begin
        push(1'b1, 12'(pending_write_word * 4), new_value);
      end else begin
        push(1'b0, random_address(), 32'd0);
      end
      cycle();
      advance_into_transfer($urandom_range(0, 14));

      // The master shares the reset, so the pending transfer is dropped
      events_running = 1'b1;
      fabric_rst_n   = 1'b0;
      master_clear();
      master_drive();
      repeat ($urandom_range(1, 6)) @(negedge fabric_clk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0) begin
        $error("slave not idle in fabric reset");
        errors++;
      end
      if (sar_config.path_enable[(pending_write_word - 8) * 32 +: 32] !== old_value &&
          sar_config.path_enable[(pending_write_word - 8) * 32 +: 32] !== new_value) begin
        $error("path enable word changed to %h in fabric reset", sar_config.path_enable[(pending_write_word - 8) * 32 +: 32]);
        errors++;
      end
      hold_reset_ticks($urandom_range(1, 300));
      fabric_rst_n = 1'b1;
      wait_fabric_release();
      events_running = 1'b0;
      repeat (4) @(negedge core_clk);

      // The dropped write may have landed once, and must not land again
      after_value = sar_config.path_enable[(pending_write_word - 8) * 32 +: 32];
      if (after_value !== old_value && after_value !== new_value) begin
        $error("path enable word %h after fabric reset", after_value);
        errors++;
      end
      model_path_enable[pending_write_word - 8] = after_value;
      check_config("after fabric reset");

      push(1'b1, 12'(pending_write_word * 4), $urandom());
      push(1'b0, 12'(pending_write_word * 4), 32'd0);
      push(1'b0, 12'h010, 32'd0);
      for (int count = 0; count < 6; count++) begin
        push_random(2);
      end
      drain();
      repeat (8) cycle();
      check_config("traffic after fabric reset");
    end
    read_everything();

    // ------------------------------------------------------------------------
    // Both resets overlapping
    // ------------------------------------------------------------------------

    for (int round = 0; round < 12; round++) begin
      push_random(0);
      cycle();
      advance_into_transfer($urandom_range(0, 10));
      core_rst_n = 1'b0;
      model_reset();
      hold_reset_ticks($urandom_range(0, 200));
      fabric_rst_n = 1'b0;
      master_clear();
      master_drive();
      hold_reset_ticks($urandom_range(1, 400));
      if ($urandom_range(0, 1) == 0) begin
        core_rst_n = 1'b1;
        hold_reset_ticks($urandom_range(0, 400));
        fabric_rst_n = 1'b1;
      end else begin
        fabric_rst_n = 1'b1;
        hold_reset_ticks($urandom_range(0, 400));
        core_rst_n = 1'b1;
      end
      wait_fabric_release();
      push(1'b1, 12'h004, $urandom());
      push(1'b0, 12'h004, 32'd0);
      for (int count = 0; count < 4; count++) begin
        push_random(1);
      end
      drain();
      repeat (4) @(negedge core_clk);
      check_config("after both resets");
    end
    read_everything();

    // ------------------------------------------------------------------------
    // Result
    // ------------------------------------------------------------------------

    if (errors == 0) begin
      $display("tb_sar_ahb_registers: %0d OKAY, %0d ERROR, %0d core accesses, fabric phase %0d",
               okay_count, error_count, core_accesses, fabric_phase);
      $display("tb_sar_ahb_registers: OKAY data phase %0d to %0d fabric cycles", shortest_okay, longest_okay);
      $display("tb_sar_ahb_registers: held at a core reset %0d OKAY (%0d reads), %0d ERROR",
               held_okay, held_okay_reads, held_error);
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
