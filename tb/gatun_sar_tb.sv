// ============================================================================
// gatun_sar_tb.sv
// Gatun-SAR self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

// The level under test, which must build the bench's bank count
`ifndef BENCH_TOP
`define BENCH_TOP gatun_sar
`endif

module gatun_sar_tb;

  import sar_pkg::*;
  import sar_tb_pkg::*;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         core_clk      = 1'b0;
  logic         core_rst_n    = 1'b0;
  logic         fabric_clk    = 1'b0;
  logic         fabric_rst_n  = 1'b0;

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

  // HREADY is the slave's own HREADYOUT, except while the ahb run models
  // another slave's data phase with wait states
  logic         other_slave_wait = 1'b0;

  assign ahb_hready = ahb_hreadyout & ~other_slave_wait;

  `BENCH_TOP dut (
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
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CONTROL     = 12'h004;
  localparam logic [11:0] REG_TOKENS      = 12'h008;
  localparam logic [11:0] REG_SWEEP       = 12'h00C;
  localparam logic [11:0] REG_PROBE       = 12'h010;
  localparam logic [11:0] REG_STATUS      = 12'h014;
  localparam logic [11:0] REG_PATH_ENABLE = 12'h020;
  localparam logic [11:0] REG_COUNTERS    = 12'h040;

  localparam logic [31:0] ID_VALUE        = 32'h47534152;
  localparam logic [31:0] TOKENS_RESET    = 32'h00000010;
  localparam logic [31:0] SWEEP_RESET     = 32'h00010000;
  localparam logic [31:0] PROBE_RESET     = 32'h00000004;

  // STATUS bits 5:4 give the banks beyond three, bit 0 is init_done
  localparam logic [31:0] STATUS_BANKS    = 32'(BANKS - 3) << 4;
  localparam logic [31:0] STATUS_READY    = STATUS_BANKS | 32'd1;

  localparam real         FABRIC_PERIOD   = 2.5;
  localparam int          AHB_TIMEOUT     = 400;

  string counter_names [COUNTER_COUNT] = '{
    "send_accepted", "send_completed", "tx_packet", "tx_retransmit", "tx_probe", "path_stripped",
    "rx_packet", "rx_dropped", "rx_duplicate", "gap_detected", "ack_sent", "nack_sent"};

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string        test_name         = "workload";
  int unsigned  seed              = 1;
  real          core_period       = 1.0;
  bench_env     env;

  int           pd_ready_percent  = 100;
  int           ao_ready_percent  = 100;
  int           sd_valid_percent  = 100;
  int           rx_valid_percent  = 100;
  int           pd_stall_cycles   = 0;
  int           ao_stall_cycles   = 0;
  int           watchdog_limit    = 400000;

  int           cycle             = 0;
  realtime      core_rise_time    = -1.0;
  realtime      fabric_rise_time  = -1.0;
  realtime      core_reset_time   = 0.0;
  realtime      core_release_time = 0.0;
  realtime      fabric_reset_time = 0.0;
  int           core_low_edges    = 0;
  int           core_high_edges   = 0;
  int           fabric_low_edges  = 0;
  bit           outputs_judged    = 1'b0;

  bit           sd_taken          = 1'b0;
  bit           rx_taken          = 1'b0;
  bit           ai_taken          = 1'b0;
  rx_item_t     rx_current;
  ai_item_t     ai_current;
  bit           pd_hold           = 1'b0;
  logic [191:0] pd_hold_data      = '0;
  bit           ao_hold           = 1'b0;
  logic [63:0]  ao_hold_data      = '0;

  register_bus  bus;
  string        idle_notes [$];
  bit           ahb_request       = 1'b0;
  bit           ahb_waiting       = 1'b0;
  bit           ahb_error_first   = 1'b0;
  bit           ahb_data_phase    = 1'b0;
  bit           window_judged     = 1'b0;
  bit           window_phase      = 1'b0;
  int           core_fall_edges   = 0;
  int           window_errors     = 0;

  function automatic void fail(string reason);
    env.fail(reason);
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  task automatic run_core_clock();
    forever begin
      #(core_period / 2.0);
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  endtask

  // Fabric clock starts with an odd phase against the core clock
  task automatic run_fabric_clock();
    #(0.37);
    forever begin
      #(FABRIC_PERIOD / 2.0);
      fabric_rise_time = $realtime;
      fabric_clk = 1'b1;
      #(FABRIC_PERIOD / 2.0);
      fabric_clk = 1'b0;
    end
  endtask

  // The change time is noted first, so monitors woken by the pin already see it
  task automatic drive_core_reset(logic value);
    core_reset_time = $realtime;
    if (value === 1'b1)
      core_release_time = $realtime;
    core_rst_n = value;
  endtask

  task automatic drive_fabric_reset(logic value);
    fabric_reset_time = $realtime;
    fabric_rst_n = value;
  endtask

  // ==========================================================================
  // Stream drivers
  // ==========================================================================

  // Inputs change on the falling edge, away from every sampling edge
  always @(negedge core_clk) begin
    if (sd_valid && sd_taken)
      sd_valid = 1'b0;
    if (rx_valid && rx_taken)
      rx_valid = 1'b0;
    if (ai_valid && ai_taken)
      ai_valid = 1'b0;
    sd_taken = 1'b0;
    rx_taken = 1'b0;
    ai_taken = 1'b0;

    if (core_rst_n !== 1'b1) begin
      sd_valid = 1'b0;
      rx_valid = 1'b0;
      ai_valid = 1'b0;
    end else begin
      if (!sd_valid && env.send_queue.size() > 0 && env.random.percent(sd_valid_percent)) begin
        env.current_send = env.send_queue.pop_front();
        sd_data = env.sends[env.current_send].descriptor;
        sd_valid = 1'b1;
      end
      if (!rx_valid && env.rx_queue.size() > 0 && env.rx_queue[0].due <= cycle &&
          env.random.percent(rx_valid_percent)) begin
        rx_current = env.rx_queue.pop_front();
        rx_data = rx_current.header;
        rx_valid = 1'b1;
      end
      if (!ai_valid && env.ai_queue.size() > 0 && env.ai_queue[0].due <= cycle) begin
        ai_current = env.ai_queue.pop_front();
        ai_data = ai_current.message;
        ai_valid = 1'b1;
      end
    end

    if (pd_stall_cycles > 0) begin
      pd_ready = 1'b0;
      pd_stall_cycles--;
    end else begin
      pd_ready = env.random.percent(pd_ready_percent);
    end
    if (ao_stall_cycles > 0) begin
      ao_ready = 1'b0;
      ao_stall_cycles--;
    end else begin
      ao_ready = env.random.percent(ao_ready_percent);
    end
  end

  // ==========================================================================
  // Edge monitor
  // ==========================================================================

  always @(posedge core_clk) begin
    cycle++;
    env.cycle = cycle;

    // Reset bookkeeping
    if (core_rst_n !== 1'b1) begin
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      core_high_edges++;
      core_low_edges = 0;
    end
    if (core_low_edges >= 3)
      outputs_judged = 1'b1;

    if (outputs_judged) begin
      // No ready while the logic behind a port is in reset
      if ((core_rst_n !== 1'b1 && core_low_edges >= 1) || (core_rst_n === 1'b1 && core_high_edges <= 2))
        if (sd_ready !== 1'b0 || ai_ready !== 1'b0 || rx_ready !== 1'b0)
          fail($sformatf("ready in core reset (sd %b ai %b rx %b)", sd_ready, ai_ready, rx_ready));
      if ((core_rst_n !== 1'b1 && core_low_edges >= 1) || (core_rst_n === 1'b1 && core_high_edges <= 2))
        if (pd_valid !== 1'b0 || ao_valid !== 1'b0)
          fail($sformatf("valid in core reset (pd %b ao %b)", pd_valid, ao_valid));

      if (core_rst_n === 1'b1) begin
        if ($isunknown({sd_ready, ai_ready, rx_ready, pd_valid, ao_valid}))
          fail("unknown value on a ready or valid output");
        if (pd_valid === 1'b1 && $isunknown(pd_data))
          fail("unknown bits in pd_data while valid");
        if (ao_valid === 1'b1 && $isunknown(ao_data))
          fail("unknown bits in ao_data while valid");

        // Held outputs
        if (pd_hold && pd_valid !== 1'b1)
          fail("pd_valid fell before pd_ready");
        else if (pd_hold && pd_data !== pd_hold_data)
          fail("pd_data changed while pd_ready was low");
        if (ao_hold && ao_valid !== 1'b1)
          fail("ao_valid fell before ao_ready");
        else if (ao_hold && ao_data !== ao_hold_data)
          fail("ao_data changed while ao_ready was low");
      end
    end
    pd_hold = core_rst_n === 1'b1 && pd_valid === 1'b1 && !pd_ready;
    pd_hold_data = pd_data;
    ao_hold = core_rst_n === 1'b1 && ao_valid === 1'b1 && !ao_ready;
    ao_hold_data = ao_data;

    // Transfers
    if (core_rst_n === 1'b1 && outputs_judged) begin
      if (sd_valid && sd_ready === 1'b1) begin
        sd_taken = 1'b1;
        env.handle_sd();
      end
      if (pd_valid === 1'b1 && pd_ready)
        env.handle_pd(pd_data);
      if (ai_valid && ai_ready === 1'b1) begin
        ai_taken = 1'b1;
        env.handle_ai(ai_data, ai_current.owner);
      end
      if (rx_valid && rx_ready === 1'b1) begin
        rx_taken = 1'b1;
        env.handle_rx(rx_data, rx_current.owner, ao_valid === 1'b1);
      end
      if (ao_valid === 1'b1 && ao_ready)
        env.handle_ao(ao_data);
    end
    // Idle cycles inside the throughput window
    if (cycle >= env.measure_start && cycle < env.measure_end) begin
      if (!(pd_valid === 1'b1 && pd_ready) && idle_notes.size() < 8)
        idle_notes.push_back($sformatf("cycle %0d: no pd transfer (pd_valid %b)", cycle, pd_valid));
      if (!(rx_valid && rx_ready === 1'b1) && idle_notes.size() < 8)
        idle_notes.push_back($sformatf("cycle %0d: no rx transfer (rx_valid %b rx_ready %b)", cycle, rx_valid,
                                       rx_ready));
    end
    if (!ao_ready)
      env.ready_low_count++;
    if (!pd_ready)
      env.stall_total++;

    if (cycle % 256 == 0)
      void'(env.entries_overdue());
    if (env.window_watch && pd_ready)
      env.check_window_use();
    if (cycle > watchdog_limit)
      fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, watchdog_limit));
  end

  // Registered outputs move only on a core clock edge or a core reset pin change
  always @(sd_ready or rx_ready or pd_valid or pd_data or ao_valid or ao_data)
    if (outputs_judged && $realtime != core_rise_time && $realtime != core_reset_time)
      fail("core stream output changed between clock edges (combinational path from an input)");

  // ==========================================================================
  // AHB-Lite monitor
  // ==========================================================================

  always @(posedge fabric_clk) begin
    if (fabric_rst_n !== 1'b1) begin
      fabric_low_edges++;
      if (fabric_low_edges >= 3 && outputs_judged && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
        fail($sformatf("AHB slave not idle in fabric reset (hreadyout %b hresp %b)", ahb_hreadyout, ahb_hresp));
      ahb_error_first = 1'b0;
      ahb_data_phase = 1'b0;
    end else begin
      fabric_low_edges = 0;
      if (outputs_judged) begin
        if ($isunknown({ahb_hreadyout, ahb_hresp}))
          fail("unknown value on hreadyout or hresp");
        // Two-cycle ERROR response
        if (ahb_error_first && !(ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1))
          fail("AHB ERROR response not completed in its second cycle");
        if (!ahb_error_first && ahb_hresp === 1'b1 && ahb_hreadyout === 1'b1)
          fail("AHB ERROR response without its first cycle");
        if (!ahb_data_phase && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          fail("AHB wait state or ERROR with no transfer in its data phase");
      end
      ahb_error_first = ahb_hresp === 1'b1 && ahb_hreadyout === 1'b0;
      if (ahb_hready === 1'b1)
        ahb_data_phase = ahb_hsel && ahb_htrans[1];
    end
  end

  always @(ahb_hreadyout or ahb_hresp)
    if (outputs_judged && $realtime != fabric_rise_time && $realtime != fabric_reset_time)
      fail("AHB response changed between fabric clock edges");

  // Accesses in a core reset
  // The fabric side sees the core reset from the second fabric_clk edge after
  // the pin falls to the fourth after it rises. Address phases are judged from
  // the third edge after the fall to the last edge before the rise, to leave
  // one edge of margin at the start and four at the end.
  always @(posedge fabric_clk) begin
    if (core_rst_n === 1'b0)
      core_fall_edges++;
    else
      core_fall_edges = 0;

    if (window_phase) begin
      if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1)
        fail($sformatf("AHB access %0d fabric edges into a core reset got hreadyout %b hresp %b, not the first ERROR cycle",
                       core_fall_edges - 1, ahb_hreadyout, ahb_hresp));
      else
        window_errors++;
    end

    window_phase = window_judged && fabric_rst_n === 1'b1 && core_fall_edges >= 3 &&
                   ahb_hready === 1'b1 && ahb_hsel === 1'b1 && ahb_htrans[1] === 1'b1;
  end

  // ==========================================================================
  // AHB-Lite master
  // ==========================================================================

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
  endtask

  task automatic ahb_drive_address(int index);
    ahb_hsel = 1'b1;
    ahb_haddr = bus.ops[index].address;
    ahb_hwrite = bus.ops[index].write;
    ahb_hsize = bus.ops[index].size;
    ahb_htrans = 2'b10;
  endtask

  // Runs the queued operations back to back, each address phase overlapping the
  // data phase before it. A fabric reset abandons the rest.
  task automatic ahb_execute();
    int next_op;
    int data_op;
    int address_op;
    int waited;
    next_op = 0;
    data_op = -1;
    address_op = -1;
    waited = 0;
    @(negedge fabric_clk);
    if (fabric_rst_n === 1'b1 && bus.ops.size() > 0) begin
      ahb_drive_address(0);
      address_op = 0;
      next_op = 1;
    end
    while (address_op >= 0 || data_op >= 0) begin
      @(posedge fabric_clk);
      if (fabric_rst_n !== 1'b1) begin
        break;
      end
      if (ahb_hready === 1'b1) begin
        if (data_op >= 0) begin
          bus.ops[data_op].error = ahb_hresp === 1'b1;
          bus.ops[data_op].read_data = ahb_hrdata;
          bus.ops[data_op].done = 1'b1;
          if (!bus.ops[data_op].write && ahb_hresp !== 1'b1 && $isunknown(ahb_hrdata))
            fail($sformatf("AHB read of %03h returned unknown bits", bus.ops[data_op].address));
          if (ahb_hresp === 1'b1 && ahb_hrdata !== 32'd0)
            fail($sformatf("AHB ERROR response to %03h with hrdata %08h", bus.ops[data_op].address, ahb_hrdata));
        end
        data_op = address_op;
        address_op = -1;
        waited = 0;
        ahb_waiting = 1'b0;
        @(negedge fabric_clk);
        if (data_op >= 0)
          ahb_hwdata = bus.ops[data_op].data;
        if (next_op < bus.ops.size()) begin
          ahb_drive_address(next_op);
          address_op = next_op;
          next_op++;
        end else begin
          ahb_idle();
        end
      end else begin
        if (data_op >= 0)
          ahb_waiting = 1'b1;
        waited++;
        if (waited > AHB_TIMEOUT) begin
          fail($sformatf("AHB transfer to %03h got no response in %0d fabric cycles",
                         bus.ops[data_op >= 0 ? data_op : address_op].address, AHB_TIMEOUT));
          break;
        end
      end
    end
    ahb_waiting = 1'b0;
    ahb_idle();
  endtask

  initial begin : ahb_master
    forever begin
      wait (ahb_request);
      ahb_execute();
      ahb_request = 1'b0;
    end
  end

  task automatic ahb_run_ops();
    wait (!ahb_request);
    ahb_request = 1'b1;
    wait (!ahb_request);
  endtask

  task automatic ahb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            input logic [2:0] size, output logic [31:0] read_data, output bit error,
                            output bit aborted);
    wait (!ahb_request);
    bus.clear();
    bus.add(write, address, write_data, size);
    ahb_run_ops();
    read_data = bus.ops[0].read_data;
    error = bus.ops[0].error;
    aborted = !bus.ops[0].done;
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error;
    bit aborted;
    ahb_access(1'b1, address, data, 3'd2, read_data, error, aborted);
    if (error || aborted)
      fail($sformatf("AHB write of %08h to %03h failed (error %b aborted %b)", data, address, error, aborted));
    env.note_write(address, data);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit aborted;
    ahb_access(1'b0, address, '0, 3'd2, data, error, aborted);
    if (error || aborted)
      fail($sformatf("AHB read of %03h failed (error %b aborted %b)", address, error, aborted));
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value)
      fail($sformatf("register %03h reads %08h, expected %08h", address, data, value));
  endtask

  // ==========================================================================
  // Common steps
  // ==========================================================================

  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Initialization makes one pass over 256 rows after the release edge, so
  // init_done reads 0 in every read that ends within 256 cycles of the pin
  task automatic read_status(output logic [31:0] status);
    ahb_read(REG_STATUS, status);
    if ((status & ~32'd1) !== STATUS_BANKS)
      fail($sformatf("STATUS reads %08h, bits 31:1 must read %08h at %0d banks", status, STATUS_BANKS, BANKS));
    if (status[0] === 1'b1 && $realtime - core_release_time < 256.0 * core_period)
      fail($sformatf("STATUS.init_done set %0.1f ns after the core reset pin rose, 256 cycles needed",
                     $realtime - core_release_time));
  endtask

  task automatic wait_init_done();
    logic [31:0] status;
    for (int tries = 0; tries < 300; tries++) begin
      read_status(status);
      if (status[0] === 1'b1)
        return;
    end
    fail("STATUS.init_done never rose");
  endtask

  task automatic core_reset_assert();
    drive_core_reset(1'b0);
    env.flush();
  endtask

  task automatic bring_up();
    drive_fabric_reset(1'b0);
    core_reset_assert();
    wait_core(20);
    #(0.3);
    drive_fabric_reset(1'b1);
    #(0.4);
    drive_core_reset(1'b1);
    repeat (4) @(posedge fabric_clk);
    expect_register(REG_ID, ID_VALUE);
    wait_init_done();
  endtask

  task automatic configure(int token_max, int refill_interval, int sweep_interval, int probe_intervals,
                           logic [255:0] enables, logic [1:0] control);
    logic [11:0] address [13];
    logic [31:0] value [13];
    logic [31:0] data;
    address[0] = REG_TOKENS;
    value[0] = {8'd0, 16'(refill_interval), 8'(token_max)};
    address[1] = REG_SWEEP;
    value[1] = 32'(sweep_interval) & 32'h000F_FFFF;
    address[2] = REG_PROBE;
    value[2] = 32'(probe_intervals) & 32'hF;
    for (int word = 0; word < 8; word++) begin
      address[3 + word] = REG_PATH_ENABLE + 12'(4 * word);
      value[3 + word] = enables[32 * word +: 32];
    end
    address[11] = REG_CONTROL;
    value[11] = {30'd0, control};
    for (int index = 0; index < 12; index++)
      ahb_write(address[index], value[index]);
    for (int index = 0; index < 12; index++) begin
      ahb_read(address[index], data);
      if (data !== value[index])
        fail($sformatf("register %03h reads %08h after writing %08h", address[index], data, value[index]));
    end
  endtask

  function automatic logic [255:0] path_range(int first, int count);
    logic [255:0] enables;
    enables = '0;
    for (int path = first; path < first + count; path++)
      enables[path] = 1'b1;
    return enables;
  endfunction

  // Waits until every send completed, the channels are empty and the design is idle
  task automatic wait_quiet(int limit, string what);
    int idle;
    int start;
    idle = 0;
    start = cycle;
    while (idle < 40 && !env.failed) begin
      @(posedge core_clk);
      if (env.channels_busy() || sd_valid || rx_valid || ai_valid || pd_valid === 1'b1 || ao_valid === 1'b1)
        idle = 0;
      else
        idle++;
      if (cycle - start > limit) begin
        env.report_open_sends();
        fail($sformatf("%s not finished after %0d cycles", what, limit));
      end
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    for (int index = 0; index < COUNTER_COUNT; index++) begin
      ahb_read(REG_COUNTERS + 12'(4 * index), value);
      if (value !== 32'(env.expected_counter[index]))
        fail($sformatf("counter %s reads %0d, expected %0d", counter_names[index], value,
                       env.expected_counter[index]));
    end
  endtask

  bit walk_required = 1'b0;

  // Loopback contexts taken and completed since the last core reset
  task automatic check_context_walk();
    int allocated;
    int completed;
    string missing;
    allocated = 0;
    completed = 0;
    missing = "";
    for (int index = 0; index < CONTEXTS; index++) begin
      allocated += int'(env.context_allocated[index]);
      completed += int'(env.context_completed[index]);
      if (walk_required && !(env.context_allocated[index] && env.context_completed[index]) && missing.len() < 60)
        missing = {missing, $sformatf(" %0d", index)};
    end
    $display("context walk: %0d of %0d contexts allocated, %0d completed a message", allocated, CONTEXTS,
             completed);
    if (walk_required && (allocated < CONTEXTS || completed < CONTEXTS))
      fail($sformatf("context walk left out contexts%s", missing));
  endtask

  task automatic finish_run();
    wait_quiet(20000, "final traffic");
    wait_core(50);
    env.check_retransmits_served();
    check_counters();
    check_context_walk();
    $display("summary: sends %0d, packets out %0d (retransmits %0d, probes %0d), headers in %0d, ACKs %0d, NACKs %0d (sweep %0d), gaps %0d",
             env.sends.size(), env.expected_counter[EVENT_TX_PACKET], env.expected_counter[EVENT_TX_RETRANSMIT],
             env.expected_counter[EVENT_TX_PROBE], env.expected_counter[EVENT_RX_PACKET],
             env.expected_counter[EVENT_ACK_SENT], env.expected_counter[EVENT_NACK_SENT], env.sweep_nacks,
             env.expected_counter[EVENT_GAP_DETECTED]);
    if (env.failed)
      return;
    $display("BENCH PASS");
    $finish;
  endtask

  task automatic queue_peers(int count, int low, int high, int group_log, bit junk);
    int peer;
    for (int i = 0; i < count; i++) begin
      peer = i % 3;
      void'(env.queue_send(peer, env.random.range(low, high), group_code(peer << group_log, group_log), junk));
    end
  endtask

  // ==========================================================================
  // Run: workload
  // ==========================================================================

  // Three peers on 32 paths each, interleaved, nothing lost
  task automatic test_workload();
    int window;
    bring_up();
    configure(255, 0, 32'h10000, 4, path_range(0, 96), 2'b11);
    env.expect_no_nack = 1'b1;
    env.network_delay_min = 6;
    env.network_delay_max = 6;
    queue_peers(64, 40, 200, 5, 1'b0);

    while (env.first_pd_cycle < 0)
      @(posedge core_clk);
    env.measure_start = env.first_pd_cycle + 1000;
    env.measure_end = env.measure_start + 3000;
    window = env.measure_end - env.measure_start;
    wait_quiet(60000, "workload");
    $display("steady window: cycles %0d to %0d, %0d packets out, %0d headers in", env.measure_start,
             env.measure_end, env.measured_tx, env.measured_rx);
    foreach (idle_notes[i])
      $display("  %s", idle_notes[i]);
    $display("FIGURE tx_packets_per_cycle %0.4f", real'(env.measured_tx) / real'(window));
    $display("FIGURE rx_packets_per_cycle %0.4f", real'(env.measured_rx) / real'(window));
    if (env.measured_tx < window)
      fail($sformatf("%0d packets out in %0d cycles, one per cycle required", env.measured_tx, window));
    if (env.measured_rx < window)
      fail($sformatf("%0d headers in over %0d cycles, one per cycle required", env.measured_rx, window));
    finish_run();
  endtask

  // ==========================================================================
  // Run: loss
  // ==========================================================================

  // Holes 5, 45 and 85 in three blocks, then a path gap at packet 100
  task automatic crafted_three_blocks();
    int context_index;
    int slot;
    int due;
    int checks_before;
    context_index = 40;
    slot = 300;
    env.reserve_context(context_index, slot);
    due = cycle + 2;
    for (int packet = 0; packet < 100; packet++)
      if (packet != 5 && packet != 45 && packet != 85)
        env.craft(context_index, slot, packet, 127, CRAFTED_FIRST + packet % 8, 0, due++);
    wait_quiet(4000, "three-block setup");
    wait_core(20);

    checks_before = env.quiet_checks;
    env.last_gap_entries = 0;
    env.craft(context_index, slot, 100, 127, CRAFTED_FIRST + 8, 1, cycle + 1);
    wait_quiet(2000, "three-block NACK");
    if (env.last_gap_entries != 3)
      fail($sformatf("reference gave %0d NACK entries for holes in three blocks", env.last_gap_entries));
    if (env.quiet_checks == checks_before)
      fail("three-block NACK was not timed without contention");
    $display("three-block gap: first NACK %0d cycles after its header", env.worst_quiet_latency);

    // Hole 5 filled on a path with a gap: empty lossy NACK ahead of the cumulative ACK
    env.craft(context_index, slot, 5, 127, CRAFTED_FIRST + 9, 1, cycle + 1);
    due = cycle + 2;
    env.craft(context_index, slot, 45, 127, CRAFTED_FIRST, 0, due++);
    env.craft(context_index, slot, 85, 127, CRAFTED_FIRST + 1, 0, due++);
    for (int packet = 101; packet < 128; packet++)
      env.craft(context_index, slot, packet, 127, CRAFTED_FIRST + packet % 8, 0, due++);
    wait_quiet(4000, "three-block completion");
    if (env.contexts[context_index].state != CONTEXT_DONE)
      fail("three-block message did not complete in the reference");
    check_counters();
  endtask

  // Case SR-5: path 12 carries sequence 10 for message A and 11 for packet 0 of
  // message B. A's packet is lost, so B's first packet shows the gap with no
  // hole of its own below it. Both groups are path 12 alone, so the order on
  // the path is the order of the picks.
  task automatic case_sr5();
    int path;
    int first;
    int second;
    int gaps;
    logic [31:0] stripped_before;
    logic [31:0] stripped_after;
    ack_message_t entry;
    send_record record;
    $display("case SR-5: lossy path with no older holes, sequence 10 lost and 11 opening the next message");
    path = 12;
    ahb_write(REG_SWEEP, 32'd512);
    ahb_write(REG_PROBE, 32'd2);

    // Sequences 0 to 9 delivered
    void'(env.queue_send(0, 10, group_code(path, 0), 1'b0));
    wait_quiet(4000, "SR-5 sequences 0 to 9");
    if (env.tx_sequence[path] != 10)
      fail($sformatf("SR-5: path %0d at sequence %0d before message A, 10 expected", path, env.tx_sequence[path]));
    ahb_read(REG_COUNTERS + 12'(4 * EVENT_PATH_STRIPPED), stripped_before);
    gaps = env.expected_counter[EVENT_GAP_DETECTED];
    env.lossy_out.delete();

    // A takes sequence 10 and loses it, B's packet 0 takes 11
    first = env.queue_send(0, 1, group_code(path, 0), 1'b0);
    env.sends[first].drop_first[0] = 1'b1;
    wait_first_packet(first);
    if (env.tx_sequence[path] != 11)
      fail($sformatf("SR-5: message A's packet left path %0d at sequence %0d, 11 expected", path,
                     env.tx_sequence[path]));
    second = env.queue_send(0, 6, group_code(path, 0), 1'b0);
    wait_quiet(6000, "SR-5 messages");
    record = env.sends[second];

    // One empty lossy NACK for B at its base after packet 0, one strip, no
    // retransmit for B
    if (env.expected_counter[EVENT_GAP_DETECTED] != gaps + 1)
      fail($sformatf("SR-5: %0d gaps in the reference, exactly one expected",
                     env.expected_counter[EVENT_GAP_DETECTED] - gaps));
    if (env.lossy_out.size() != 1) begin
      fail($sformatf("SR-5: %0d lossy NACKs on ao_, exactly one expected", env.lossy_out.size()));
    end else begin
      entry = env.lossy_out[0];
      $display("SR-5: lossy NACK on ao_: %s", env.describe_ack(entry));
      if (entry.hole_mask !== '0 || entry.window_offset != 12'd1 || int'(entry.send_slot) != record.slot ||
          int'(entry.path) != path || entry.generation != record.generation[0])
        fail($sformatf("SR-5: lossy NACK %s, expected an empty mask at base 1 for slot %0d on path %0d",
                       env.describe_ack(entry), record.slot, path));
    end
    if (record.retransmits != 0 || record.pending_requests() != 0)
      fail($sformatf("SR-5: message B got %0d retransmits and %0d requests after an empty lossy NACK",
                     record.retransmits, record.pending_requests()));
    if (!env.sends[first].completed || env.sends[first].probes == 0)
      fail("SR-5: message A was not recovered by its probe");
    ahb_read(REG_COUNTERS + 12'(4 * EVENT_PATH_STRIPPED), stripped_after);
    $display("SR-5: path_stripped %0d before, %0d after, message B retransmits %0d", stripped_before, stripped_after,
             record.retransmits);
    if (stripped_after != stripped_before + 1)
      fail($sformatf("SR-5: path_stripped rose by %0d, the looped-back NACK must strip path %0d once",
                     stripped_after - stripped_before, path));
    check_counters();
    ahb_write(REG_SWEEP, 32'h10000);
    ahb_write(REG_PROBE, 32'd4);
  endtask

  // A first header with a gap on a fresh context in every bank: packet 1,
  // packet 127, and packet 140 past the window. The holes then run from the
  // base over 1, 127 and 128 packets, which takes every bit of the hole span
  // both ways. The rest of each message follows in order.
  task automatic case_span_holes();
    int spans [3];
    int used [$];
    int due;
    int index;
    spans = '{1, 127, 140};
    $display("case: gap NACKs for 1, 127 and 128 holes from the base in every bank");
    due = cycle + 2;
    foreach (spans[i])
      for (int bank = 0; bank < BANKS; bank++) begin
        index = used.size();
        used.push_back(context_at(150 + i, bank));
        env.reserve_context(used[index], 480 + index);
        env.craft(used[index], 480 + index, spans[i], 140, CRAFTED_FIRST + 12 + index % 8, 1, due);
        due += 20;
      end
    wait_quiet(4000, "span holes");

    due = cycle + 2;
    for (int packet = 0; packet <= 140; packet++)
      foreach (used[index])
        if (!env.contexts[used[index]].has(packet))
          env.craft(used[index], 480 + index, packet, 140, CRAFTED_FIRST + 12 + index % 8, 0, due++);
    wait_quiet(8000, "span hole messages");
    foreach (used[index])
      if (env.contexts[used[index]].state != CONTEXT_DONE)
        fail($sformatf("span holes: message on context %0d did not complete in the reference", used[index]));
    check_counters();
  endtask

  task automatic test_loss();
    bring_up();

    // Banks idle apart from rare sweep visits while the gap is timed
    configure(255, 0, 32'h10000, 4, path_range(0, 48), 2'b11);
    case_sr5();
    crafted_three_blocks();
    case_span_holes();
    ahb_write(REG_SWEEP, 32'd512);

    env.loss_per_mille = 30;
    env.network_delay_min = 5;
    env.network_delay_max = 5;
    for (int batch = 0; batch < 6; batch++) begin
      queue_peers(6, 1, 90, 4, 1'b0);
      wait_quiet(30000, $sformatf("loss batch %0d", batch));
      check_counters();
    end
    if (env.expected_counter[EVENT_GAP_DETECTED] < 10)
      fail($sformatf("only %0d gaps in the loss run", env.expected_counter[EVENT_GAP_DETECTED]));
    $display("gaps timed without contention %0d, worst first-NACK latency %0d cycles", env.quiet_checks,
             env.worst_quiet_latency);
    finish_run();
  endtask

  // ==========================================================================
  // Run: reorder
  // ==========================================================================

  // Case SR-6: sequences 11, 10 and 12 on a path that expects 10. Each round
  // uses its own path and context, and spaces the three headers 1 to 6 cycles
  // apart, so the late header meets both the forwarded expected sequence and
  // the table's.
  task automatic case_sr6();
    int spacing [5];
    logic [31:0] order [3];
    int context_index;
    int slot;
    int path;
    int due;
    int gaps;
    logic [31:0] gaps_before;
    logic [31:0] gaps_after;
    ack_message_t entry;
    $display("case SR-6: late packet, sequences 11, 10 and 12 on a path that expects 10");
    env.expect_no_nack = 1'b0;
    spacing = '{1, 2, 3, 4, 6};
    order = '{11, 10, 12};
    foreach (spacing[round]) begin
      context_index = 80 * BANKS + round;
      slot = 360 + round;
      path = CRAFTED_FIRST + 20 + round;
      env.reserve_context(context_index, slot);
      due = cycle + 2;
      for (int packet = 0; packet < 10; packet++)
        env.craft(context_index, slot, packet, 12, path, 0, due++);
      wait_quiet(2000, "SR-6 sequences 0 to 9");
      ahb_read(REG_COUNTERS + 12'(4 * EVENT_GAP_DETECTED), gaps_before);
      gaps = env.expected_counter[EVENT_GAP_DETECTED];
      env.lossy_out.delete();

      // Packet index equals sequence, so the gap at 11 NACKs packet 10 alone
      due = cycle + 2;
      foreach (order[i]) begin
        env.craft_sequence(context_index, slot, int'(order[i]), 12, path, order[i], due);
        due += spacing[round];
      end
      env.crafted_sequence[path] = 13;
      wait_quiet(2000, $sformatf("SR-6 headers at a spacing of %0d cycles", spacing[round]));

      ahb_read(REG_COUNTERS + 12'(4 * EVENT_GAP_DETECTED), gaps_after);
      $display("SR-6: spacing %0d cycles, gap_detected %0d to %0d", spacing[round], gaps_before, gaps_after);
      if (gaps_after != gaps_before + 1)
        fail($sformatf("SR-6: %0d gaps for sequences 11, 10 and 12 at a spacing of %0d cycles, exactly one expected",
                       gaps_after - gaps_before, spacing[round]));
      if (env.expected_counter[EVENT_GAP_DETECTED] != gaps + 1 || env.rx_expected[path] != 13)
        fail($sformatf("SR-6: reference gave %0d gaps and expected sequence %0d",
                       env.expected_counter[EVENT_GAP_DETECTED] - gaps, env.rx_expected[path]));
      if (env.lossy_out.size() != 1) begin
        fail($sformatf("SR-6: %0d lossy NACKs on ao_, exactly one expected", env.lossy_out.size()));
      end else begin
        entry = env.lossy_out[0];
        if (entry.window_offset != 12'd10 || entry.hole_mask !== 32'h1 || int'(entry.path) != path)
          fail($sformatf("SR-6: lossy NACK %s, expected packet 10 alone on path %0d", env.describe_ack(entry), path));
      end
      if (env.contexts[context_index].state != CONTEXT_DONE)
        fail("SR-6: message did not complete in the reference");
    end
    check_counters();
    env.expect_no_nack = 1'b1;
  endtask

  // Case: a row whose bitmap fills completely with the base off a block
  // boundary, once in every bank, as each bank has its own search. Packet 40
  // comes after 41 to 167, so the search finds no zero and the base must step
  // to 168, not to the next block. The message runs to 299 so that any bit
  // left set below the base would hold back its completion.
  task automatic case_full_row();
    int context_index;
    int slot;
    int due;
    for (int bank = 0; bank < BANKS; bank++) begin
      $display("case: full bitmap row in bank %0d with the base at packet 40", bank);
      context_index = 90 * BANKS + bank;
      slot = 370 + bank;
      env.reserve_context(context_index, slot);
      due = cycle + 2;
      for (int packet = 0; packet < 40; packet++)
        env.craft(context_index, slot, packet, 299, CRAFTED_FIRST + packet % 8, 0, due++);
      for (int packet = 41; packet < 168; packet++)
        env.craft(context_index, slot, packet, 299, CRAFTED_FIRST + packet % 8, 0, due++);
      env.craft(context_index, slot, 40, 299, CRAFTED_FIRST + 8, 0, due++);
      for (int packet = 168; packet < 300; packet++)
        env.craft(context_index, slot, packet, 299, CRAFTED_FIRST + packet % 8, 0, due++);
      wait_quiet(4000, "full row");
      if (env.contexts[context_index].state != CONTEXT_DONE)
        fail("full-row message did not complete in the reference");
    end
    check_counters();
  endtask

  task automatic test_reorder();
    int start;
    int spacing [6];
    bring_up();
    configure(255, 0, 32'h10000, 4, path_range(0, 96), 2'b11);
    env.expect_no_nack = 1'b1;

    // Case P2: one path, headers 1, 2 and 3 cycles apart, no loss
    $display("case P2: one path into an idle bank, headers 1, 2 and 3 cycles apart");
    spacing = '{0, 1, 3, 6, 7, 9};
    env.reserve_context(41, 301);
    start = cycle + 2;
    for (int packet = 0; packet < 6; packet++)
      env.craft(41, 301, packet, 5, 240, 0, start + spacing[packet]);
    wait_quiet(2000, "P2 idle bank");

    $display("case P2: the same through a bank kept busy by a flood on another row");
    spacing = '{10, 11, 20, 22, 30, 33};
    env.reserve_context(42, 302);
    env.reserve_context(42 + BANKS, 303);
    start = cycle + 2;
    for (int packet = 0; packet < 64; packet++)
      env.craft(42, 302, packet, 63, CRAFTED_FIRST + packet % 8, 0, start + packet);
    for (int packet = 0; packet < 6; packet++)
      env.craft(42 + BANKS, 303, packet, 5, 241, 0, start + spacing[packet]);
    wait_quiet(4000, "P2 busy bank");

    // Loss inference runs ahead of the banks, so its read-write pairs meet here
    // whatever bank each header goes to
    $display("case P2: one path across every bank");
    for (int bank = 0; bank < BANKS; bank++)
      env.reserve_context(60 * BANKS + bank, 304 + bank);
    start = cycle + 2;
    for (int header = 0; header < 2 * BANKS; header++) begin
      env.craft(60 * BANKS + header % BANKS, 304 + header % BANKS, header / BANKS, 1, 242, 0, start);
      start += 1 + header % 3;
    end
    wait_quiet(2000, "P2 across banks");
    if (env.expected_counter[EVENT_GAP_DETECTED] != 0)
      fail("P2 headers were crafted with a gap");
    check_counters();
    case_sr6();
    case_full_row();

    // Loopback reordered across paths
    env.network_delay_min = 2;
    env.network_delay_max = 60;
    env.control_delay_max = 10;
    queue_peers(45, 16, 120, 5, 1'b0);
    wait_quiet(60000, "reordered traffic");
    finish_run();
  endtask

  // ==========================================================================
  // Run: bank_conflict
  // ==========================================================================

  int stream_first_cycle  = 0;
  int stream_first_serial = 0;

  task automatic mark_stream_start();
    int serial;
    serial = env.rx_serial;
    while (env.rx_serial == serial)
      @(posedge core_clk);
    stream_first_cycle = env.last_rx_cycle;
    stream_first_serial = env.rx_serial - 1;
  endtask

  task automatic check_stream(string what, real floor, real ceiling = 1.0);
    real rate;
    int headers;
    headers = env.rx_serial - stream_first_serial;
    rate = real'(headers - 1) / real'(env.last_rx_cycle - stream_first_cycle);
    $display("%s: %0d headers in %0d cycles, %0.3f per cycle", what, headers,
             env.last_rx_cycle - stream_first_cycle + 1, rate);
    if (rate < floor)
      fail($sformatf("%s took %0.3f headers per cycle, %0.2f required", what, rate, floor));
    if (rate > ceiling)
      fail($sformatf("%s took %0.3f headers per cycle, above %0.2f for one bank", what, rate, ceiling));
  endtask

  function automatic int context_at(int row, int bank);
    return row * BANKS + bank;
  endfunction

  // Packet k of every context in turn, one header per cycle
  task automatic crafted_interleave(int first_slot, int used [$]);
    int due;
    foreach (used[i])
      env.reserve_context(used[i], first_slot + i);
    due = cycle + 2;
    for (int packet = 0; packet < 32; packet++)
      foreach (used[i])
        env.craft(used[i], first_slot + i, packet, 31, CRAFTED_FIRST + (used.size() * packet + i) % 16, 0, due++);
  endtask

  // Five of every eight headers go to the top bank, offered at one per cycle
  // for 150 cycles. The bank takes one every second cycle, so rx_ready falls
  // until it catches up. The rate is reported and not judged, but every
  // header must be taken and every message must complete.
  task automatic case_overload();
    localparam int HEADERS = 150;
    localparam int LOADED_ROWS = 4;
    localparam int OTHER_ROWS = 2;
    int bank;
    int due;
    int target;
    int loaded;
    int other;
    int first_serial;
    int first_cycle;
    int last_cycle;
    int ready_low;
    int used [$];
    int order [$];
    int packets [$];
    int next [$];
    bit [7:0] pattern;
    real rate;

    bank = BANKS - 1;
    pattern = 8'b0110_1101;
    $display("case: bank %0d takes five of every eight headers for %0d headers at one per cycle", bank, HEADERS);

    // Four rows of the loaded bank, two rows of each other bank
    for (int row = 0; row < LOADED_ROWS; row++)
      used.push_back(context_at(40 + row, bank));
    for (int other_bank = 0; other_bank < BANKS; other_bank++)
      if (other_bank != bank)
        for (int row = 0; row < OTHER_ROWS; row++)
          used.push_back(context_at(40 + row, other_bank));
    foreach (used[i]) begin
      env.reserve_context(used[i], 460 + i);
      packets.push_back(0);
      next.push_back(0);
    end

    // Header order first, so every message knows its last packet
    loaded = 0;
    other = 0;
    for (int position = 0; position < HEADERS; position++) begin
      if (pattern[position % 8]) begin
        target = loaded % LOADED_ROWS;
        loaded++;
      end else begin
        target = LOADED_ROWS + other % (used.size() - LOADED_ROWS);
        other++;
      end
      order.push_back(target);
      packets[target]++;
    end

    first_serial = env.rx_serial;
    due = cycle + 2;
    foreach (order[position]) begin
      target = order[position];
      env.craft(used[target], 460 + target, next[target], packets[target] - 1, CRAFTED_FIRST + position % 16, 0,
                due++);
      next[target]++;
    end

    // Window from the first to the last transfer of the load
    ready_low = 0;
    while (env.rx_serial == first_serial && !env.failed)
      @(posedge core_clk);
    first_cycle = env.last_rx_cycle;
    while (env.rx_serial - first_serial < HEADERS && !env.failed && cycle - first_cycle < 2000) begin
      @(posedge core_clk);
      if (rx_ready !== 1'b1)
        ready_low++;
    end
    last_cycle = env.last_rx_cycle;
    if (env.rx_serial - first_serial != HEADERS)
      fail($sformatf("overload: %0d of %0d headers taken", env.rx_serial - first_serial, HEADERS));
    rate = real'(HEADERS) / real'(last_cycle - first_cycle + 1);
    $display("overload: rx headers per cycle %0.3f over %0d cycles, bank %0d", rate, last_cycle - first_cycle + 1,
             bank);
    $display("overload: %0d headers to bank %0d, %0d to the others, rx_ready low in %0d cycles", loaded, bank, other,
             ready_low);

    wait_quiet(4000, "overload");
    foreach (used[i])
      if (env.contexts[used[i]].state != CONTEXT_DONE || env.finals_by_slot[460 + i] != 1)
        fail($sformatf("overload: message of %0d packets on context %0d completed %0d times", packets[i], used[i],
                       env.finals_by_slot[460 + i]));
    check_counters();
  endtask

  // The first index past the range maps onto row 0 of bank 0 at either count.
  // It must be dropped there, not taken as that context's last packet, while
  // the last index of the range opens its own context.
  task automatic case_context_range();
    int first;
    int due;
    $display("case: headers to context %0d, the last of the range, and %0d, the first past it", CONTEXTS - 1,
             CONTEXTS);
    first = context_at(0, 0);
    env.reserve_context(first, 470);
    env.reserve_context(CONTEXTS - 1, 471);
    due = cycle + 2;
    for (int packet = 0; packet < 3; packet++)
      env.craft(first, 470, packet, 3, CRAFTED_FIRST + packet, 0, due++);
    env.craft(CONTEXTS, 470, 3, 3, CRAFTED_FIRST + 3, 0, due++);
    env.craft(CONTEXTS - 1, 471, 0, 0, CRAFTED_FIRST + 4, 0, due++);
    wait_quiet(2000, "context range");
    if (env.contexts[first].state != CONTEXT_ACTIVE || env.contexts[CONTEXTS - 1].state != CONTEXT_DONE)
      fail("context range: the reference took a header past the range");
    env.craft(first, 470, 3, 3, CRAFTED_FIRST + 5, 0, cycle + 1);
    wait_quiet(2000, "context range completion");
    if (env.finals_by_slot[470] != 1 || env.finals_by_slot[471] != 1)
      fail($sformatf("context range: %0d and %0d final ACKs for contexts %0d and %0d, one each expected",
                     env.finals_by_slot[470], env.finals_by_slot[471], first, CONTEXTS - 1));
    env.release_context(first);
    env.release_context(CONTEXTS - 1);
    check_counters();
  endtask

  // Case P1: rows X, Y, X of one bank on consecutive headers, the pause after
  // each triple stepping through 0 to 3 cycles to vary the read phase
  task automatic case_p1_rows();
    int row_x;
    int row_y;
    int due;
    $display("case P1: rows X, Y, X of bank 0 back to back");
    row_x = context_at(20, 0);
    row_y = context_at(21, 0);
    env.reserve_context(row_x, 322);
    env.reserve_context(row_y, 323);
    due = cycle + 2;
    for (int packet = 0; packet < 64; packet++) begin
      env.craft(row_x, 322, 2 * packet, 127, CRAFTED_FIRST + (3 * packet) % 16, 0, due++);
      env.craft(row_y, 323, packet, 63, CRAFTED_FIRST + (3 * packet + 1) % 16, 0, due++);
      env.craft(row_x, 322, 2 * packet + 1, 127, CRAFTED_FIRST + (3 * packet + 2) % 16, 0, due++);
      due += packet % 4;
    end
    wait_quiet(6000, "P1 rows X, Y, X");
    if (env.contexts[row_x].state != CONTEXT_DONE || env.contexts[row_y].state != CONTEXT_DONE)
      fail("P1 messages did not complete in the reference");
  endtask

  // Case P1: a stream to one row keeps bank 0 busy, so every sweep read in it is
  // forced and lands between two packets of that row. The witness context has a
  // hole, and its sweep NACK shows that sweeps ran during the stream.
  task automatic case_p1_sweep();
    int witness;
    int stream;
    int due;
    int sweeps;
    int start;
    $display("case P1: sweeps forced between packets of one row");
    ahb_write(REG_SWEEP, 32'd1024);
    env.expect_no_nack = 1'b0;
    witness = context_at(22, 0);
    stream = context_at(23, 0);
    env.reserve_context(witness, 324);
    env.reserve_context(stream, 325);
    sweeps = env.sweep_nacks;
    due = cycle + 2;
    env.craft(witness, 324, 0, 2, CRAFTED_FIRST + 20, 0, due++);
    env.craft(witness, 324, 2, 2, CRAFTED_FIRST + 20, 0, due++);
    start = due;
    for (int packet = 0; packet < 2000; packet++)
      env.craft(stream, 325, packet, 1999, CRAFTED_FIRST + packet % 16, 0, due++);
    while (env.contexts[stream].state != CONTEXT_DONE && !env.failed && cycle - start < 12000)
      @(posedge core_clk);
    if (env.contexts[stream].state != CONTEXT_DONE)
      fail("P1 stream did not complete");
    $display("P1 stream: 2000 headers in %0d cycles, %0d sweep NACKs for the witness during it", cycle - start,
             env.sweep_nacks - sweeps);
    if (env.sweep_nacks == sweeps || env.last_sweep_nack < start)
      fail("no sweep NACK while bank 0 was kept busy by one row");
    env.craft(witness, 324, 1, 2, CRAFTED_FIRST + 20, 0, cycle + 1);
    wait_quiet(4000, "P1 witness");
    ahb_write(REG_SWEEP, 32'h10000);
    env.expect_no_nack = 1'b1;
  endtask

  task automatic test_bank_conflict();
    int due;
    int one_row;
    int drop_row;
    int short_row;
    int used [$];
    bring_up();
    configure(255, 0, 32'h10000, 4, path_range(0, 96), 2'b11);
    env.expect_no_nack = 1'b1;

    // One row back to back, with duplicates one and two cycles behind their originals
    one_row = context_at(2, 2 % BANKS);
    env.reserve_context(one_row, 310);
    due = cycle + 2;
    for (int packet = 0; packet < 128; packet++) begin
      env.craft(one_row, 310, packet, 127, CRAFTED_FIRST + packet % 16, 0, due++);
      if (packet == 10)
        env.craft(one_row, 310, 10, 127, CRAFTED_FIRST + 20, 0, due++);
      if (packet == 20)
        env.craft(one_row, 310, 19, 127, CRAFTED_FIRST + 21, 0, due++);
    end
    mark_stream_start();
    wait_quiet(4000, "one-row stream");
    check_stream("one row", 0.49, 0.6);

    // One bank, four rows interleaved
    used = '{context_at(4, 0), context_at(5, 0), context_at(8, 0), context_at(9, 0)};
    crafted_interleave(311, used);
    mark_stream_start();
    wait_quiet(4000, "one-bank stream");
    check_stream("one bank", 0.49, 0.6);

    // Every bank, two rows each, banks in turn
    used.delete();
    for (int row = 12; row < 14; row++)
      for (int bank = 0; bank < BANKS; bank++)
        used.push_back(context_at(row, bank));
    crafted_interleave(330, used);
    mark_stream_start();
    wait_quiet(4000, "all-bank stream");
    check_stream("all banks", 0.95);
    check_counters();
    case_overload();

    // Out of window and past the last packet
    drop_row = context_at(16, 1);
    short_row = context_at(17, 1);
    env.reserve_context(drop_row, 320);
    env.reserve_context(short_row, 321);
    due = cycle + 2;
    for (int packet = 0; packet < 10; packet++)
      env.craft(drop_row, 320, packet, 200, CRAFTED_FIRST + packet % 16, 0, due++);
    env.craft(drop_row, 320, 140, 200, CRAFTED_FIRST + 16, 0, due++);
    for (int packet = 0; packet < 3; packet++)
      env.craft(short_row, 321, packet, 3, CRAFTED_FIRST + 17, 0, due++);
    env.craft(short_row, 321, 7, 3, CRAFTED_FIRST + 17, 0, due++);
    env.craft(short_row, 321, 3, 3, CRAFTED_FIRST + 17, 0, due++);
    for (int packet = 10; packet <= 200; packet++)
      env.craft(drop_row, 320, packet, 200, CRAFTED_FIRST + packet % 16, 0, due++);
    wait_quiet(6000, "window drops");

    case_p1_rows();
    case_p1_sweep();
    check_counters();
    case_context_range();

    // Loopback with every context in bank 0
    env.context_bank = 0;
    queue_peers(24, 30, 90, 5, 1'b0);
    wait_quiet(40000, "one-bank loopback");
    finish_run();
  endtask

  // ==========================================================================
  // Run: backpressure
  // ==========================================================================

  // ao_ready is held low until the out queue, the record queues and the bank
  // FIFOs are full. The FIFOs then hold duplicates, which the banks drain
  // faster than one per cycle once ao_ready rises.
  task automatic case_out_queue_full();
    int due;
    int finals;
    int duplicate_row [BANKS];
    $display("case: out queue filled with ao_ready low, then duplicates from every bank");
    finals = 90;
    ao_stall_cycles = 1000000;
    due = cycle + 2;
    for (int bank = 0; bank < BANKS; bank++) begin
      duplicate_row[bank] = context_at(130, bank);
      env.reserve_context(duplicate_row[bank], 340 + bank);
      env.craft(duplicate_row[bank], 340 + bank, 0, 1, CRAFTED_FIRST + 16 + bank, 0, due++);
    end
    for (int index = 0; index < finals; index++) begin
      env.reserve_context(300 + index, 350 + index);
      env.craft(300 + index, 350 + index, 0, 0, CRAFTED_FIRST + index % 16, 0, due++);
    end
    for (int copy = 0; copy < 40; copy++)
      for (int bank = 0; bank < BANKS; bank++)
        env.craft(duplicate_row[bank], 340 + bank, 0, 1, CRAFTED_FIRST + 16 + bank, 0, due++);
    for (int bank = 0; bank < BANKS; bank++)
      env.craft(duplicate_row[bank], 340 + bank, 1, 1, CRAFTED_FIRST + 16 + bank, 0, due++);
    wait_core(500);
    if (rx_ready !== 1'b0)
      fail("rx_ready still high with the out queue held full");
    ao_stall_cycles = 0;
    wait_quiet(8000, "out queue drain");
    check_counters();
  endtask

  // Single-packet messages to bank 2 alone, with ao_ready high half the time.
  // The out queue stays full, so bank 2 stops and restarts with its FIFO near
  // full while headers keep arriving, and every header opens its context.
  task automatic case_bank_restarts();
    int due;
    int bank;
    $display("case: opening headers into one bank while the out queue throttles it");
    bank = 2 % BANKS;
    ao_ready_percent = 50;
    due = cycle + 2;
    for (int round = 0; round < 4; round++)
      for (int row = 0; row < 100; row++) begin
        env.reserve_context(context_at(row, bank), 440 + round);
        env.craft(context_at(row, bank), 440 + round, 0, 0, CRAFTED_FIRST + row % 16, 0, due++);
      end
    wait_quiet(8000, "bank restarts");
    ao_ready_percent = 100;
    check_counters();
  endtask

  task automatic test_backpressure();
    bring_up();
    configure(255, 0, 32'h10000, 4, path_range(0, 96), 2'b11);
    env.expect_no_nack = 1'b1;
    case_out_queue_full();
    case_bank_restarts();
    pd_ready_percent = 60;
    ao_ready_percent = 50;
    sd_valid_percent = 40;
    rx_valid_percent = 70;
    env.network_delay_min = 2;
    env.network_delay_max = 30;
    env.control_delay_min = 1;
    env.control_delay_max = 40;
    void'(env.queue_send_bytes(0, 0, group_code(0, 5), 1'b1));
    void'(env.queue_send_bytes(1, 1, group_code(32, 5), 1'b1));
    void'(env.queue_send_bytes(2, 4096, group_code(64, 5), 1'b0));
    void'(env.queue_send_bytes(0, 4097, group_code(0, 5), 1'b1));
    void'(env.queue_send_bytes(1, 8192, group_code(32, 5), 1'b0));
    queue_peers(18, 1, 80, 5, 1'b0);
    queue_peers(18, 1, 80, 5, 1'b1);
    wait_quiet(60000, "backpressure traffic");
    finish_run();
  endtask

  // ==========================================================================
  // Run: window
  // ==========================================================================

  // Case M4: the send stops at its window edge with nothing delivered. The lost
  // packets are misrouted rather than dropped, so the probe arrives without a gap
  // flag and only the sweep can NACK the first 128 packets.
  task automatic case_m4();
    int index;
    int sweeps;
    int ordered;
    send_record record;
    $display("case M4: first 128 packets of 300 lost, recovered through a probe and the sweep");
    sweeps = env.sweep_nacks;
    ordered = env.sweep_order_checks;
    index = env.queue_send(0, 300, group_code(0, 6), 1'b0);
    record = env.sends[index];
    record.misroute_drops = 1'b1;
    for (int packet = 0; packet < WINDOW_PACKETS; packet++)
      record.drop_first[packet] = 1'b1;
    wait_quiet(40000, "M4 message");
    $display("earliest probe %0d cycles after the age restarted", env.earliest_probe);
    $display("M4: %0d probes, %0d sweep NACKs, completed at cycle %0d", record.probes, env.sweep_nacks - sweeps,
             record.finish_cycle);
    if (!record.completed || record.probes == 0 || env.sweep_nacks - sweeps < 4)
      fail("M4 message did not complete through a probe and a sweep of all four blocks");
    if (env.sweep_order_checks - ordered < 3)
      fail($sformatf("M4: %0d sweep NACKs judged against an earlier entry of their visit, 3 expected",
                     env.sweep_order_checks - ordered));
    check_counters();
  endtask

  // Every send of the list must stand exactly at its window edge
  task automatic expect_window_edges(int sends [$], int bases [$], string what);
    foreach (sends[i])
      if (env.sends[sends[i]].next_packet != bases[i] + WINDOW_PACKETS)
        fail($sformatf("%s: send %0d issued up to packet %0d with window base %0d, packet %0d expected", what,
                       sends[i], env.sends[sends[i]].next_packet - 1, bases[i], bases[i] + WINDOW_PACKETS - 1));
  endtask

  // Eight sends fill every segmenter context and stop at their window edges,
  // the receiver's ACKs held back. A cumulative ACK is then injected for one
  // send at a time, and only that send may move on. With packets delivered in
  // order the receiver's ACKs carry bases at block boundaries, so the injected
  // bases 5 and 10 give base + 127 low bits that those ACKs never give.
  task automatic case_window_edges();
    int sends [$];
    int bases [$];
    int start;
    $display("case: eight sends at their window edges, ACKs injected for one at a time");
    for (int index = 0; index < ACTIVE_SENDS; index++) begin
      sends.push_back(env.queue_send(index % 3, 180, group_code(16 * index, 4), 1'b0));
      bases.push_back(0);
      env.sends[sends[index]].ack_delay = 3000;
    end
    start = cycle;
    foreach (sends[i])
      while (env.sends[sends[i]].next_packet < WINDOW_PACKETS && cycle - start < 3000 && !env.failed)
        @(posedge core_clk);
    wait_core(50);
    expect_window_edges(sends, bases, "window base 0");

    foreach (sends[i]) begin
      bases[i] = (i % 2 == 0) ? 5 : 10;
      env.inject_ack(ACK_CUMULATIVE, env.sends[sends[i]].slot, bases[i], '0, 16 * i);
      start = cycle;
      while (env.sends[sends[i]].next_packet < bases[i] + WINDOW_PACKETS && cycle - start < 200 && !env.failed)
        @(posedge core_clk);
      wait_core(30);
      expect_window_edges(sends, bases, $sformatf("ACK for send %0d", sends[i]));
    end

    foreach (sends[i])
      env.sends[sends[i]].ack_delay = -1;
    wait_quiet(20000, "window edge sends");
    check_counters();
  endtask

  // A send waits at its window edge and hears nothing from the far end. It
  // then gets 48 single-hole NACKs on consecutive cycles, which the in queue
  // must dispatch one per cycle, and after that a cumulative ACK right behind
  // NACKs that find the retransmit unit busy.
  task automatic case_nack_dispatch();
    localparam int NACKS = 48;
    localparam int NACK_SPAN = 64;
    localparam int LEAD_NACKS = 4;
    localparam int ACK_BOUND = 20;
    int index;
    int start;
    int first;
    int prompt;
    int last;
    int ack;
    int resume;
    send_record record;
    $display("case: %0d NACKs on consecutive cycles for a send at its window edge", NACKS);
    ahb_write(REG_PROBE, 32'd0);
    ahb_write(REG_SWEEP, 32'hF_FFFF);
    // The far end's ACKs are held until the case releases them
    index = env.queue_send_bytes(0, 1000 * 4096, group_code(0, 6), 1'b0);
    record = env.sends[index];
    record.ack_delay = 1000000;
    start = cycle;
    while (record.next_packet < WINDOW_PACKETS && !env.failed && cycle - start < 2000)
      @(posedge core_clk);
    wait_core(50);
    expect_window_edges('{index}, '{0}, "NACK dispatch");

    // One hole each, packets 0 to 47
    first = record.control_cycles.size();
    for (int packet = 0; packet < NACKS; packet++)
      env.inject_ack(ACK_NACK, record.slot, packet, 32'h1, record.group_first);
    start = cycle;
    while (record.retransmit_cycles.size() < NACKS && !env.failed && cycle - start < 1000)
      @(posedge core_clk);
    if (record.control_cycles.size() != first + NACKS ||
        record.control_cycles[first + NACKS - 1] - record.control_cycles[first] != NACKS - 1)
      fail($sformatf("NACK dispatch: %0d NACKs not taken on consecutive cycles with the in queue below its depth",
                     NACKS));
    if (record.retransmit_cycles.size() < NACKS)
      fail($sformatf("NACK dispatch: %0d of %0d retransmits left in 1000 cycles", record.retransmit_cycles.size(),
                     NACKS));
    prompt = 0;
    foreach (record.retransmit_cycles[i])
      if (record.retransmit_cycles[i] - record.control_cycles[first] <= NACK_SPAN)
        prompt++;
    last = record.retransmit_cycles[NACKS - 1] - record.control_cycles[first];
    $display("NACK dispatch: %0d retransmits, the last %0d cycles after the first NACK", NACKS, last);
    if (prompt < NACKS)
      fail($sformatf("NACK dispatch: %0d of %0d retransmits left within %0d cycles of the first NACK, the last %0d cycles after it",
                     prompt, NACKS, NACK_SPAN, last));

    // The ACK must not wait for the send-table reads of the NACKs ahead. From
    // its transfer edge, packet 128 needs 11 more edges: the in queue's macro
    // write, read and read register, the dispatch, the segmenter's base, T0 to
    // T4 and the pd_ transfer. Each of the four retransmits can take T0 ahead
    // of it, which gives 15, and the bound leaves five cycles to spare.
    wait_core(30);
    first = record.control_cycles.size();
    for (int packet = NACKS; packet < NACKS + LEAD_NACKS; packet++)
      env.inject_ack(ACK_NACK, record.slot, packet, 32'h1, record.group_first);
    env.inject_ack(ACK_CUMULATIVE, record.slot, 32, '0, record.group_first);
    start = cycle;
    while (record.next_packet <= WINDOW_PACKETS && !env.failed && cycle - start < 1000)
      @(posedge core_clk);
    if (record.next_packet <= WINDOW_PACKETS || record.control_cycles.size() <= first + LEAD_NACKS)
      fail("NACK dispatch: the window did not move after a cumulative ACK to base 32");
    ack = record.control_cycles[first + LEAD_NACKS];
    resume = record.issue_cycles[WINDOW_PACKETS] - ack;
    $display("NACK dispatch: packet %0d left %0d cycles after the ACK behind %0d NACKs", WINDOW_PACKETS, resume,
             LEAD_NACKS);
    if (resume > ACK_BOUND)
      fail($sformatf("NACK dispatch: packet %0d left %0d cycles after a cumulative ACK behind %0d NACKs, bound %0d",
                     WINDOW_PACKETS, resume, LEAD_NACKS, ACK_BOUND));

    record.ack_delay = -1;
    env.release_control(index);
    wait_quiet(20000, "NACK dispatch send");
    ahb_write(REG_SWEEP, 32'd1024);
    ahb_write(REG_PROBE, 32'd2);
    check_counters();
  endtask

  task automatic test_window();
    int longest;
    int tail_lost;
    bring_up();
    configure(255, 0, 1024, 2, path_range(0, 128), 2'b11);
    env.network_delay_min = 5;
    env.network_delay_max = 5;

    // Maximum length with slow ACKs, so the window closes
    longest = env.queue_send_bytes(0, 16777215, group_code(0, 6), 1'b0);
    env.sends[longest].ack_delay = 150;
    tail_lost = env.queue_send(1, 300, group_code(64, 5), 1'b0);
    env.sends[tail_lost].drop_first[env.sends[tail_lost].last] = 1'b1;
    void'(env.queue_send_bytes(2, 129 * 4096, group_code(96, 5), 1'b0));
    env.window_watch = 1'b1;
    wait_quiet(60000, "window traffic");
    env.window_watch = 1'b0;
    $display("window use: longest idle inside the window %0d cycles", env.longest_window_idle);

    if (env.sends[longest].last != 4095 || !env.sends[longest].completed)
      fail("maximum-length message did not complete");
    if (env.sends[longest].window_closed == 0)
      fail("maximum-length message never reached its window edge");
    $display("maximum-length message: %0d packets issued at the window edge", env.sends[longest].window_closed);
    if (!env.sends[tail_lost].completed)
      fail("message with its last packet lost did not complete");
    check_counters();

    case_m4();
    case_window_edges();
    case_nack_dispatch();
    finish_run();
  endtask

  // ==========================================================================
  // Run: total_loss
  // ==========================================================================

  // ==========================================================================
  // Slot reuse cases
  // ==========================================================================

  // Every message of these cases takes slot 0, the lowest free one, on a context
  // chosen by the case
  function automatic int queue_bound(int peer, int packets, int context_index);
    int index;
    index = env.queue_send(peer, packets, group_code(16 * peer, 4), 1'b0);
    env.sends[index].bound_context = context_index;
    return index;
  endfunction

  task automatic wait_send(int index, int limit, string what);
    int start;
    start = cycle;
    while (!env.sends[index].completed && !env.failed) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        env.report_open_sends();
        fail($sformatf("%s not finished after %0d cycles", what, limit));
      end
    end
  endtask

  task automatic wait_first_packet(int index);
    while (env.sends[index].next_packet == 0 && !env.failed)
      @(posedge core_clk);
  endtask

  task automatic expect_slot_zero(string what, int messages [$]);
    string generations;
    generations = "";
    foreach (messages[i]) begin
      if (env.sends[messages[i]].slot != 0)
        fail($sformatf("%s: send %0d took slot %0d, not slot 0", what, messages[i], env.sends[messages[i]].slot));
      generations = {generations, $sformatf(" %0d", env.sends[messages[i]].generation)};
    end
    $display("%s: slot 0, generations%s", what, generations);
  endtask

  // A message holds its final ACK back and its probes in the network, then
  // completes at the sender with the probes still held. The in queue frees the
  // slot some cycles after the final ACK's transfer, so the next descriptor waits.
  task automatic send_with_held_probes(int index, int probes, string what);
    env.sends[index].ack_delay = 2200;
    env.sends[index].hold_probes = 1'b1;
    wait_send(index, 8000, what);
    env.sends[index].ack_delay = -1;
    wait_core(100);
    if (env.held_probes.size() < probes)
      fail($sformatf("%s: %0d probes held, %0d needed", what, env.held_probes.size(), probes));
  endtask

  task automatic case_m1();
    int first;
    int second;
    int drops;
    int start;
    int duplicates;
    int released;
    $display("case M1: new message on slot 0 to the context of the completed one");
    first = queue_bound(0, 1, 600);
    wait_quiet(6000, "M1 first message");
    second = queue_bound(1, 24, 600);
    env.sends[second].drop_first[0] = 1'b1;
    env.sends[second].drop_first[23] = 1'b1;
    wait_quiet(12000, "M1 second message");
    expect_slot_zero("M1", '{first, second});
    check_counters();

    // The first probe finds the context done and is answered with the old
    // generation's final ACK, which the sender must drop. The rest arrive after
    // the new message opened the context and are stale.
    $display("case M1: late final ACK, slot 0 reused, then the old probe answered with the final ACK again");
    first = queue_bound(0, 1, 601);
    send_with_held_probes(first, 2, "M1 first message");
    second = queue_bound(1, 24, 601);
    env.sends[second].drop_first[5] = 1'b1;
    env.sends[second].drop_first[23] = 1'b1;
    drops = env.generation_drops;
    wait_first_packet(second);
    void'(env.release_probes(1));
    wait_core(40);
    void'(env.release_probes(8));
    wait_quiet(12000, "M1 second message after late probes");
    expect_slot_zero("M1 late probes", '{first, second});
    $display("M1 late final ACK: %0d ACK/NACK of the earlier generation dropped at the sender",
             env.generation_drops - drops);
    if (env.generation_drops == drops)
      fail("M1: the old final ACK never reached the sender while the new message held the slot");
    check_counters();

    // The next message loses packet 0 and opens the context with packet 1. A
    // probe of the earlier message taken there would stand in for packet 0.
    $display("case M1: late probe after the next message opened the context without its packet 0");
    first = queue_bound(0, 1, 605);
    send_with_held_probes(first, 1, "M1 first message");
    second = queue_bound(1, 24, 605);
    env.sends[second].misroute_drops = 1'b1;
    env.sends[second].drop_first[0] = 1'b1;
    start = cycle;
    while (env.contexts[605].owner != second && !env.failed && cycle - start < 2000)
      @(posedge core_clk);
    if (env.contexts[605].owner != second || env.contexts[605].has(0))
      fail("M1: the next message did not open the context without its packet 0");
    duplicates = env.expected_counter[EVENT_RX_DUPLICATE];
    released = env.release_probes(8);
    start = cycle;
    while (env.expected_counter[EVENT_RX_DUPLICATE] - duplicates < released && !env.failed && cycle - start < 40)
      @(posedge core_clk);
    if (env.expected_counter[EVENT_RX_DUPLICATE] - duplicates != released)
      fail($sformatf("M1: %0d of %0d late probes taken as stale", env.expected_counter[EVENT_RX_DUPLICATE] - duplicates,
                     released));
    if (env.contexts[605].owner != second || env.contexts[605].state != CONTEXT_ACTIVE || env.contexts[605].has(0))
      fail("M1: a late probe changed the context of the next message");
    $display("M1 stale probe: %0d late probes on the active context, packet 0 still missing", released);
    wait_quiet(12000, "M1 second message after a stale probe");
    expect_slot_zero("M1 stale probe", '{first, second});
    check_counters();
  endtask

  // The third message is two generations ahead of the done context and is stale
  // there. A one-packet message of another slot then takes the context over, so
  // the third message's next probe opens it and the sweep recovers the rest.
  task automatic case_m2();
    int first;
    int second;
    int third;
    $display("case M2: three messages on slot 0, the first and third to one context");
    first = queue_bound(0, 2, 602);
    wait_quiet(6000, "M2 first message");
    second = queue_bound(1, 1, 603);
    wait_quiet(6000, "M2 second message");
    third = queue_bound(2, 3, 602);
    while (env.sends[third].probes < 1 && !env.failed)
      @(posedge core_clk);
    wait_core(40);
    if (env.sends[third].completed || env.contexts[602].generation == env.sends[third].generation)
      fail("M2: the third message was taken by the context of the first");
    env.reserve_context(602, 500);
    env.craft(602, 500, 0, 0, CRAFTED_FIRST, 0, cycle + 1);
    wait_quiet(12000, "M2 third message");
    expect_slot_zero("M2", '{first, second, third});
    check_counters();
  endtask

  task automatic case_m3();
    int first;
    int second;
    int third;
    $display("case M3: probe of a completed message after the next message of its slot completed");
    first = queue_bound(0, 1, 604);
    send_with_held_probes(first, 1, "M3 first message");
    second = queue_bound(1, 4, 604);
    wait_quiet(6000, "M3 second message");
    void'(env.release_probes(8));
    wait_quiet(2000, "M3 late probes");
    third = queue_bound(2, 2, 604);
    wait_quiet(6000, "M3 third message");
    expect_slot_zero("M3", '{first, second, third});
    if (env.contexts[604].owner != third || env.contexts[604].state != CONTEXT_DONE)
      fail("M3: the third message did not complete on its context");
    check_counters();
  endtask

  // Crafted headers with every generation step against an active and a done
  // context. Each one that the context does not take comes with a gap, so its
  // empty lossy NACK shows the header's generation bit.
  task automatic case_generation_rules();
    int row;
    int path;
    int due;
    int done_steps [4];
    $display("case generation steps 0 to 3 against active and done contexts");
    row = 610;
    path = CRAFTED_FIRST + 4;
    env.reserve_context(row, 501);
    due = cycle + 2;
    env.craft(row, 501, 0, 3, path, 0, due++, 1);
    env.craft(row, 501, 1, 3, path, 0, due++, 1);
    for (int step = 1; step < 4; step++) begin
      env.craft(row, 501, 2, 3, path, 1, due, (1 + step) % 4);
      due += 3;
    end
    env.craft(row, 501, 2, 3, path, 0, due++, 1);
    env.craft(row, 501, 3, 3, path, 0, due++, 1);
    wait_quiet(2000, "generations against an active context");

    // Stale steps first, as the next message reopens the context
    done_steps = '{2, 3, 0, 1};
    due = cycle + 2;
    foreach (done_steps[i]) begin
      env.craft(row, 501, 0, 0, path, done_steps[i] > 1, due, (1 + done_steps[i]) % 4);
      due += 3;
    end
    env.craft(row, 502, 0, 0, path, 0, due++, 3);
    env.craft(MISROUTED, 503, 0, 0, path, 1, due++, 1);
    wait_quiet(2000, "generations against a done context");
    if (env.contexts[row].slot != 502 || env.contexts[row].generation != 3 ||
        env.contexts[row].state != CONTEXT_DONE)
      fail("generation rules: the reference ended in the wrong context state");
    check_counters();
    env.release_context(row);
  endtask

  // Every slot outstanding at once, final ACKs held back, then the slots
  // freed and taken again
  task automatic case_all_slots();
    int index [$];
    int reuse [$];
    int start;
    $display("case: all 512 slots outstanding, then reused");
    ahb_write(REG_PROBE, 32'd0);
    for (int i = 0; i < 512; i++) begin
      index.push_back(env.queue_send(i % 3, 1, group_code(16 * (i % 3), 4), 1'b0));
      env.sends[index[$]].ack_delay = 1500 + 2 * i;
    end
    for (int i = 0; i < 8; i++)
      reuse.push_back(env.queue_send(i % 3, 2, group_code(16 * (i % 3), 4), 1'b0));
    start = cycle;
    while (env.sends[index[511]].slot < 0 && !env.failed && cycle - start < 20000)
      @(posedge core_clk);
    if (env.sends[index[511]].slot != 511 || env.sends[reuse[0]].accepted)
      fail("the 512th send did not take slot 511 with every lower slot outstanding");
    wait_quiet(40000, "all slots");
    foreach (index[i])
      if (env.sends[index[i]].slot != i)
        fail($sformatf("send %0d of the full set took slot %0d", i, env.sends[index[i]].slot));
    ahb_write(REG_PROBE, 32'd2);
    check_counters();
  endtask

  // Every slot outstanding with probes on and its final ACK held back. Each
  // slot keeps its own age, so each must be probed, no sooner than two
  // intervals after its descriptor (checked at every probe) or after its
  // previous probe. The age restarts when the walker hands the probe on, a few
  // cycles ahead of its pd_ transfer, hence the slack. Probes are turned off
  // once every slot has had two, because a probe may still issue just after
  // the final ACK that frees its slot (order free) and the bench would take it
  // as too early.
  task automatic case_slot_probes();
    localparam int INTERVAL = 512;
    localparam int SLACK = 64;
    int index [$];
    int start;
    int waiting;
    int probes;
    int closest;
    int spacing;
    send_record record;
    $display("case: all 512 slots outstanding and probed");
    ahb_write(REG_SWEEP, INTERVAL);
    ahb_write(REG_PROBE, 32'd3);
    for (int i = 0; i < 512; i++) begin
      index.push_back(env.queue_send(i % 3, 1, group_code(16 * (i % 3), 4), 1'b0));
      env.sends[index[$]].ack_delay = 12000;
    end
    start = cycle;
    waiting = 512;
    while (waiting > 0 && !env.failed && cycle - start < 11000) begin
      wait_core(64);
      waiting = 0;
      foreach (index[i])
        if (env.sends[index[i]].probes < 2)
          waiting++;
    end
    $display("probe case: every slot probed twice by cycle %0d, %0d cycles into the case", cycle, cycle - start);
    ahb_write(REG_PROBE, 32'd0);
    wait_quiet(40000, "probed slots");

    probes = 0;
    closest = -1;
    foreach (index[i]) begin
      record = env.sends[index[i]];
      if (record.slot != i)
        fail($sformatf("probe case: send %0d of the full set took slot %0d", i, record.slot));
      if (record.probes < 2)
        fail($sformatf("probe case: slot %0d probed %0d times in %0d cycles, twice expected", record.slot,
                       record.probes, cycle - start));
      probes += record.probes;
      for (int probe = 1; probe < record.probe_cycles.size(); probe++) begin
        spacing = record.probe_cycles[probe] - record.probe_cycles[probe - 1];
        if (closest < 0 || spacing < closest)
          closest = spacing;
        if (spacing < 2 * INTERVAL - SLACK)
          fail($sformatf("probe case: slot %0d probed again %0d cycles after its previous probe, two intervals of %0d needed",
                         record.slot, spacing, INTERVAL));
      end
    end
    $display("probe case: %0d probes over 512 slots, closest two of one slot %0d cycles apart", probes, closest);
    ahb_write(REG_SWEEP, 32'd256);
    ahb_write(REG_PROBE, 32'd2);
    check_counters();
  endtask

  // Slots whose number has bit 1 set complete early and are taken again while
  // the slot two away still waits for its final ACK, so the two hold
  // generations of opposite parity when those ACKs arrive. An in queue that
  // read the generation of the wrong slot drops them and the completion count
  // falls short.
  task automatic case_slot_parity();
    int held [$];
    int reuse [$];
    int last_reuse;
    int first_late;
    $display("case: slots two apart on opposite generation parity");
    ahb_write(REG_PROBE, 32'd0);
    for (int i = 0; i < 512; i++) begin
      held.push_back(env.queue_send(i % 3, 1, group_code(16 * (i % 3), 4), 1'b0));
      env.sends[held[$]].ack_delay = (i % 4 >= 2) ? 1500 : 4000;
    end
    for (int i = 0; i < 256; i++) begin
      reuse.push_back(env.queue_send(i % 3, 1, group_code(16 * (i % 3), 4), 1'b0));
      env.sends[reuse[$]].ack_delay = 2000;
    end
    wait_quiet(40000, "slot parity");

    foreach (held[i])
      if (env.sends[held[i]].slot != i)
        fail($sformatf("parity case: send %0d of the full set took slot %0d", i, env.sends[held[i]].slot));
    foreach (reuse[i])
      if (env.sends[reuse[i]].slot % 4 < 2)
        fail($sformatf("parity case: reuse %0d took slot %0d, whose bit 1 is clear", i, env.sends[reuse[i]].slot));

    // Every reuse must be under way before the first held slot frees
    last_reuse = 0;
    foreach (reuse[i])
      if (env.sends[reuse[i]].accept_cycle > last_reuse)
        last_reuse = env.sends[reuse[i]].accept_cycle;
    first_late = cycle;
    foreach (held[i])
      if (i % 4 < 2 && env.sends[held[i]].finish_cycle < first_late)
        first_late = env.sends[held[i]].finish_cycle;
    if (last_reuse >= first_late)
      fail($sformatf("parity case: last reuse accepted at cycle %0d, first held slot freed at %0d", last_reuse,
                     first_late));
    $display("parity case: 256 slots reused by cycle %0d, held slots freed from cycle %0d", last_reuse, first_late);
    ahb_write(REG_PROBE, 32'd2);
    check_counters();
  endtask

  task automatic test_total_loss();
    int lost [9];
    int late_ack;
    bring_up();
    configure(255, 0, 256, 2, path_range(0, 48), 2'b11);
    env.network_delay_min = 5;
    env.network_delay_max = 5;

    // Slots 0 to 8 all go silent
    lost[0] = env.queue_send(0, 1, group_code(0, 4), 1'b0);
    lost[1] = env.queue_send(1, 20, group_code(16, 4), 1'b0);
    lost[2] = env.queue_send(2, 3, group_code(32, 4), 1'b0);
    for (int i = 3; i < 9; i++)
      lost[i] = env.queue_send(i % 3, 1 + i % 4, group_code(16 * (i % 3), 4), 1'b0);
    foreach (lost[i])
      env.sends[lost[i]].drop_all_first = 1'b1;

    // Its final ACK is held back until probes have reached the completed context
    late_ack = env.queue_send(0, 5, group_code(0, 4), 1'b0);
    env.sends[late_ack].ack_delay = 1400;
    wait_quiet(40000, "total loss recovery");

    foreach (lost[i])
      if (env.sends[lost[i]].probes == 0)
        fail($sformatf("send %0d recovered without a probe", lost[i]));
    if (env.sends[late_ack].probes == 0 || env.finals_by_slot[env.sends[late_ack].slot] < 2)
      fail("probe of a completed message was not answered with the final ACK again");
    check_counters();

    case_generation_rules();
    case_m1();
    case_m2();
    case_m3();
    case_all_slots();
    case_slot_parity();
    case_slot_probes();
    walk_required = 1'b1;
    finish_run();
  endtask

  // ==========================================================================
  // Run: strip
  // ==========================================================================

  task automatic wait_burst(int count);
    while (env.burst_count < count && !env.failed)
      @(posedge core_clk);
  endtask

  // Paths of one parity only, odd then even, so every T3 write lands in one
  // macro and a refill of another path must wait for a cycle with that macro
  // free. Every refill still lands, so each path gives token_max picks per
  // walk of the refill engine.
  task automatic case_refill_lanes();
    int tokens;
    int walks;
    int picks;
    int picks_at_start [16];
    logic [255:0] enables;
    tokens = 4;
    walks = 6;
    for (int parity = 1; parity >= 0; parity--) begin
      $display("case: refills of paths %0d, %0d to %0d while T3 writes their macro", parity, parity + 2, parity + 14);
      enables = '0;
      for (int path = parity; path < 16; path += 2)
        enables[path] = 1'b1;
      for (int word = 0; word < 8; word++)
        ahb_write(REG_PATH_ENABLE + 12'(4 * word), enables[32 * word +: 32]);
      ahb_write(REG_TOKENS, {8'd0, 16'd0, 8'(tokens)});
      wait_core(300);
      void'(env.queue_send(0, 400, group_code(0, 4), 1'b0));
      wait_core(300);

      for (int path = 0; path < 16; path++)
        picks_at_start[path] = env.path_picks[path];
      wait_core(256 * walks);
      for (int path = parity; path < 16; path += 2) begin
        picks = env.path_picks[path] - picks_at_start[path];
        $display("refill lanes: path %0d picked %0d times in %0d walks", path, picks, walks);
        if (picks < tokens * (walks - 2) || picks > tokens * (walks + 1))
          fail($sformatf("path %0d picked %0d times in %0d cycles, %0d tokens per walk of %0d cycles", path, picks,
                         256 * walks, tokens, 256));
      end

      ahb_write(REG_TOKENS, {8'd0, 16'd0, 8'd255});
      wait_quiet(20000, "refill lanes");
    end
  endtask

  // Four packets of one path wait behind pd_ready while token_max goes to 0
  // and the refill walk passes the path. The walk leaves the path without
  // tokens and not eligible, so only the four held packets may leave.
  task automatic case_empty_tokens();
    int path;
    int index;
    int start;
    int packets_before;
    int released;
    logic [255:0] enables;
    path = 20;
    $display("case: token_max 0 while four packets of path %0d wait for pd_ready", path);
    enables = '0;
    enables[path] = 1'b1;
    for (int word = 0; word < 8; word++)
      ahb_write(REG_PATH_ENABLE + 12'(4 * word), enables[32 * word +: 32]);
    ahb_write(REG_TOKENS, {8'd0, 16'd0, 8'd255});
    wait_core(300);
    index = env.queue_send(0, 200, group_code(path, 0), 1'b0);
    start = cycle;
    while (env.sends[index].next_packet < 20 && !env.failed && cycle - start < 2000)
      @(posedge core_clk);

    // The stall outlasts the scoreboard's bound for the walk
    pd_stall_cycles = 1000000;
    wait_core(30);
    packets_before = env.expected_counter[EVENT_TX_PACKET];
    ahb_write(REG_TOKENS, 32'd0);
    wait_core(env.empty_tokens_walk + 80);
    pd_stall_cycles = 0;
    wait_core(200);
    released = env.expected_counter[EVENT_TX_PACKET] - packets_before;
    $display("token_max 0: %0d packets of path %0d left once pd_ready rose", released, path);
    if (released != HELD_PACKETS)
      fail($sformatf("token_max 0: %0d packets of path %0d left after the refill walk, the %0d held expected",
                     released, path, HELD_PACKETS));

    ahb_write(REG_TOKENS, {8'd0, 16'd0, 8'd255});
    wait_quiet(20000, "token_max 0 send");
    check_counters();
  endtask

  task automatic test_strip();
    int target;
    int start;
    int other;
    bring_up();
    env.strip_path = 9;
    configure(12, 0, 32'h10000, 0, path_range(0, 32), 2'b11);
    target = env.queue_send_bytes(0, 1600 * 4096, group_code(env.strip_path, 0), 1'b0);
    env.strip_send = target;
    env.burst_expected = 12;
    env.strip_phase = 1;

    // Strips landing 0 to 11 cycles into a burst of picks
    for (int burst = 1; burst <= 15; burst++) begin
      wait_burst(burst);
      if (burst >= 3 && burst <= 14) begin
        wait_core(burst - 3);
        env.inject_ack(ACK_NACK_LOSSY, env.sends[target].slot, env.sends[target].next_packet, '0,
                       env.strip_path);
      end
    end
    wait_burst(16);
    $display("strip: %0d bursts of path %0d checked", env.burst_count - 2, env.strip_path);

    // Refills that land while the path is in flight
    env.strip_phase = 0;
    ahb_write(REG_TOKENS, {8'd0, 16'd0, 8'd110});
    wait_core(600);
    env.strip_last_pick = cycle;
    env.stall_at_pick = env.stall_total;
    env.strip_phase = 2;
    start = cycle;
    while (cycle - start < 4096) begin
      wait_core(env.random.range(40, 120));
      pd_stall_cycles = env.random.range(1, 3);
    end
    env.strip_phase = 0;
    if (env.refill_checks < 500)
      fail($sformatf("only %0d picks seen while refills were checked", env.refill_checks));
    $display("refill: %0d picks of path %0d checked", env.refill_checks, env.strip_path);

    // A lossy NACK for a free slot changes nothing, nor does any kind with the
    // other generation bit
    env.inject_ack(ACK_NACK_LOSSY, 511, 0, 32'hFFFF_FFFF, env.strip_path);
    other = env.sends[target].generation ^ 1;
    env.inject_ack(ACK_NACK_LOSSY, env.sends[target].slot, env.sends[target].acked_base, 32'hFFFF_FFFF,
                   env.strip_path, other);
    env.inject_ack(ACK_CUMULATIVE, env.sends[target].slot, 1599, '0, env.strip_path, other);
    env.inject_ack(ACK_FINAL, env.sends[target].slot, 1599, '0, env.strip_path, other);
    ahb_write(REG_TOKENS, {8'd0, 16'd0, 8'd255});
    wait_quiet(40000, "strip traffic");
    case_refill_lanes();
    case_empty_tokens();
    finish_run();
  endtask

  // ==========================================================================
  // Run: sweep
  // ==========================================================================

  // NACKs for several slots wait in the in queue behind the retransmit unit,
  // and every one asks for a short last packet
  task automatic case_nack_burst();
    int index [4];
    send_record record;
    $display("case: NACK burst for four slots with ACKs held back");
    foreach (index[i]) begin
      index[i] = env.queue_send_bytes(i % 3, 19 * 4096 + 1000 + 517 * i, group_code(16 * (i % 3), 4), 1'b0);
      env.sends[index[i]].ack_delay = 2500;
    end
    foreach (index[i])
      while (env.sends[index[i]].next_packet <= env.sends[index[i]].last && !env.failed)
        @(posedge core_clk);
    wait_core(20);
    for (int round = 0; round < 6; round++)
      foreach (index[i]) begin
        record = env.sends[index[i]];
        env.inject_ack(ACK_NACK, record.slot, 12 - round, 32'hFFFF_FFFF, record.group_first + round);
      end
    wait_quiet(30000, "NACK burst");
    check_counters();
  endtask

  // Send A (one packet, slot 0) and send B (1,000 packets, slot 1, at its
  // window edge) hear nothing from the far end, so A is probed every second
  // tick. NACKs for B with pd_ready low keep the retransmit unit busy across
  // one of A's probe ticks, and the walk of that tick waits on A's probe.
  // Send C is taken 60 cycles after the tick. The walk must leave C's age
  // alone, so the probe check of the scoreboard sees C probed no sooner than
  // a whole tick after its descriptor.
  task automatic case_probe_after_tick();
    localparam int INTERVAL = 1499;
    localparam int FLOOD = 80;
    int sends [3];
    int due;
    int start;
    send_record record;
    $display("case: send taken just after a tick whose walk waits on a probe behind %0d NACKs", FLOOD);
    ahb_write(REG_SWEEP, INTERVAL);
    ahb_write(REG_PROBE, 32'd2);
    // The far end's ACKs and NACKs are held until the case releases them
    sends[0] = env.queue_send(0, 1, group_code(0, 4), 1'b0);
    sends[1] = env.queue_send_bytes(1, 1000 * 4096, group_code(16, 4), 1'b0);
    env.sends[sends[0]].ack_delay = 1000000;
    env.sends[sends[1]].ack_delay = 1000000;
    start = cycle;
    while (env.sends[sends[0]].probes == 0 && !env.failed && cycle - start < 4 * INTERVAL)
      @(posedge core_clk);
    if (env.sends[sends[0]].probes == 0)
      fail($sformatf("probe after a tick: send A not probed in %0d cycles", 4 * INTERVAL));
    expect_window_edges('{sends[1]}, '{0}, "probe after a tick");

    // A's probes leave a few cycles after their ticks, two ticks apart
    due = env.sends[sends[0]].probe_cycles[0] + 2 * INTERVAL;
    wait_core(due - 150 - cycle);
    record = env.sends[sends[1]];
    for (int packet = 0; packet < FLOOD; packet++)
      env.inject_ack(ACK_NACK, record.slot, packet, 32'h1, record.group_first);
    pd_stall_cycles = 1000000;
    wait_core(due + 60 - cycle);
    sends[2] = env.queue_send(2, 1, group_code(32, 4), 1'b0);
    env.sends[sends[2]].ack_delay = 1000000;
    start = cycle;
    while (!env.sends[sends[2]].accepted && !env.failed && cycle - start < INTERVAL)
      @(posedge core_clk);
    wait_core(20);
    pd_stall_cycles = 0;
    start = cycle;
    while (env.sends[sends[2]].probes == 0 && !env.failed && cycle - start < 3 * INTERVAL)
      @(posedge core_clk);
    record = env.sends[sends[2]];
    if (record.probes == 0)
      fail($sformatf("probe after a tick: send C not probed in %0d cycles", 3 * INTERVAL));
    expect_walk_held("probe after a tick", sends[0], due, record.accept_cycle);
    $display("probe after a tick: send C (slot %0d) taken %0d cycles after A's probe was due, probed %0d cycles after that",
             record.slot, record.accept_cycle - due, record.probe_cycles[0] - record.accept_cycle);
    expect_slot_zero("probe after a tick", '{sends[0]});
    if (env.sends[sends[1]].slot != 1 || record.slot != 2)
      fail($sformatf("probe after a tick: sends B and C took slots %0d and %0d, 1 and 2 expected",
                     env.sends[sends[1]].slot, record.slot));

    foreach (sends[i]) begin
      env.sends[sends[i]].ack_delay = -1;
      env.release_control(sends[i]);
    end
    wait_quiet(20000, "probe after a tick");
    ahb_write(REG_SWEEP, 32'd256);
    ahb_write(REG_PROBE, 32'd0);
    check_counters();
  endtask

  // The probe of send probed at the tick near cycle due leaves only once the
  // walk goes on, so it must come after the event that the walk was held across
  task automatic expect_walk_held(string what, int probed, int due, int event_cycle);
    int left;
    left = -1;
    foreach (env.sends[probed].probe_cycles[i])
      if (env.sends[probed].probe_cycles[i] > due - 100 && left < 0)
        left = env.sends[probed].probe_cycles[i];
    $display("%s: A's probe left %0d cycles after it was due, the held event came %0d cycles after that due",
             what, left - due, event_cycle - due);
    if (left < 0 || left <= event_cycle)
      fail($sformatf("%s: the walk was not held at A's probe (probe at cycle %0d, event at cycle %0d)", what,
                     left, event_cycle));
  endtask

  // As above with sends A and B, and send C (one packet, slot 2) taken ahead
  // of them all, so A and C are probed every second tick. Three NACKs for B
  // and pd_ready low across one of A's probe ticks hold that tick's walk at
  // slot 0, and a cumulative ACK for C 60 cycles after the tick restarts C's
  // age. The held walk must then pass slot 2 without a step, so C is probed
  // no sooner than a whole tick after the ACK.
  task automatic case_restart_after_tick();
    localparam int INTERVAL = 1841;
    int sends [3];
    int due;
    int start;
    int probes;
    send_record record;
    $display("case: ACK that restarts a send's age while the walk of the tick before waits on a probe");
    ahb_write(REG_SWEEP, INTERVAL);
    ahb_write(REG_PROBE, 32'd2);

    // A tick of the old interval can still wait for its walk, which would
    // step a send taken meanwhile. Sends are taken once that walk is over.
    wait_core(INTERVAL + 600);
    sends[0] = env.queue_send(0, 1, group_code(0, 4), 1'b0);
    sends[1] = env.queue_send_bytes(1, 1000 * 4096, group_code(16, 4), 1'b0);
    sends[2] = env.queue_send(2, 1, group_code(32, 4), 1'b0);
    foreach (sends[i])
      env.sends[sends[i]].ack_delay = 1000000;
    start = cycle;
    while ((env.sends[sends[0]].probes == 0 || env.sends[sends[2]].probes == 0) && !env.failed &&
           cycle - start < 4 * INTERVAL)
      @(posedge core_clk);
    if (env.sends[sends[0]].probes == 0 || env.sends[sends[2]].probes == 0)
      fail($sformatf("restart after a tick: sends A and C not both probed in %0d cycles", 4 * INTERVAL));
    expect_window_edges('{sends[1]}, '{0}, "restart after a tick");
    expect_slot_zero("restart after a tick", '{sends[0]});
    if (env.sends[sends[1]].slot != 1 || env.sends[sends[2]].slot != 2)
      fail($sformatf("restart after a tick: sends B and C took slots %0d and %0d, 1 and 2 expected",
                     env.sends[sends[1]].slot, env.sends[sends[2]].slot));

    // Three NACKs of 32 holes each, and no output until well after the tick
    due = env.sends[sends[0]].probe_cycles[$] + 2 * INTERVAL;
    wait_core(due - 40 - cycle);
    record = env.sends[sends[1]];
    for (int offset = 0; offset < 96; offset += 32)
      env.inject_ack(ACK_NACK, record.slot, offset, 32'hFFFF_FFFF, record.group_first);
    pd_stall_cycles = due + 400 - cycle;
    wait_core(due + 60 - cycle);
    record = env.sends[sends[2]];
    probes = record.probes;
    env.inject_ack(ACK_CUMULATIVE, record.slot, 0, '0, record.group_first);
    start = cycle;
    while (record.probes == probes && !env.failed && cycle - start < 3 * INTERVAL)
      @(posedge core_clk);
    if (record.probes == probes)
      fail($sformatf("restart after a tick: send C not probed in %0d cycles after its ACK", 3 * INTERVAL));
    expect_walk_held("restart after a tick", sends[0], due, record.age_restart);
    $display("restart after a tick: send C (slot %0d) ACKed %0d cycles after A's probe was due, probed %0d cycles after the ACK",
             record.slot, record.age_restart - due, record.probe_cycles[$] - record.age_restart);

    foreach (sends[i]) begin
      env.sends[sends[i]].ack_delay = -1;
      env.release_control(sends[i]);
    end
    wait_quiet(20000, "restart after a tick");
    ahb_write(REG_SWEEP, 32'd256);
    ahb_write(REG_PROBE, 32'd0);
    check_counters();
  endtask

  // As above, with pd_ready low for 1,000 cycles from one of A's probe ticks,
  // so that its walk is still held at the next tick. Send D is taken between
  // that tick and the start of its walk, and must be probed no sooner than a
  // whole tick after its descriptor.
  task automatic case_held_tick();
    localparam int INTERVAL = 1200;
    int sends [3];
    int due;
    int start;
    int left;
    send_record record;
    $display("case: send taken while a tick waits for a walk held at a probe");
    ahb_write(REG_SWEEP, INTERVAL);
    ahb_write(REG_PROBE, 32'd2);
    wait_core(INTERVAL + 600);
    sends[0] = env.queue_send(0, 1, group_code(0, 4), 1'b0);
    sends[1] = env.queue_send_bytes(1, 1000 * 4096, group_code(16, 4), 1'b0);
    env.sends[sends[0]].ack_delay = 1000000;
    env.sends[sends[1]].ack_delay = 1000000;
    start = cycle;
    while (env.sends[sends[0]].probes == 0 && !env.failed && cycle - start < 4 * INTERVAL)
      @(posedge core_clk);
    if (env.sends[sends[0]].probes == 0)
      fail($sformatf("held tick: send A not probed in %0d cycles", 4 * INTERVAL));
    expect_window_edges('{sends[1]}, '{0}, "held tick");

    due = env.sends[sends[0]].probe_cycles[$] + 2 * INTERVAL;
    wait_core(due - 40 - cycle);
    record = env.sends[sends[1]];
    for (int offset = 0; offset < 96; offset += 32)
      env.inject_ack(ACK_NACK, record.slot, offset, 32'hFFFF_FFFF, record.group_first);
    pd_stall_cycles = due + 1000 - cycle;
    wait_core(due + INTERVAL + 100 - cycle);
    sends[2] = env.queue_send(2, 1, group_code(32, 4), 1'b0);
    env.sends[sends[2]].ack_delay = 1000000;
    start = cycle;
    while (env.sends[sends[2]].probes == 0 && !env.failed && cycle - start < 3 * INTERVAL)
      @(posedge core_clk);
    record = env.sends[sends[2]];
    if (record.probes == 0)
      fail($sformatf("held tick: send D not probed in %0d cycles", 3 * INTERVAL));

    // The walk goes on from slot 0 once A's probe leaves, and ends 511 cycles later
    left = env.sends[sends[0]].probe_cycles[$];
    foreach (env.sends[sends[0]].probe_cycles[i])
      if (env.sends[sends[0]].probe_cycles[i] > due - 100 && env.sends[sends[0]].probe_cycles[i] < left)
        left = env.sends[sends[0]].probe_cycles[i];
    $display("held tick: A's probe left %0d cycles after it was due, D taken %0d cycles after that due, probed %0d cycles after its intake",
             left - due, record.accept_cycle - due, record.probe_cycles[0] - record.accept_cycle);
    if (record.accept_cycle <= due + INTERVAL || record.accept_cycle >= left + 500)
      fail($sformatf("held tick: send D not taken between the next tick and the end of the held walk (A's probe at cycle %0d, D at cycle %0d)",
                     left, record.accept_cycle));
    if (record.slot != 2)
      fail($sformatf("held tick: send D took slot %0d, 2 expected", record.slot));

    foreach (sends[i]) begin
      env.sends[sends[i]].ack_delay = -1;
      env.release_control(sends[i]);
    end
    wait_quiet(20000, "held tick");
    ahb_write(REG_SWEEP, 32'd256);
    ahb_write(REG_PROBE, 32'd0);
    check_counters();
  endtask

  task automatic test_sweep();
    int index;
    int tail;
    send_record record;
    bring_up();
    configure(255, 0, 256, 0, path_range(0, 48), 2'b11);
    env.network_delay_min = 5;
    env.network_delay_max = 5;

    for (int batch = 0; batch < 2; batch++) begin
      for (int i = 0; i < 6; i++) begin
        index = env.queue_send(i % 3, env.random.range(10, 100), group_code(16 * (i % 3), 4), 1'b0);
        record = env.sends[index];
        tail = env.random.range(1, 3);
        for (int packet = record.last - tail + 1; packet <= record.last; packet++)
          record.drop_first[packet] = 1'b1;
      end
      if (batch == 1) begin
        index = env.queue_send(0, 120, group_code(0, 4), 1'b0);
        record = env.sends[index];
        record.drop_first[3] = 1'b1;
        record.drop_first[40] = 1'b1;
        record.drop_first[77] = 1'b1;
        record.drop_first[110] = 1'b1;
        record.drop_first[119] = 1'b1;
      end
      wait_quiet(30000, $sformatf("sweep batch %0d", batch));
      check_counters();
    end
    if (env.sweep_nacks == 0)
      fail("no sweep NACK seen although tails were lost");
    case_nack_burst();
    case_probe_after_tick();
    case_restart_after_tick();
    case_held_tick();
    finish_run();
  endtask

  // ==========================================================================
  // Run: ahb
  // ==========================================================================

  // Messages for a free slot are dropped at dispatch, one per cycle, so the in
  // queue never fills and ai_ready stays high through the burst
  task automatic case_ack_burst();
    int messages;
    int start;
    messages = 256;
    $display("case: %0d ACKs for a free slot back to back", messages);
    start = cycle;
    for (int i = 0; i < messages; i++)
      env.inject_ack(ACK_CUMULATIVE, 511, i % 128, '0, 0);
    while ((env.ai_queue.size() > 0 || ai_valid) && !env.failed && cycle - start < 4 * messages)
      @(posedge core_clk);
    $display("ACK burst: %0d messages taken in %0d cycles", messages, cycle - start);
    if (cycle - start > messages + 8)
      fail($sformatf("%0d ACKs took %0d cycles on ai_, one per cycle required", messages, cycle - start));
  endtask

  task automatic test_ahb();
    logic [31:0] data;
    logic [31:0] pattern;
    bit error;
    bit aborted;
    logic [11:0] read_write [9];
    logic [31:0] masks [9];
    logic [11:0] unmapped [5];
    int index;
    rx_header_t header;

    bring_up();

    // Reset values
    expect_register(REG_CONTROL, 32'd0);
    expect_register(REG_TOKENS, TOKENS_RESET);
    expect_register(REG_SWEEP, SWEEP_RESET);
    expect_register(REG_PROBE, PROBE_RESET);
    expect_register(REG_STATUS, STATUS_READY);
    for (int word = 0; word < 8; word++)
      expect_register(REG_PATH_ENABLE + 12'(4 * word), 32'd0);
    check_counters();

    // Read-write registers and their fields
    read_write = '{REG_CONTROL, REG_TOKENS, REG_SWEEP, REG_PROBE, 12'h020, 12'h024, 12'h030, 12'h038, 12'h03C};
    masks = '{32'h3, 32'h00FF_FFFF, 32'h000F_FFFF, 32'hF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'hFFFF_FFFF,
              32'hFFFF_FFFF, 32'hFFFF_FFFF};
    foreach (read_write[i]) begin
      ahb_write(read_write[i], 32'hFFFF_FFFF);
      expect_register(read_write[i], masks[i]);
      pattern = env.random.next();
      ahb_write(read_write[i], pattern);
      expect_register(read_write[i], pattern & masks[i]);
      ahb_write(read_write[i], 32'd0);
      expect_register(read_write[i], 32'd0);
    end

    // Read-only and unmapped addresses
    ahb_write(REG_ID, 32'h1234_5678);
    expect_register(REG_ID, ID_VALUE);
    ahb_write(REG_STATUS, 32'd0);
    expect_register(REG_STATUS, STATUS_READY);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_register(REG_STATUS, STATUS_READY);
    $display("STATUS reads %08h at %0d banks", STATUS_READY, BANKS);
    ahb_write(REG_COUNTERS + 12'h8, 32'hDEAD_BEEF);
    unmapped = '{12'h018, 12'h01C, 12'h070, 12'h400, 12'hFFC};
    foreach (unmapped[i]) begin
      ahb_write(unmapped[i], 32'hA5A5_5A5A);
      expect_register(unmapped[i], 32'd0);
    end
    check_counters();

    // Sizes other than a word get ERROR and change nothing
    ahb_write(REG_TOKENS, 32'h0000_0A20);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      ahb_access(1'b1, REG_TOKENS, 32'h00FF_FFFF, 3'(size), data, error, aborted);
      if (!error)
        fail($sformatf("write of size %0d got OKAY", size));
      ahb_access(1'b0, REG_TOKENS, '0, 3'(size), data, error, aborted);
      if (!error)
        fail($sformatf("read of size %0d got OKAY", size));
    end
    expect_register(REG_TOKENS, 32'h0000_0A20);

    // Address bits 1:0 are ignored
    expect_register(REG_ID | 12'h3, ID_VALUE);
    ahb_write(REG_TOKENS | 12'h2, 32'h0000_0B21);
    expect_register(REG_TOKENS | 12'h1, 32'h0000_0B21);
    ahb_write(REG_TOKENS, 32'h0000_0A20);

    // IDLE and BUSY transfers and an unselected slave are ignored
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_haddr = REG_TOKENS;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    ahb_htrans = 2'b00;
    @(negedge fabric_clk);
    ahb_hwdata = 32'h0000_0001;
    ahb_htrans = 2'b01;
    @(negedge fabric_clk);
    ahb_hwdata = 32'h0000_0002;
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    @(negedge fabric_clk);
    ahb_hwdata = 32'h0000_0003;
    ahb_idle();
    repeat (20) @(posedge fabric_clk);
    expect_register(REG_TOKENS, 32'h0000_0A20);

    // A write held in its address phase while another slave's data phase keeps
    // HREADY low. It must be taken only when HREADY rises, with the data of
    // the cycle after that, not with the other slave's data.
    ahb_hwdata = 32'h0000_0C22;
    other_slave_wait = 1'b1;
    fork
      begin
        repeat (6) @(posedge fabric_clk);
        @(negedge fabric_clk);
        other_slave_wait = 1'b0;
      end
    join_none
    ahb_write(REG_TOKENS, 32'h0000_0D23);
    if (other_slave_wait)
      fail("AHB write completed while HREADY was held low");
    expect_register(REG_TOKENS, 32'h0000_0D23);
    ahb_write(REG_TOKENS, 32'h0000_0A20);

    // Back-to-back transfers with an ERROR among them
    bus.clear();
    bus.add(1'b1, REG_SWEEP, 32'h0000_1234, 3'd2);
    bus.add(1'b0, REG_SWEEP, '0, 3'd2);
    bus.add(1'b1, REG_PROBE, 32'h0000_0007, 3'd2);
    bus.add(1'b0, REG_ID, '0, 3'd2);
    bus.add(1'b1, REG_CONTROL, 32'h0000_0003, 3'd1);
    bus.add(1'b0, REG_PROBE, '0, 3'd2);
    bus.add(1'b0, REG_CONTROL, '0, 3'd2);
    bus.add(1'b1, 12'h024, 32'h8000_0001, 3'd2);
    bus.add(1'b0, 12'h024, '0, 3'd2);
    ahb_run_ops();
    foreach (bus.ops[i]) begin
      if (!bus.ops[i].done)
        fail($sformatf("pipelined transfer %0d never completed", i));
      else if (bus.ops[i].error != (bus.ops[i].size != 3'd2))
        fail($sformatf("pipelined transfer %0d answered %s", i, bus.ops[i].error ? "ERROR" : "OKAY"));
    end
    if (bus.ops[1].read_data !== 32'h0000_1234 || bus.ops[3].read_data !== ID_VALUE ||
        bus.ops[5].read_data !== 32'h7 || bus.ops[6].read_data !== 32'h0 || bus.ops[8].read_data !== 32'h8000_0001)
      fail($sformatf("pipelined reads %08h %08h %08h %08h %08h", bus.ops[1].read_data, bus.ops[3].read_data,
                     bus.ops[5].read_data, bus.ops[6].read_data, bus.ops[8].read_data));
    env.sweep_shadow = 32'h1234;
    env.sweep_config_cycle = cycle;
    env.probe_shadow = 32'h7;
    case_ack_burst();

    // Transmit off: no descriptor is taken
    configure(255, 0, 32'h10000, 4, path_range(0, 32) | path_range(255, 1), 2'b00);
    index = env.queue_send(0, 3, group_code(0, 5), 1'b0);
    wait_core(100);
    if (env.sends[index].accepted)
      fail("send accepted with tx_enable low");

    // Receive off: headers are taken and dropped
    header = '0;
    for (int i = 0; i < 4; i++) begin
      header.context_index = 11'(100 + i);
      header.send_slot = 9'd400;
      header.path = 8'd255;
      header.path_sequence = 32'(i);
      env.rx_insert(header, cycle, -1);
    end
    wait_core(60);
    if (env.rx_queue.size() > 0 || rx_valid)
      fail("headers not taken with rx_enable low");

    // Receive on first, so no header arrives while rx_enable changes
    ahb_write(REG_CONTROL, 32'h2);
    ahb_write(REG_CONTROL, 32'h3);
    void'(env.queue_send(0, 40, group_code(0, 5), 1'b0));
    wait_quiet(20000, "register run traffic");
    finish_run();
  endtask

  // ==========================================================================
  // Run: core_reset
  // ==========================================================================

  logic [31:0] pending_data    = '0;
  bit          pending_error   = 1'b0;
  bit          pending_aborted = 1'b0;

  task automatic first_access_after_core_reset(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit error;
    bit aborted;
    int errors;
    errors = 0;
    forever begin
      ahb_access(1'b0, address, '0, 3'd2, data, error, aborted);
      if (!error || errors > 40)
        break;
      errors++;
    end
    $display("first access after core reset: %0d ERROR responses before OKAY", errors);
    if (error)
      fail("AHB still answers ERROR long after the core reset ended");
    else if (data !== value)
      fail($sformatf("first read of %03h after core reset returned %08h, expected %08h", address, data, value));
  endtask

  task automatic core_reset_round(bit write_pending);
    logic [31:0] data;
    bit error;
    bit aborted;

    // An access held in its data phase when the core reset comes
    fork
      if (write_pending)
        ahb_access(1'b1, REG_TOKENS, 32'h0000_3377, 3'd2, pending_data, pending_error, pending_aborted);
      else
        ahb_access(1'b0, REG_CONTROL, '0, 3'd2, pending_data, pending_error, pending_aborted);
    join_none
    wait (ahb_waiting);
    #(0.3);
    $display("core reset at cycle %0d with %0d sends at their window edge", cycle, env.sends_at_window_edge());
    core_reset_assert();
    wait (!ahb_request);
    #(0.01);
    $display("access pending at core reset: %s", pending_error ? "ERROR" : "OKAY");
    if (!write_pending && !pending_error && pending_data !== 32'h3)
      fail($sformatf("read pending at core reset completed OKAY with %08h", pending_data));

    // Accesses while the core is held in reset
    repeat (8) @(posedge fabric_clk);
    ahb_access(1'b0, REG_ID, '0, 3'd2, data, error, aborted);
    if (!error)
      fail("read during core reset got OKAY");
    ahb_access(1'b1, REG_SWEEP, 32'h55, 3'd2, data, error, aborted);
    if (!error)
      fail("write during core reset got OKAY");
    wait_core(10);

    drive_core_reset(1'b1);
    first_access_after_core_reset(REG_CONTROL, 32'd0);
    read_status(data);
    expect_register(REG_TOKENS, TOKENS_RESET);
    expect_register(REG_SWEEP, SWEEP_RESET);
    expect_register(REG_PROBE, PROBE_RESET);
    check_counters();
    wait_init_done();
  endtask

  // Configuration accesses back to back from the third fabric_clk edge after
  // the core reset pin falls. Every one must end in ERROR, and none may reach
  // a register after the release.
  task automatic core_reset_accesses();
    int errors;

    @(posedge fabric_clk);
    #(0.3);
    core_reset_assert();
    errors = window_errors;
    repeat (2) @(posedge fabric_clk);
    bus.clear();
    bus.add(1'b1, REG_TOKENS,  32'h0000_2255, 3'd2);
    bus.add(1'b1, REG_SWEEP,   32'h0000_0333, 3'd2);
    bus.add(1'b0, REG_ID,      '0,            3'd2);
    bus.add(1'b1, REG_PROBE,   32'h0000_0009, 3'd2);
    bus.add(1'b1, REG_CONTROL, 32'h0000_0003, 3'd2);
    bus.add(1'b0, REG_TOKENS,  '0,            3'd2);
    bus.add(1'b0, REG_PROBE,   '0,            3'd2);
    ahb_run_ops();
    if (core_rst_n !== 1'b0)
      fail("core reset ended before its accesses");
    foreach (bus.ops[index])
      if (!bus.ops[index].done || !bus.ops[index].error)
        fail($sformatf("AHB %s of %03h in core reset ended %s", bus.ops[index].write ? "write" : "read",
                       bus.ops[index].address, !bus.ops[index].done ? "without a response" : "OKAY"));
    if (window_errors - errors != bus.ops.size())
      fail($sformatf("%0d of %0d AHB accesses in core reset ended in a two-cycle ERROR",
                     window_errors - errors, bus.ops.size()));
    wait_core(10);

    drive_core_reset(1'b1);
    first_access_after_core_reset(REG_CONTROL, 32'd0);
    expect_register(REG_TOKENS, TOKENS_RESET);
    expect_register(REG_SWEEP, SWEEP_RESET);
    expect_register(REG_PROBE, PROBE_RESET);
    wait_init_done();
  endtask

  task automatic test_core_reset();
    int start;
    bring_up();
    window_judged = 1'b1;
    core_reset_accesses();
    configure(255, 0, 32'h10000, 4, path_range(0, 96), 2'b11);

    for (int round = 0; round < 2; round++) begin
      // ACKs held back long enough that sends stop at their window edge
      env.control_delay_min = 1000;
      env.control_delay_max = 1000;
      queue_peers(12, 300, 700, 5, 1'b0);
      start = cycle;
      while (env.sends_at_window_edge() < 3 && cycle - start < 6000)
        @(posedge core_clk);
      if (env.sends_at_window_edge() < 3)
        fail("no send reached its window edge before the core reset");
      core_reset_round(round == 1);

      // Fresh slots from 0 after the reset
      configure(255, 0, 32'h10000, 4, path_range(0, 96), 2'b11);
      env.control_delay_min = 2;
      env.control_delay_max = 2;
      queue_peers(10, 20, 60, 5, 1'b0);
      wait_quiet(40000, $sformatf("traffic after core reset %0d", round));
    end
    finish_run();
  endtask

  // ==========================================================================
  // Run: fabric_reset
  // ==========================================================================

  task automatic fabric_reset_round(bit write_pending);
    fork
      if (write_pending)
        ahb_access(1'b1, REG_PROBE, 32'h7, 3'd2, pending_data, pending_error, pending_aborted);
      else
        ahb_access(1'b0, REG_ID, '0, 3'd2, pending_data, pending_error, pending_aborted);
    join_none
    wait (ahb_waiting);
    #(0.4);
    drive_fabric_reset(1'b0);
    wait (!ahb_request);
    repeat (10) @(posedge fabric_clk);
    #(0.2);
    drive_fabric_reset(1'b1);

    // The synchronizer holds the slave for two more edges, and the next access
    // starts in the cycle after them
    repeat (2) @(posedge fabric_clk);
  endtask

  task automatic test_fabric_reset();
    logic [31:0] data;
    bit error;
    bit aborted;
    bring_up();
    configure(200, 1, 32'h20000, 5, path_range(0, 96), 2'b11);
    queue_peers(40, 20, 150, 5, 1'b0);
    wait_core(800);

    // A write cut off by the reset is not replayed later
    fabric_reset_round(1'b1);
    ahb_access(1'b1, REG_PROBE, 32'h3, 3'd2, data, error, aborted);
    if (error || aborted)
      fail("first write after fabric reset failed");
    env.probe_shadow = 32'h3;
    expect_register(REG_PROBE, 32'h3);
    wait_core(300);
    expect_register(REG_PROBE, 32'h3);

    // A read cut off by the reset leaves no data behind
    fabric_reset_round(1'b0);
    ahb_access(1'b0, REG_TOKENS, '0, 3'd2, data, error, aborted);
    if (error || aborted || data !== env.tokens_shadow)
      fail($sformatf("first read after fabric reset returned %08h (error %b), expected %08h", data, error,
                     env.tokens_shadow));

    // The core kept its configuration and its traffic
    expect_register(REG_CONTROL, 32'h3);
    expect_register(REG_SWEEP, 32'h20000);
    for (int word = 0; word < 8; word++)
      expect_register(REG_PATH_ENABLE + 12'(4 * word), env.enable_shadow[32 * word +: 32]);
    wait_quiet(60000, "traffic across fabric resets");
    finish_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.0;
    env = new(seed);
    env.trace = $test$plusargs("trace");
    bus = new();
    rx_current = '{header: '0, due: 0, owner: -1};
    ai_current = '{message: '0, due: 0, owner: -1};
    $display("run %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);

    fork
      run_core_clock();
      run_fabric_clock();
    join_none

    case (test_name)
      "workload":      test_workload();
      "loss":          test_loss();
      "reorder":       test_reorder();
      "bank_conflict": test_bank_conflict();
      "backpressure":  test_backpressure();
      "window":        test_window();
      "total_loss":    test_total_loss();
      "strip":         test_strip();
      "sweep":         test_sweep();
      "ahb":           test_ahb();
      "core_reset":    test_core_reset();
      "fabric_reset":  test_fabric_reset();
      default:         fail($sformatf("unknown run %s", test_name));
    endcase
  end

endmodule
