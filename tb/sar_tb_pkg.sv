// ============================================================================
// sar_tb_pkg.sv
// Gatun-SAR testbench models and scoreboard
// ============================================================================

`ifndef BENCH_BANKS
`define BENCH_BANKS sar_pkg::DEFAULT_BANKS
`endif

package sar_tb_pkg;

  import sar_pkg::*;

  // ==========================================================================
  // Bench sizes
  // ==========================================================================

  localparam int BANKS          = `BENCH_BANKS;
  localparam int CONTEXTS       = BANKS * 256;
  localparam int MAX_PACKETS    = 4096;
  localparam int CRAFTED_FIRST  = 224;          // paths 224..255 carry crafted headers
  localparam int CRAFTED_SIZE   = 32;
  localparam int MISROUTED      = 2047;         // context index past every bank
  localparam int HELD_PACKETS   = 4;            // most packets held from T2 to the skid buffer

  localparam int CONTEXT_IDLE   = 0;
  localparam int CONTEXT_ACTIVE = 1;
  localparam int CONTEXT_DONE   = 2;

  localparam int COUNTER_COUNT        = 12;
  localparam int EVENT_SEND_ACCEPTED  = 0;
  localparam int EVENT_SEND_COMPLETED = 1;
  localparam int EVENT_TX_PACKET      = 2;
  localparam int EVENT_TX_RETRANSMIT  = 3;
  localparam int EVENT_TX_PROBE       = 4;
  localparam int EVENT_PATH_STRIPPED  = 5;
  localparam int EVENT_RX_PACKET      = 6;
  localparam int EVENT_RX_DROPPED     = 7;
  localparam int EVENT_RX_DUPLICATE   = 8;
  localparam int EVENT_GAP_DETECTED   = 9;
  localparam int EVENT_ACK_SENT       = 10;
  localparam int EVENT_NACK_SENT      = 11;

  // ==========================================================================
  // Queue items
  // ==========================================================================

  typedef struct {
    logic [127:0] header;
    int           due;
    int           owner;
  } rx_item_t;

  typedef struct {
    logic [63:0]  message;
    int           due;
    int           owner;
  } ai_item_t;

  typedef struct {
    logic [1:0]   kind;
    int           slot;
    int           offset;
    logic [31:0]  mask;
    int           path;
    bit           offset_free;
    bit           first_of_gap;
    bit           quiet;
    int           gap_id;
    int           push_cycle;
    int           rx_serial;
    int           ao_serial;
    int           ready_low;
    int           context_index;
    int           group_first;
    int           group_size;
    int           owner;
    bit           generation;
  } expected_t;

  typedef struct {
    bit           write;
    logic [11:0]  address;
    logic [31:0]  data;
    logic [2:0]   size;
    logic [31:0]  read_data;
    bit           error;
    bit           done;
  } ahb_op_t;

  function automatic logic [10:0] group_code(int first, int size_log);
    return {size_log[2:0], first[7:0]};
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================

  // A local xorshift keeps runs identical in every simulator for one seed
  class random_source;
    int unsigned state = 0;

    function new(int unsigned seed);
      state = seed * 32'h9E3779B9 + 32'h2545F491;
      if (state == 0)
        state = 32'h2545F491;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int range(int low, int high);
      int unsigned span;
      if (high <= low)
        return low;
      span = high - low + 1;
      return low + int'(next() % span);
    endfunction

    function bit percent(int chance);
      return range(0, 99) < chance;
    endfunction
  endclass

  // ==========================================================================
  // Send record
  // ==========================================================================

  class send_record;
    int               index          = 0;
    int               peer           = 0;
    send_descriptor_t descriptor     = '0;
    int               byte_count     = 0;
    int               last           = 0;
    int               group_first    = 0;
    int               group_size     = 0;

    int               slot           = -1;
    int               expected_slot  = -1;
    int               generation     = -1;
    int               context_index  = -1;
    int               bound_context  = -1;
    int               next_packet    = 0;
    int               acked_base     = 0;
    int               ack_delay      = -1;
    int               probes         = 0;
    int               retransmits    = 0;
    int               window_closed  = 0;
    int               accept_cycle   = -1;
    int               age_restart    = -1;
    int               last_progress  = -1;
    int               finish_cycle   = -1;
    bit               accepted       = 0;
    bit               completed      = 0;
    bit               abandoned      = 0;
    bit               drop_all_first = 0;
    bit               misroute_drops = 0;
    bit               hold_probes    = 0;

    int               requests[];
    bit               received[];
    bit               drop_first[];
    int               issue_cycles[];
    int               probe_cycles[$];
    int               retransmit_cycles[$];
    int               control_cycles[$];

    function new(int index, int peer, send_descriptor_t descriptor);
      int group_log;
      this.index      = index;
      this.peer       = peer;
      this.descriptor = descriptor;
      byte_count      = (descriptor.length == 0) ? 1 : int'(descriptor.length);
      last            = (byte_count - 1) >> 12;
      group_log       = int'(descriptor.path_group[10:8]);
      group_size      = 1 << group_log;
      group_first     = int'(descriptor.path_group[7:0]) & ~(group_size - 1);
      requests        = new[last + 1];
      received        = new[last + 1];
      drop_first      = new[last + 1];
      issue_cycles    = new[last + 1];
    endfunction

    function bit [39:0] key();
      return {descriptor.queue_pair, descriptor.message};
    endfunction

    function bit [63:0] packet_address(int packet);
      logic [51:0] base;
      base = descriptor.address[51:0] + 52'(packet) * 52'd4096;
      return {12'd0, base};
    endfunction

    function int length_minus_one(int packet);
      if (packet < last)
        return 4095;
      return (byte_count - 1) & 32'hFFF;
    endfunction

    function bit owns_path(int path);
      return path >= group_first && path < group_first + group_size;
    endfunction

    function int missing();
      int count = 0;
      foreach (received[i])
        if (!received[i])
          count++;
      return count;
    endfunction

    function int pending_requests();
      int count = 0;
      foreach (requests[i])
        count += requests[i];
      return count;
    endfunction
  endclass

  // ==========================================================================
  // Receive context reference
  // ==========================================================================

  class context_state;
    int         state         = CONTEXT_IDLE;
    int         base          = 0;
    int         count         = 0;
    int         last          = 0;
    int         slot          = -1;
    int         generation    = 0;
    int         last_path     = 0;
    int         last_arrival  = -1;
    int         last_progress = -1;
    int         finish_cycle  = -1;
    int         group_first   = 0;
    int         group_size    = 0;
    bit         loopback      = 1'b0;
    int         owner         = -1;
    int         arrival[];

    function void open(int slot, int generation, int last, int owner, int group_first, int group_size);
      state             = CONTEXT_ACTIVE;
      base              = 0;
      count             = 0;
      this.last         = last;
      this.slot         = slot;
      this.generation   = generation;
      this.owner        = owner;
      this.loopback     = owner >= 0;
      this.group_first  = group_first;
      this.group_size   = group_size;
      finish_cycle      = -1;
      arrival           = new[MAX_PACKETS];
      foreach (arrival[i])
        arrival[i] = -1;
    endfunction

    function bit has(int packet);
      return arrival[packet] >= 0;
    endfunction
  endclass

  // ==========================================================================
  // Register bus operations
  // ==========================================================================

  class register_bus;
    ahb_op_t ops [$];

    function void clear();
      ops.delete();
    endfunction

    function void add(bit write, logic [11:0] address, logic [31:0] data, logic [2:0] size);
      ahb_op_t op;
      op.write = write;
      op.address = address;
      op.data = data;
      op.size = size;
      op.read_data = '0;
      op.error = 1'b0;
      op.done = 1'b0;
      ops.push_back(op);
    endfunction
  endclass

  // ==========================================================================
  // Bench environment
  // ==========================================================================

  class bench_env;

    // Settings
    random_source random;
    int           network_delay_min = 4;
    int           network_delay_max = 4;
    int           control_delay_min = 2;
    int           control_delay_max = 2;
    int           loss_per_mille    = 0;
    bit           loopback          = 1'b1;
    int           context_bank      = -1;
    bit           expect_no_nack    = 1'b0;
    int           hole_slack        = 400;
    int           visit_latency     = 8;
    bit           trace             = 1'b0;
    int           entry_timeout     = 6000;

    // Run state
    int           cycle             = 0;
    bit           failed            = 1'b0;
    logic [1:0]   control_shadow    = '0;
    logic [255:0] enable_shadow     = '0;
    logic [31:0]  tokens_shadow     = '0;
    logic [31:0]  sweep_shadow      = '0;
    logic [31:0]  probe_shadow      = '0;

    // Sends
    send_record   sends [$];
    int           send_index_by_key [bit [39:0]];
    int           send_queue [$];
    int           current_send      = -1;
    int           slot_owner [512];
    int           slot_generation [512];
    int           slot_last_due [512];
    int           finals_by_slot [512];
    int           accepted_since_reset = 0;
    int           frees_since_reset = 0;
    int           last_ai_cycle     = -1000;
    int           open_sends        = 0;
    int           message_counter   = 1;

    // Paths and contexts
    logic [31:0]  tx_sequence [256];
    logic [31:0]  rx_expected [256];
    logic [31:0]  crafted_sequence [256];
    int           path_last_due [256];
    context_state contexts [CONTEXTS];
    int           context_last_slot [CONTEXTS];
    bit           context_busy [CONTEXTS];
    int           context_pointer   = 0;
    bit           context_allocated [CONTEXTS];
    bit           context_completed [CONTEXTS];

    // Channels
    rx_item_t     rx_queue [$];
    rx_item_t     held_probes [$];
    ai_item_t     ai_queue [$];

    // Expected ACK/NACK
    // Sized to eight banks because Verilator 5.046 pops zeros from a queue
    // in an array whose size is not a power of two; only BANKS are used.
    expected_t    expected_bank [8][$];
    expected_t    expected_any [$];
    int           gap_serial        = 0;
    int           rx_serial         = 0;
    int           ao_serial         = 0;
    int           ready_low_count   = 0;
    int           last_rx_cycle     = -100;
    int           last_match_gap    = -1;
    int           last_match_cycle  = -1;
    int           last_gap_entries  = 0;
    int           quiet_checks      = 0;
    int           worst_quiet_latency = 0;
    int           sweep_nacks       = 0;
    int           last_sweep_nack   = -1;
    int           sweep_order_checks = 0;
    int           sweep_entry_cycle [int];
    int           sweep_entry_offset [int];
    int           sweep_entry_ready_low [int];
    int           generation_drops  = 0;
    ack_message_t lossy_out [$];

    // Event counts since the last core reset
    int           expected_counter [COUNTER_COUNT];

    // Throughput window
    int           measure_start     = -1;
    int           measure_end       = -1;
    int           measured_tx       = 0;
    int           measured_rx       = 0;
    int           first_pd_cycle    = -1;

    // Strip and refill
    int           strip_path        = -1;
    int           strip_send        = -1;
    int           strip_phase       = 0;
    int           strip_last_pick   = -1000;
    int           burst_count       = 0;
    int           burst_picks       = 0;
    bit           burst_stripped    = 1'b0;
    bit           strip_pending     = 1'b0;
    int           strip_deadline    = 0;
    int           burst_expected    = 0;
    int           stall_total       = 0;
    int           stall_at_pick     = 0;
    int           refill_checks     = 0;
    int           path_picks [256];
    int           empty_tokens_cycle = -1;
    int           empty_tokens_walk = 0;
    int           empty_tokens_late = 0;

    // Probe timing and window use
    int           probe_config_cycle = 0;
    int           sweep_config_cycle = 0;
    int           earliest_probe    = -1;
    bit           window_watch      = 1'b0;
    int           window_idle_limit = 60;
    int           longest_window_idle = 0;

    function new(int unsigned seed);
      random = new(seed);
      flush();
    endfunction

    // ------------------------------------------------------------------------
    // Reporting
    // ------------------------------------------------------------------------

    function void fail(string reason);
      if (failed)
        return;
      failed = 1'b1;
      $display("[cycle %0d] %s", cycle, reason);
      $display("BENCH FAIL %s", reason);
      $error("%s", reason);
      $finish;
    endfunction

    function string describe_ack(logic [63:0] bits);
      ack_message_t message;
      message = bits;
      return $sformatf("kind %0d slot %0d offset %0d mask %08h path %0d generation bit %0d", message.kind,
                       message.send_slot, message.window_offset, message.hole_mask, message.path,
                       message.generation);
    endfunction

    function string describe_expected(expected_t entry);
      return $sformatf("kind %0d slot %0d offset %0d mask %08h path %0d generation bit %0d", entry.kind,
                       entry.slot, entry.offset, entry.mask, entry.path, entry.generation);
    endfunction

    function void report_open_sends();
      send_record record;
      foreach (sends[i]) begin
        record = sends[i];
        if (record.completed || record.abandoned)
          continue;
        $display("  send %0d slot %0d generation %0d context %0d: accepted %b, next %0d of %0d, acked base %0d, %0d missing, %0d retransmits pending",
                 record.index, record.slot, record.generation, record.context_index, record.accepted, record.next_packet,
                 record.last + 1, record.acked_base, record.missing(), record.pending_requests());
      end
      $display("  queues: sends %0d, network %0d, control %0d", send_queue.size(), rx_queue.size(),
               ai_queue.size());
      for (int bank = 0; bank < BANKS; bank++)
        for (int position = 0; position < expected_bank[bank].size(); position++)
          $display("  bank %0d expects %s", bank, describe_expected(expected_bank[bank][position]));
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------

    // Whatever the design held is gone, so sends in flight are abandoned
    function void flush();
      foreach (sends[i])
        if (!sends[i].completed)
          sends[i].abandoned = 1'b1;
      send_queue.delete();
      current_send = -1;
      rx_queue.delete();
      held_probes.delete();
      ai_queue.delete();
      for (int bank = 0; bank < BANKS; bank++)
        expected_bank[bank].delete();
      expected_any.delete();
      lossy_out.delete();
      for (int i = 0; i < 512; i++) begin
        slot_owner[i] = -1;
        slot_generation[i] = 0;
        slot_last_due[i] = 0;
        finals_by_slot[i] = 0;
      end
      for (int i = 0; i < 256; i++) begin
        tx_sequence[i] = '0;
        rx_expected[i] = '0;
        crafted_sequence[i] = '0;
        path_last_due[i] = 0;
      end
      for (int i = 0; i < CONTEXTS; i++) begin
        contexts[i] = new();
        context_last_slot[i] = -1;
        context_busy[i] = 1'b0;
        context_allocated[i] = 1'b0;
        context_completed[i] = 1'b0;
      end
      for (int i = 0; i < COUNTER_COUNT; i++)
        expected_counter[i] = 0;
      context_pointer = 0;
      accepted_since_reset = 0;
      frees_since_reset = 0;
      last_ai_cycle = -1000;
      open_sends = 0;
      control_shadow = 2'b00;
      enable_shadow = '0;
      tokens_shadow = 32'h0000_0010;
      empty_tokens_cycle = -1;
      empty_tokens_late = 0;
      sweep_shadow = 32'h0001_0000;
      probe_shadow = 32'h0000_0004;
      sweep_config_cycle = cycle;
    endfunction

    // Register values the design should hold after a write
    function void note_write(logic [11:0] address, logic [31:0] data);
      case (address & 12'hFFC)
        12'h004: control_shadow = data[1:0];
        12'h008: begin
          tokens_shadow = data & 32'h00FF_FFFF;
          note_tokens();
        end
        12'h00C: begin
          sweep_shadow = data & 32'h000F_FFFF;
          probe_config_cycle = cycle;
          sweep_config_cycle = cycle;
        end
        12'h010: begin
          probe_shadow = data & 32'h0000_000F;
          probe_config_cycle = cycle;
        end
        default:
          if (address >= 12'h020 && address < 12'h040)
            enable_shadow[32 * ((address[5:0] - 6'h20) >> 2) +: 32] = data;
      endcase
    endfunction

    // A walk of the refill engine with token_max 0 leaves every path without
    // tokens. A T3 write to a lane's macro can hold each step for a cycle, so
    // the walk is given twice its length, and a few cycles more for the write.
    function void note_tokens();
      empty_tokens_cycle = (tokens_shadow[7:0] == 8'd0) ? cycle : -1;
      empty_tokens_walk = 2 * 256 * (int'(tokens_shadow[23:8]) + 1) + 16;
      empty_tokens_late = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Channels
    // ------------------------------------------------------------------------

    function void rx_insert(logic [127:0] header, int due, int owner);
      rx_item_t item;
      int position;
      item.header = header;
      item.due = due;
      item.owner = owner;
      position = rx_queue.size();
      while (position > 0 && rx_queue[position - 1].due > due)
        position--;
      rx_queue.insert(position, item);
    endfunction

    function void ai_insert(logic [63:0] message, int due, int owner);
      ai_item_t item;
      int position;
      item.message = message;
      item.due = due;
      item.owner = owner;
      position = ai_queue.size();
      while (position > 0 && ai_queue[position - 1].due > due)
        position--;
      ai_queue.insert(position, item);
    endfunction

    // Carries the slot's current generation unless one is given
    function void inject_ack(logic [1:0] kind, int slot, int offset, logic [31:0] mask, int path,
                             int generation = -1);
      ack_message_t message;
      message = '0;
      message.kind = ack_type_t'(kind);
      message.send_slot = 9'(slot);
      message.window_offset = 12'(offset);
      message.hole_mask = mask;
      message.path = 8'(path);
      message.generation = (generation < 0) ? slot_generation[slot][0] : generation[0];
      ai_insert(message, cycle, -1);
    endfunction

    // ACK/NACK messages held back for a send go out now, in their order
    function void release_control(int index);
      ai_item_t held [$];
      for (int position = ai_queue.size() - 1; position >= 0; position--)
        if (ai_queue[position].owner == index) begin
          held.push_front(ai_queue[position]);
          ai_queue.delete(position);
        end
      foreach (held[i])
        ai_insert(held[i].message, cycle, index);
      if (sends[index].slot >= 0)
        slot_last_due[sends[index].slot] = cycle;
    endfunction

    // Held probes go out in the order they were sent
    function int release_probes(int count);
      rx_item_t item;
      int released;
      released = 0;
      while (held_probes.size() > 0 && released < count) begin
        item = held_probes.pop_front();
        rx_insert(item.header, cycle + 1, item.owner);
        released++;
      end
      return released;
    endfunction

    // ------------------------------------------------------------------------
    // Sends
    // ------------------------------------------------------------------------

    function int queue_send_bytes(int peer, int bytes, logic [10:0] group, bit junk);
      send_descriptor_t descriptor;
      send_record record;
      int index;
      descriptor = '0;
      descriptor.queue_pair = 24'(random.next());
      descriptor.message = 16'(message_counter);
      message_counter++;
      descriptor.length = 24'(bytes);
      descriptor.address = {12'd0, 20'(random.next()), random.next()};
      descriptor.path_group = group;
      // Bits the design must ignore
      if (junk) begin
        descriptor.address[63:52] = 12'(random.next());
        descriptor.opcode = 8'(random.next());
        descriptor.reserved = {13'(random.next()), random.next(), random.next(), random.next()};
        descriptor.path_group[7:0] = descriptor.path_group[7:0] | (8'(random.next()) & ~(8'hFF << group[10:8]));
      end
      index = sends.size();
      record = new(index, peer, descriptor);
      sends.push_back(record);
      send_index_by_key[record.key()] = index;
      send_queue.push_back(index);
      open_sends++;
      return index;
    endfunction

    function int queue_send(int peer, int packets, logic [10:0] group, bit junk);
      return queue_send_bytes(peer, (packets - 1) * 4096 + random.range(1, 4096), group, junk);
    endfunction

    function void handle_sd();
      send_record record;
      if (current_send < 0) begin
        fail("send descriptor accepted while the bench drove none");
        return;
      end
      record = sends[current_send];
      record.accepted = 1'b1;
      record.accept_cycle = cycle;
      record.age_restart = cycle;
      record.last_progress = cycle;
      // Lowest-numbered free slot, predicted only while every free is known to have landed
      if (frees_since_reset == 0)
        record.expected_slot = accepted_since_reset;
      else if (slots_settled(record.index))
        record.expected_slot = lowest_free_slot();
      accepted_since_reset++;
      expected_counter[EVENT_SEND_ACCEPTED]++;
      current_send = -1;
    endfunction

    // A final ACK frees its slot when the in queue dispatches it, some time after
    // its transfer, and an accepted send holds a slot the bench learns only from
    // its first packet. The prediction waits until neither can be in doubt.
    function bit slots_settled(int accepted);
      if (cycle - last_ai_cycle < 256)
        return 1'b0;
      foreach (sends[i])
        if (i != accepted && sends[i].accepted && !sends[i].completed && !sends[i].abandoned &&
            (sends[i].slot < 0 || sends[i].pending_requests() > 0))
          return 1'b0;
      return 1'b1;
    endfunction

    function int lowest_free_slot();
      for (int slot = 0; slot < 512; slot++)
        if (slot_owner[slot] < 0)
          return slot;
      return -1;
    endfunction

    function void allocate_context(send_record record);
      int candidate;
      if (record.bound_context >= 0) begin
        reserve_context(record.bound_context, record.slot);
        record.context_index = record.bound_context;
        return;
      end
      for (int tries = 0; tries < CONTEXTS; tries++) begin
        candidate = context_pointer;
        context_pointer = (context_pointer + 1) % CONTEXTS;
        if (context_bank >= 0 && candidate % BANKS != context_bank)
          continue;
        if (context_busy[candidate] || context_last_slot[candidate] == record.slot)
          continue;
        context_busy[candidate] = 1'b1;
        context_last_slot[candidate] = record.slot;
        context_allocated[candidate] = 1'b1;
        record.context_index = candidate;
        return;
      end
      fail("bench ran out of receive contexts");
    endfunction

    function void reserve_context(int context_index, int slot);
      context_busy[context_index] = 1'b1;
      context_last_slot[context_index] = slot;
    endfunction

    // A crafted case is over, so loopback messages may take its context
    function void release_context(int context_index);
      context_busy[context_index] = 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Packet descriptor scoreboard
    // ------------------------------------------------------------------------

    function void handle_pd(logic [191:0] bits);
      packet_descriptor_t packet_out;
      send_record record;
      bit [39:0] key;
      int packet;
      int path;
      bit probe;
      string note;
      packet_out = bits;
      note = "";
      if (packet_out.retransmit)
        note = " retransmit";
      if (trace)
        $display("[%0d] pd slot %0d generation %0d packet %0d/%0d path %0d sequence %0d%s", cycle,
                 packet_out.send_slot, packet_out.generation, packet_out.packet, packet_out.last_packet,
                 packet_out.path, packet_out.path_sequence, note);
      expected_counter[EVENT_TX_PACKET]++;
      if (packet_out.retransmit)
        expected_counter[EVENT_TX_RETRANSMIT]++;
      if (first_pd_cycle < 0)
        first_pd_cycle = cycle;
      if (cycle >= measure_start && cycle < measure_end)
        measured_tx++;

      key = {packet_out.queue_pair, packet_out.message};
      if (!send_index_by_key.exists(key)) begin
        fail($sformatf("packet for queue pair %06h message %04h matches no send", packet_out.queue_pair,
                       packet_out.message));
        return;
      end
      record = sends[send_index_by_key[key]];
      packet = int'(packet_out.packet);
      path = int'(packet_out.path);
      path_picks[path]++;
      if (record.abandoned) begin
        fail($sformatf("packet %0d of send %0d (slot %0d) from before the core reset left after it", packet,
                       record.index, packet_out.send_slot));
        return;
      end
      if (packet_out.retransmit) begin
        record.retransmits++;
        record.retransmit_cycles.push_back(cycle);
      end
      if (!record.accepted) begin
        fail($sformatf("packet of send %0d before its descriptor was accepted", record.index));
        return;
      end

      // Fields
      if (int'(packet_out.last_packet) != record.last)
        fail($sformatf("send %0d: last packet index %0d, expected %0d", record.index, packet_out.last_packet,
                       record.last));
      if (packet > record.last) begin
        fail($sformatf("send %0d: packet %0d beyond last packet %0d", record.index, packet, record.last));
        return;
      end
      if (packet_out.address !== record.packet_address(packet))
        fail($sformatf("send %0d packet %0d: address %016h, expected %016h", record.index, packet,
                       packet_out.address, record.packet_address(packet)));
      if (int'(packet_out.length_minus_one) != record.length_minus_one(packet))
        fail($sformatf("send %0d packet %0d: length minus one %0d, expected %0d", record.index, packet,
                       packet_out.length_minus_one, record.length_minus_one(packet)));

      // Slot
      if (record.slot < 0) begin
        if (slot_owner[packet_out.send_slot] >= 0)
          fail($sformatf("send %0d got slot %0d, still held by send %0d", record.index, packet_out.send_slot,
                         slot_owner[packet_out.send_slot]));
        if (record.expected_slot >= 0 && int'(packet_out.send_slot) != record.expected_slot)
          fail($sformatf("send %0d got slot %0d, lowest free slot was %0d", record.index, packet_out.send_slot,
                         record.expected_slot));
        record.slot = int'(packet_out.send_slot);
        slot_owner[record.slot] = record.index;
        slot_generation[record.slot] = (slot_generation[record.slot] + 1) % 4;
        record.generation = slot_generation[record.slot];
        allocate_context(record);
      end else if (int'(packet_out.send_slot) != record.slot) begin
        fail($sformatf("send %0d packet %0d: slot %0d, expected %0d", record.index, packet,
                       packet_out.send_slot, record.slot));
      end

      // Generation steps once per allocation of the slot
      if (int'(packet_out.generation) != record.generation)
        fail($sformatf("send %0d (slot %0d) packet %0d%s: generation %0d, expected %0d", record.index,
                       record.slot, packet, note, packet_out.generation, record.generation));

      // Path and per-path sequence
      if (!record.owns_path(path))
        fail($sformatf("send %0d packet %0d on path %0d outside its group %0d..%0d", record.index, packet, path,
                       record.group_first, record.group_first + record.group_size - 1));
      if (!enable_shadow[path])
        fail($sformatf("send %0d packet %0d on disabled path %0d", record.index, packet, path));
      if (packet_out.path_sequence !== tx_sequence[path])
        fail($sformatf("path %0d sequence %0d, expected %0d (send %0d packet %0d)", path,
                       packet_out.path_sequence, tx_sequence[path], record.index, packet));
      tx_sequence[path] = packet_out.path_sequence + 1;

      // Once a walk with token_max 0 is over, no path has a token left, and
      // only packets picked before it and held behind the picker may leave
      if (empty_tokens_cycle >= 0 && cycle - empty_tokens_cycle > empty_tokens_walk) begin
        empty_tokens_late++;
        if (empty_tokens_late > HELD_PACKETS)
          fail($sformatf("path %0d used with no tokens left: send %0d packet %0d is packet %0d to leave %0d cycles after token_max was set to 0, past the refill walk of %0d cycles, with at most %0d held",
                         path, record.index, packet, empty_tokens_late, cycle - empty_tokens_cycle,
                         empty_tokens_walk, HELD_PACKETS));
      end

      // Order, window and retransmits
      probe = 1'b0;
      if (!packet_out.retransmit) begin
        if (packet != record.next_packet)
          fail($sformatf("send %0d: new packet %0d, expected %0d", record.index, packet, record.next_packet));
        if (packet >= record.acked_base + WINDOW_PACKETS)
          fail($sformatf("send %0d: packet %0d issued past acknowledged base %0d plus the window",
                         record.index, packet, record.acked_base));
        record.next_packet = packet + 1;
        record.issue_cycles[packet] = cycle;
        record.last_progress = cycle;
        if (record.next_packet >= record.acked_base + WINDOW_PACKETS)
          record.window_closed++;
      end else if (record.requests[packet] > 0) begin
        record.requests[packet]--;
      end else if (take_earlier_request(record, packet)) begin
        // A retransmit queued for the slot's previous message reads the new one
      end else if (packet == record.last) begin
        probe = 1'b1;
        record.probes++;
        record.probe_cycles.push_back(cycle);
        expected_counter[EVENT_TX_PROBE]++;
        check_probe_time(record);
      end else begin
        fail($sformatf("send %0d (slot %0d): retransmit of packet %0d that no NACK asked for", record.index,
                       record.slot, packet));
      end

      if (path == strip_path)
        track_strip_pick();

      if (loopback)
        network_send(record, packet_out, probe);
    endfunction

    // The age restarts no earlier than the descriptor or ACK/NACK transfer, and
    // the first tick after it can come on the next edge. A probe is therefore
    // at least probe_intervals - 1 whole intervals after that transfer. This
    // holds while a walk waits on a probe, because a walk steps only the slots
    // that were outstanding when it began.
    function void check_probe_time(send_record record);
      int interval;
      int bound;
      if (probe_shadow == 0 || record.age_restart < probe_config_cycle)
        return;
      interval = (sweep_shadow == 0) ? 1 : int'(sweep_shadow);
      bound = (int'(probe_shadow) - 1) * interval;
      if (earliest_probe < 0 || cycle - record.age_restart < earliest_probe)
        earliest_probe = cycle - record.age_restart;
      if (cycle - record.age_restart < bound)
        fail($sformatf("send %0d (slot %0d) probed %0d cycles after its last ACK/NACK or descriptor, %0d intervals of %0d cycles need at least %0d",
                       record.index, record.slot, cycle - record.age_restart, probe_shadow, interval, bound));
    endfunction

    // A send inside its window must keep issuing while pd_ready stays high
    function void check_window_use();
      int idle;
      foreach (sends[i]) begin
        if (!sends[i].accepted || sends[i].completed || sends[i].abandoned || sends[i].slot < 0)
          continue;
        if (sends[i].next_packet > sends[i].last ||
            sends[i].next_packet >= sends[i].acked_base + WINDOW_PACKETS)
          continue;
        idle = cycle - sends[i].last_progress;
        if (idle > longest_window_idle)
          longest_window_idle = idle;
        if (idle > window_idle_limit)
          fail($sformatf("send %0d (slot %0d) idle for %0d cycles at packet %0d with acknowledged base %0d",
                         i, sends[i].slot, idle, sends[i].next_packet, sends[i].acked_base));
      end
    endfunction

    function int sends_at_window_edge();
      int count = 0;
      foreach (sends[i])
        if (sends[i].accepted && !sends[i].completed && sends[i].next_packet <= sends[i].last &&
            sends[i].next_packet >= sends[i].acked_base + WINDOW_PACKETS)
          count++;
      return count;
    endfunction

    function bit take_earlier_request(send_record record, int packet);
      foreach (sends[i])
        if (sends[i].completed && sends[i].slot == record.slot && sends[i].index != record.index &&
            packet <= sends[i].last && sends[i].requests[packet] > 0) begin
          sends[i].requests[packet]--;
          return 1'b1;
        end
      return 1'b0;
    endfunction

    // ------------------------------------------------------------------------
    // Network model
    // ------------------------------------------------------------------------

    function void network_send(send_record record, packet_descriptor_t packet_out, bit probe);
      rx_header_t header;
      int packet;
      int due;
      bit drop;
      rx_item_t item;
      int owner;
      packet = int'(packet_out.packet);
      drop = 1'b0;
      if (!packet_out.retransmit && (record.drop_all_first || record.drop_first[packet]))
        drop = 1'b1;
      if (!packet_out.retransmit && loss_per_mille > 0 && random.range(0, 999) < loss_per_mille)
        drop = 1'b1;
      if (drop && !record.misroute_drops)
        return;

      header = '0;
      header.context_index = 11'(record.context_index);
      owner = record.index;
      // A misrouted packet still passes loss inference, so its path shows no gap
      if (drop) begin
        header.context_index = 11'(MISROUTED);
        owner = -1;
      end
      header.send_slot = packet_out.send_slot;
      header.packet = packet_out.packet;
      header.last_packet = packet_out.last_packet;
      header.path = packet_out.path;
      header.path_sequence = packet_out.path_sequence;
      header.retransmit = packet_out.retransmit;
      header.probe = probe;
      header.generation = packet_out.generation;

      if (probe && record.hold_probes) begin
        item.header = header;
        item.due = 0;
        item.owner = owner;
        held_probes.push_back(item);
        return;
      end

      // Delivery stays in order on each path and reorders across paths
      due = cycle + random.range(network_delay_min, network_delay_max);
      if (due < path_last_due[packet_out.path])
        due = path_last_due[packet_out.path];
      path_last_due[packet_out.path] = due;
      rx_insert(header, due, owner);
    endfunction

    function void craft(int context_index, int slot, int packet, int last, int path, int skip, int due,
                        int generation = 0);
      crafted_sequence[path] = crafted_sequence[path] + skip;
      craft_sequence(context_index, slot, packet, last, path, crafted_sequence[path], due, generation);
      crafted_sequence[path] = crafted_sequence[path] + 1;
    endfunction

    // Sequence given outright, for headers out of order on their path
    function void craft_sequence(int context_index, int slot, int packet, int last, int path,
                                 logic [31:0] path_sequence, int due, int generation = 0);
      rx_header_t header;
      header = '0;
      header.generation = 2'(generation);
      header.context_index = 11'(context_index);
      header.send_slot = 9'(slot);
      header.packet = 12'(packet);
      header.last_packet = 12'(last);
      header.path = 8'(path);
      header.path_sequence = path_sequence;
      rx_insert(header, due, -1);
    endfunction

    // ------------------------------------------------------------------------
    // Receive reference
    // ------------------------------------------------------------------------

    function void push_expected(int bank, logic [1:0] kind, context_state entry_context, int slot, int offset,
                                logic [31:0] mask, int path, bit offset_free, bit first_of_gap, bit quiet,
                                int gap_id, int context_index, int generation = 0);
      expected_t entry;
      entry.kind = kind;
      entry.slot = slot;
      entry.offset = offset;
      entry.mask = mask;
      entry.path = path;
      entry.offset_free = offset_free;
      entry.first_of_gap = first_of_gap;
      entry.quiet = quiet;
      entry.gap_id = gap_id;
      entry.push_cycle = cycle;
      entry.rx_serial = rx_serial;
      entry.ao_serial = ao_serial;
      entry.ready_low = ready_low_count;
      entry.context_index = context_index;
      entry.group_first = CRAFTED_FIRST;
      entry.group_size = CRAFTED_SIZE;
      entry.owner = -1;
      entry.generation = generation[0];
      if (entry_context != null) begin
        entry.group_first = entry_context.group_first;
        entry.group_size = entry_context.group_size;
        entry.owner = entry_context.owner;
        entry.generation = entry_context.generation[0];
      end
      if (bank < 0)
        expected_any.push_back(entry);
      else
        expected_bank[bank].push_back(entry);
    endfunction

    function bit nothing_pending();
      for (int bank = 0; bank < BANKS; bank++)
        if (expected_bank[bank].size() > 0)
          return 1'b0;
      return expected_any.size() == 0;
    endfunction

    // NACK with lossy path entries for the holes from the window base up to the packet
    function int push_gap_entries(int bank, context_state entry_context, int context_index, int packet,
                                  int path, bit quiet);
      logic [31:0] mask;
      int hole;
      int entries;
      int offset;
      entries = 0;
      gap_serial++;
      for (int block = 0; block < 4; block++) begin
        mask = '0;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
          hole = entry_context.base + 32 * block + bit_index;
          if (hole < packet && hole <= entry_context.last && hole < entry_context.base + WINDOW_PACKETS &&
              !entry_context.has(hole))
            mask[bit_index] = 1'b1;
        end
        if (mask != 0) begin
          push_expected(bank, ACK_NACK_LOSSY, entry_context, entry_context.slot,
                        entry_context.base + 32 * block, mask, path, 1'b0, entries == 0, quiet, gap_serial,
                        context_index);
          entries++;
        end
      end
      // An empty entry carries the base while the context stays active, else the packet
      if (entries == 0) begin
        offset = packet;
        if (entry_context.state == CONTEXT_ACTIVE && entry_context.count <= entry_context.last)
          offset = entry_context.base;
        push_expected(bank, ACK_NACK_LOSSY, entry_context, entry_context.slot, offset, '0, path, 1'b0, 1'b1,
                      quiet, gap_serial, context_index);
      end
      return entries;
    endfunction

    function void model_rx(rx_header_t header, int owner, bit ao_busy);
      context_state entry_context;
      send_record record;
      int path;
      int packet;
      int context_index;
      int bank;
      int delta;
      int old_block;
      int generation;
      int step;
      bit same_slot;
      bit gap;
      bit quiet;

      if (!control_shadow[1]) begin
        expected_counter[EVENT_RX_DROPPED]++;
        return;
      end

      // Loss inference in arrival order
      path = int'(header.path);
      packet = int'(header.packet);
      generation = int'(header.generation);
      delta = int'(header.path_sequence - rx_expected[path]);
      gap = 1'b0;
      if (delta > 0) begin
        gap = 1'b1;
        expected_counter[EVENT_GAP_DETECTED]++;
        rx_expected[path] = header.path_sequence + 1;
      end else if (delta == 0) begin
        rx_expected[path] = header.path_sequence + 1;
      end
      quiet = nothing_pending() && (cycle - last_rx_cycle >= 8) && !ao_busy;

      context_index = int'(header.context_index);
      if (context_index >= CONTEXTS) begin
        expected_counter[EVENT_RX_DROPPED]++;
        if (gap) begin
          gap_serial++;
          push_expected(-1, ACK_NACK_LOSSY, null, int'(header.send_slot), packet, '0, path, 1'b0, 1'b1, quiet,
                        gap_serial, context_index, generation);
        end
        return;
      end
      bank = context_index % BANKS;
      entry_context = contexts[context_index];

      // Open on an idle context, a done context of another slot or the next message of the slot
      step = (generation - entry_context.generation) & 3;
      same_slot = entry_context.slot == int'(header.send_slot);
      if (entry_context.state == CONTEXT_IDLE || (entry_context.state == CONTEXT_DONE && !same_slot) ||
          (entry_context.state == CONTEXT_DONE && step == 1)) begin
        if (owner >= 0) begin
          record = sends[owner];
          entry_context.open(int'(header.send_slot), generation, int'(header.last_packet), owner,
                             record.group_first, record.group_size);
        end else begin
          entry_context.open(int'(header.send_slot), generation, int'(header.last_packet), -1, CRAFTED_FIRST,
                             CRAFTED_SIZE);
        end
        entry_context.last_progress = cycle;
        entry_context.last_path = path;
        entry_context.last_arrival = cycle;
        step = 0;
        same_slot = 1'b1;
      end

      // Not taken: another slot on an active context, a message ahead of an active
      // one, or a stale one. A gap still flags the path.
      if (!same_slot || step != 0) begin
        if (!same_slot || step == 1)
          expected_counter[EVENT_RX_DROPPED]++;
        else
          expected_counter[EVENT_RX_DUPLICATE]++;
        if (gap) begin
          gap_serial++;
          push_expected(bank, ACK_NACK_LOSSY, null, int'(header.send_slot), packet, '0, path, 1'b0, 1'b1, quiet,
                        gap_serial, context_index, generation);
          if (owner >= 0) begin
            expected_bank[bank][$].group_first = sends[owner].group_first;
            expected_bank[bank][$].group_size = sends[owner].group_size;
            expected_bank[bank][$].owner = owner;
          end
        end
        return;
      end

      // Done with the same slot and generation: the final ACK goes out again
      if (entry_context.state == CONTEXT_DONE) begin
        expected_counter[EVENT_RX_DUPLICATE]++;
        entry_context.last_path = path;
        entry_context.last_arrival = cycle;
        if (gap)
          void'(push_gap_entries(bank, entry_context, context_index, packet, path, quiet));
        push_expected(bank, ACK_FINAL, entry_context, entry_context.slot, entry_context.last, '0, path, 1'b0,
                      1'b0, 1'b0, 0, context_index);
        return;
      end

      if (packet < entry_context.base || entry_context.has(packet)) begin
        expected_counter[EVENT_RX_DUPLICATE]++;
        entry_context.last_path = path;
        entry_context.last_arrival = cycle;
        if (gap)
          last_gap_entries = push_gap_entries(bank, entry_context, context_index, packet, path, quiet);
        return;
      end

      if (packet >= entry_context.base + WINDOW_PACKETS || packet > entry_context.last) begin
        expected_counter[EVENT_RX_DROPPED]++;
        if (gap)
          void'(push_gap_entries(bank, entry_context, context_index, packet, path, quiet));
        return;
      end

      entry_context.arrival[packet] = cycle;
      entry_context.last_progress = cycle;
      entry_context.count++;
      entry_context.last_path = path;
      entry_context.last_arrival = cycle;
      old_block = entry_context.base / 32;
      while (entry_context.base <= entry_context.last && entry_context.has(entry_context.base))
        entry_context.base++;
      if (gap)
        last_gap_entries = push_gap_entries(bank, entry_context, context_index, packet, path, quiet);
      if (entry_context.count == entry_context.last + 1) begin
        entry_context.state = CONTEXT_DONE;
        entry_context.finish_cycle = cycle;
        push_expected(bank, ACK_FINAL, entry_context, entry_context.slot, entry_context.last, '0, path, 1'b0,
                      1'b0, 1'b0, 0, context_index);
      end else if (entry_context.base / 32 != old_block) begin
        push_expected(bank, ACK_CUMULATIVE, entry_context, entry_context.slot, entry_context.base, '0, path,
                      1'b0, 1'b0, 1'b0, 0, context_index);
      end
    endfunction

    function void handle_rx(logic [127:0] bits, int owner, bit ao_busy);
      rx_header_t header;
      send_record record;
      header = bits;
      if (trace)
        $display("[%0d] rx context %0d slot %0d generation %0d packet %0d/%0d path %0d sequence %0d", cycle,
                 header.context_index, header.send_slot, header.generation, header.packet, header.last_packet,
                 header.path, header.path_sequence);
      expected_counter[EVENT_RX_PACKET]++;
      if (cycle >= measure_start && cycle < measure_end)
        measured_rx++;
      if (owner >= 0) begin
        record = sends[owner];
        if (int'(header.packet) <= record.last)
          record.received[header.packet] = 1'b1;
      end
      rx_serial++;
      model_rx(header, owner, ao_busy);
      last_rx_cycle = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // ACK/NACK out scoreboard
    // ------------------------------------------------------------------------

    function bit entry_matches(expected_t entry, ack_message_t message);
      if (entry.kind != message.kind || entry.slot != int'(message.send_slot))
        return 1'b0;
      if (entry.mask !== message.hole_mask || entry.path != int'(message.path))
        return 1'b0;
      if (!entry.offset_free && entry.offset != int'(message.window_offset))
        return 1'b0;
      return 1'b1;
    endfunction

    // Sweep NACKs come at times the bench cannot predict, so each one is checked
    // against its context as it stood within hole_slack cycles.
    function int check_sweep_nack(ack_message_t message, bit same_generation);
      context_state entry_context;
      int hole;
      bit fits;
      for (int index = 0; index < CONTEXTS; index++) begin
        entry_context = contexts[index];
        if (entry_context.state == CONTEXT_IDLE || entry_context.slot != int'(message.send_slot))
          continue;
        if (same_generation && entry_context.generation[0] != message.generation)
          continue;
        if (entry_context.state == CONTEXT_DONE && cycle - entry_context.finish_cycle > hole_slack)
          continue;
        fits = message.hole_mask != 0;
        for (int bit_index = 0; bit_index < 32 && fits; bit_index++) begin
          hole = int'(message.window_offset) + bit_index;
          if (!message.hole_mask[bit_index])
            continue;
          if (hole > entry_context.last)
            fits = 1'b0;
          else if (entry_context.arrival[hole] >= 0 && entry_context.arrival[hole] < cycle - hole_slack)
            fits = 1'b0;
        end
        if (int'(message.path) != entry_context.last_path && cycle - entry_context.last_arrival > hole_slack)
          fits = 1'b0;
        if (fits)
          return index;
      end
      return -1;
    endfunction

    // The mark set on one visit is needed before the next visit can NACK, so a
    // sweep NACK comes at least one pass of the bank after the last new packet.
    // Half a pass is allowed for visits held back by headers, and a pass under
    // an earlier sweep_interval is not judged.
    // An entry leaves the receive stages some cycles after the visit's read,
    // so a packet that lands within visit_latency cycles before it is not
    // counted: the same stages take a header to its first entry in at most
    // eight cycles (specification, Receive stages). An entry held longer, as
    // behind ao_ready low, is still judged from visit_latency before it.
    function void check_sweep_delay(ack_message_t message, context_state entry_context);
      int pass;
      int progress;
      pass = 256 * ((sweep_shadow >> 8) == 0 ? 1 : int'(sweep_shadow >> 8));
      progress = -1;
      foreach (entry_context.arrival[packet])
        if (entry_context.arrival[packet] <= cycle - visit_latency && entry_context.arrival[packet] > progress)
          progress = entry_context.arrival[packet];
      if (progress < 0)
        progress = entry_context.last_progress;
      if (progress <= sweep_config_cycle)
        return;
      if (cycle - progress < pass / 2)
        fail($sformatf("sweep NACK %0d cycles after the last new packet of its context, a pass takes %0d: %s",
                       cycle - progress, pass, describe_ack(message)));
    endfunction

    // The entries of one visit go out nearest the base first, one per block.
    // With ao_ready high they leave well inside half a pass of the bank, and the
    // row is visited again only a full pass later, so an offset at or below the
    // previous one of the context inside half a pass repeats a block of the
    // visit. Entries held behind ao_ready low, or a pass under an earlier
    // sweep_interval, are not judged.
    function void check_sweep_order(ack_message_t message, int context_index);
      int pass;
      int offset;
      int previous;
      pass = 256 * ((sweep_shadow >> 8) < 2 ? 2 : int'(sweep_shadow >> 8));
      offset = int'(message.window_offset);
      if (sweep_entry_cycle.exists(context_index)) begin
        previous = sweep_entry_cycle[context_index];
        if (cycle - previous < pass / 2 && sweep_entry_ready_low[context_index] == ready_low_count &&
            previous - sweep_config_cycle > pass) begin
          sweep_order_checks++;
          if (offset <= sweep_entry_offset[context_index])
            fail($sformatf("sweep NACK at offset %0d follows offset %0d of its context %0d cycles earlier, the entries of one visit must rise: %s",
                           offset, sweep_entry_offset[context_index], cycle - previous, describe_ack(message)));
        end
      end
      sweep_entry_cycle[context_index] = cycle;
      sweep_entry_offset[context_index] = offset;
      sweep_entry_ready_low[context_index] = ready_low_count;
    endfunction

    function void handle_ao(logic [63:0] bits);
      ack_message_t message;
      expected_t entry;
      context_state entry_context;
      send_record record;
      bit found;
      int context_index;
      int group_first;
      int group_size;
      int owner;
      int latency;
      int delay;
      int due;
      message = bits;
      if (trace)
        $display("[%0d] ao %s", cycle, describe_ack(bits));
      ao_serial++;
      if (message.kind == ACK_CUMULATIVE || message.kind == ACK_FINAL)
        expected_counter[EVENT_ACK_SENT]++;
      else
        expected_counter[EVENT_NACK_SENT]++;
      if (message.kind == ACK_NACK_LOSSY)
        lossy_out.push_back(message);

      if (expect_no_nack && (message.kind == ACK_NACK || message.kind == ACK_NACK_LOSSY)) begin
        fail($sformatf("NACK with no packet lost: %s", describe_ack(bits)));
        return;
      end

      // In order within a bank, in any order between banks
      found = 1'b0;
      for (int bank = 0; bank < BANKS && !found; bank++) begin
        if (expected_bank[bank].size() > 0 && entry_matches(expected_bank[bank][0], message)) begin
          entry = expected_bank[bank].pop_front();
          found = 1'b1;
        end
      end
      if (!found) begin
        foreach (expected_any[position]) begin
          if (entry_matches(expected_any[position], message)) begin
            entry = expected_any[position];
            expected_any.delete(position);
            found = 1'b1;
            break;
          end
        end
      end

      group_first = CRAFTED_FIRST;
      group_size = CRAFTED_SIZE;
      owner = -1;
      if (found) begin
        group_first = entry.group_first;
        group_size = entry.group_size;
        owner = entry.owner;

        if (entry.generation != message.generation)
          fail($sformatf("ACK/NACK generation bit %0d, its context holds %0d: %s", message.generation,
                         entry.generation, describe_ack(bits)));

        // First NACK of a gap without contention
        if (entry.first_of_gap && entry.quiet && entry.rx_serial == rx_serial &&
            entry.ao_serial == ao_serial - 1 && entry.ready_low == ready_low_count) begin
          latency = cycle - entry.push_cycle;
          quiet_checks++;
          if (latency > worst_quiet_latency)
            worst_quiet_latency = latency;
          if (latency > 8)
            fail($sformatf("first NACK of a gap left %0d cycles after its RX header (bound 8): %s", latency,
                           describe_ack(bits)));
        end

        // Later entries of that gap follow on consecutive cycles
        if (!entry.first_of_gap && entry.gap_id == last_match_gap && entry.quiet &&
            entry.rx_serial == rx_serial && entry.ready_low == ready_low_count && cycle != last_match_cycle + 1)
          fail($sformatf("NACK entries of one gap not on consecutive cycles (%0d then %0d)", last_match_cycle,
                         cycle));
        last_match_gap = (entry.gap_id > 0) ? entry.gap_id : -1;
        last_match_cycle = cycle;
      end else if (message.kind == ACK_NACK) begin
        context_index = check_sweep_nack(message, 1'b1);
        if (context_index < 0 && check_sweep_nack(message, 1'b0) >= 0) begin
          fail($sformatf("sweep NACK with the generation bit of no context in progress: %s", describe_ack(bits)));
          return;
        end
        if (context_index < 0) begin
          fail($sformatf("sweep NACK matches no context in progress: %s", describe_ack(bits)));
          return;
        end
        entry_context = contexts[context_index];
        check_sweep_delay(message, entry_context);
        check_sweep_order(message, context_index);
        last_sweep_nack = cycle;
        group_first = entry_context.group_first;
        group_size = entry_context.group_size;
        owner = entry_context.owner;
        last_match_gap = -1;
        sweep_nacks++;
      end else begin
        for (int bank = 0; bank < BANKS; bank++)
          if (expected_bank[bank].size() > 0)
            $display("  bank %0d expects %s", bank, describe_expected(expected_bank[bank][0]));
        foreach (expected_any[position])
          $display("  any bank expects %s", describe_expected(expected_any[position]));
        fail($sformatf("unexpected ACK/NACK: %s", describe_ack(bits)));
        return;
      end

      // Every ACK/NACK names a path of the message's peer
      if (int'(message.path) < group_first || int'(message.path) >= group_first + group_size)
        fail($sformatf("ACK/NACK path %0d outside the peer's group %0d..%0d: %s", message.path, group_first,
                       group_first + group_size - 1, describe_ack(bits)));
      if (message.kind == ACK_FINAL)
        finals_by_slot[message.send_slot]++;
      if (found && message.kind == ACK_FINAL && owner >= 0 && entry.context_index < CONTEXTS)
        context_completed[entry.context_index] = 1'b1;

      // Back to the sender, in order per slot
      if (loopback && owner >= 0) begin
        record = sends[owner];
        delay = (record.ack_delay >= 0) ? record.ack_delay : random.range(control_delay_min, control_delay_max);
        due = cycle + delay;
        if (due < slot_last_due[message.send_slot])
          due = slot_last_due[message.send_slot];
        slot_last_due[message.send_slot] = due;
        ai_insert(bits, due, owner);
      end
    endfunction

    // ------------------------------------------------------------------------
    // ACK/NACK in (sender reference)
    // ------------------------------------------------------------------------

    function void handle_ai(logic [63:0] bits, int origin);
      ack_message_t message;
      send_record record;
      int packet;
      message = bits;
      if (trace)
        $display("[%0d] ai %s", cycle, describe_ack(bits));
      last_ai_cycle = cycle;
      if (slot_owner[message.send_slot] < 0)
        return;
      record = sends[slot_owner[message.send_slot]];

      // An earlier message of the slot
      if (message.generation != record.generation[0]) begin
        generation_drops++;
        return;
      end
      record.age_restart = cycle;
      record.control_cycles.push_back(cycle);
      if (origin >= 0 && origin != record.index && message.kind == ACK_FINAL)
        fail($sformatf("final ACK from the context of send %0d would free slot %0d of send %0d", origin,
                       record.slot, record.index));
      case (message.kind)
        ACK_CUMULATIVE: begin
          if (int'(message.window_offset) > record.acked_base) begin
            record.acked_base = int'(message.window_offset);
            record.last_progress = cycle;
          end
        end
        ACK_FINAL: begin
          if (record.missing() > 0)
            fail($sformatf("final ACK frees slot %0d of send %0d with %0d packets never delivered", record.slot,
                           record.index, record.missing()));
          record.completed = 1'b1;
          record.finish_cycle = cycle;
          slot_owner[record.slot] = -1;
          context_busy[record.context_index] = 1'b0;
          frees_since_reset++;
          open_sends--;
          expected_counter[EVENT_SEND_COMPLETED]++;
        end
        default: begin
          for (int bit_index = 0; bit_index < 32; bit_index++) begin
            packet = int'(message.window_offset) + bit_index;
            if (message.hole_mask[bit_index] && packet <= record.last)
              record.requests[packet]++;
          end
          if (message.kind == ACK_NACK_LOSSY) begin
            expected_counter[EVENT_PATH_STRIPPED]++;
            if (int'(message.path) == strip_path && strip_phase == 1) begin
              strip_pending = 1'b1;
              strip_deadline = cycle + 20;
              burst_stripped = 1'b1;
            end
          end
        end
      endcase
    endfunction

    // ------------------------------------------------------------------------
    // Strip and refill checks
    // ------------------------------------------------------------------------

    // Phase 1 watches bursts of picks after each refill, phase 2 watches for starvation
    function void track_strip_pick();
      int idle;
      send_record record;
      idle = cycle - strip_last_pick;
      if (strip_phase == 1) begin
        if (idle >= 64) begin
          if (burst_count >= 2) begin
            if (!burst_stripped && burst_picks != burst_expected)
              fail($sformatf("path %0d gave %0d picks after a refill, token_max is %0d", strip_path,
                             burst_picks, burst_expected));
            if (burst_stripped && burst_picks >= burst_expected)
              fail($sformatf("path %0d gave all %0d picks although stripped", strip_path, burst_picks));
          end
          burst_count++;
          burst_picks = 0;
          burst_stripped = 1'b0;
          strip_pending = 1'b0;
        end else if (strip_pending && cycle > strip_deadline) begin
          fail($sformatf("path %0d picked at cycle %0d after its strip at cycle %0d", strip_path, cycle,
                         strip_deadline - 20));
        end
        burst_picks++;
      end else if (strip_phase == 2) begin
        record = sends[strip_send];
        if (idle > 24 + 2 * (stall_total - stall_at_pick) &&
            record.next_packet + 8 < record.acked_base + WINDOW_PACKETS)
          fail($sformatf("path %0d idle for %0d cycles with refills running (tokens lost)", strip_path, idle));
        refill_checks++;
      end
      strip_last_pick = cycle;
      stall_at_pick = stall_total;
    endfunction

    // ------------------------------------------------------------------------
    // End of run
    // ------------------------------------------------------------------------

    function void check_retransmits_served();
      foreach (sends[i])
        if (!sends[i].abandoned && sends[i].pending_requests() > 0)
          fail($sformatf("send %0d: %0d requested retransmits never sent", i, sends[i].pending_requests()));
    endfunction

    function bit channels_busy();
      return open_sends > 0 || send_queue.size() > 0 || rx_queue.size() > 0 || ai_queue.size() > 0 ||
             !nothing_pending();
    endfunction

    function bit entries_overdue();
      for (int bank = 0; bank < BANKS; bank++)
        if (expected_bank[bank].size() > 0 && cycle - expected_bank[bank][0].push_cycle > entry_timeout) begin
          fail($sformatf("expected ACK/NACK never left: %s", describe_expected(expected_bank[bank][0])));
          return 1'b1;
        end
      if (expected_any.size() > 0 && cycle - expected_any[0].push_cycle > entry_timeout) begin
        fail($sformatf("expected ACK/NACK never left: %s", describe_expected(expected_any[0])));
        return 1'b1;
      end
      return 1'b0;
    endfunction

  endclass

endpackage
