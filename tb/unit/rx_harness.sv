// ============================================================================
// rx_harness.sv
// Receive side testbench with reference model
// ============================================================================

module rx_harness
  import sar_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  output logic done,
  output int   errors
);

  // ==========================================================================
  // Clock, reset and ports
  // ==========================================================================

  logic                 core_clk;
  logic                 core_reset;
  logic                 scan_en;
  sar_config_t          core_config;
  logic                 rx_valid;
  logic [RX_WIDTH-1:0]  rx_data;
  logic                 rx_ready;
  logic                 ao_valid;
  logic [ACK_WIDTH-1:0] ao_data;
  logic                 ao_ready;

  initial begin
    core_clk = 1'b0;
    forever #1 core_clk = ~core_clk;
  end

  // ==========================================================================
  // Receive side
  // ==========================================================================

  // Same wiring as the top level

  logic                       rx_init_done;
  sar_events_t                rx_events;

  logic                       loss_lookup_valid;
  logic [7:0]                 loss_lookup_path;
  logic [31:0]                loss_lookup_sequence;
  logic                       loss_gap;
  logic                       loss_init_done;

  logic [NUM_BANKS-1:0]       bank_header_valid;
  logic [NUM_BANKS-1:0][7:0]  bank_header_row;
  logic [NUM_BANKS-1:0][11:0] bank_header_packet;
  logic [NUM_BANKS-1:0][11:0] bank_header_last;
  logic [NUM_BANKS-1:0][8:0]  bank_header_slot;
  logic [NUM_BANKS-1:0][1:0]  bank_header_generation;
  logic [NUM_BANKS-1:0][7:0]  bank_header_path;
  logic [NUM_BANKS-1:0]       bank_header_gap;
  logic [NUM_BANKS-1:0]       bank_header_stray;
  logic [NUM_BANKS-1:0]       bank_header_take;

  logic [NUM_BANKS-1:0]           bank_record_valid;
  logic [NUM_BANKS-1:0]           bank_record_nack;
  logic [NUM_BANKS-1:0]           bank_record_lossy;
  logic [NUM_BANKS-1:0][3:0]      bank_record_blocks;
  logic [NUM_BANKS-1:0][127:0]    bank_record_masks;
  logic [NUM_BANKS-1:0][3:0][6:0] bank_record_block_high;
  logic [NUM_BANKS-1:0][4:0]      bank_record_offset_low;
  logic [NUM_BANKS-1:0]           bank_record_ack;
  logic [NUM_BANKS-1:0]           bank_record_final;
  logic [NUM_BANKS-1:0][11:0]     bank_record_ack_offset;
  logic [NUM_BANKS-1:0][8:0]      bank_record_slot;
  logic [NUM_BANKS-1:0]           bank_record_generation;
  logic [NUM_BANKS-1:0][7:0]      bank_record_path;
  logic [NUM_BANKS-1:0]           bank_record_pop;
  logic [NUM_BANKS-1:0]           bank_init_done;
  logic [NUM_BANKS-1:0]           bank_dropped;
  logic [NUM_BANKS-1:0]           bank_duplicate;

  logic                       ack_entry_valid;
  logic [63:0]                ack_entry_data;
  logic                       ack_entry_ready;

  logic                       steering_rx_packet;
  logic                       steering_rx_dropped;
  logic                       loss_gap_detected;
  logic                       generator_rx_dropped;
  logic                       generator_rx_duplicate;
  logic                       queue_ack_sent;
  logic                       queue_nack_sent;

  assign rx_init_done = loss_init_done & (&bank_init_done);

  // Steering and loss inference
  sar_rx_steering #(
    .NUM_BANKS (NUM_BANKS)
  ) u_rx_steering (
    .clk               (core_clk),
    .reset             (core_reset),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_ready          (rx_ready),
    .rx_enable         (core_config.rx_enable),
    .init_done         (rx_init_done),
    .lookup_valid      (loss_lookup_valid),
    .lookup_path       (loss_lookup_path),
    .lookup_sequence   (loss_lookup_sequence),
    .gap               (loss_gap),
    .header_valid      (bank_header_valid),
    .header_row        (bank_header_row),
    .header_packet     (bank_header_packet),
    .header_last       (bank_header_last),
    .header_slot       (bank_header_slot),
    .header_generation (bank_header_generation),
    .header_path       (bank_header_path),
    .header_gap        (bank_header_gap),
    .header_stray      (bank_header_stray),
    .header_take       (bank_header_take),
    .event_rx_packet   (steering_rx_packet),
    .event_rx_dropped  (steering_rx_dropped)
  );

  sar_loss_inference u_loss_inference (
    .clk                (core_clk),
    .reset              (core_reset),
    .lookup_valid       (loss_lookup_valid),
    .lookup_path        (loss_lookup_path),
    .lookup_sequence    (loss_lookup_sequence),
    .gap                (loss_gap),
    .init_done          (loss_init_done),
    .event_gap_detected (loss_gap_detected)
  );

  // Reassembly banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    sar_reassembly_bank u_bank (
      .clk               (core_clk),
      .reset             (core_reset),
      .scan_en           (scan_en),
      .sweep_interval    (core_config.sweep_interval),
      .header_valid      (bank_header_valid[b]),
      .header_row        (bank_header_row[b]),
      .header_packet     (bank_header_packet[b]),
      .header_last       (bank_header_last[b]),
      .header_slot       (bank_header_slot[b]),
      .header_generation (bank_header_generation[b]),
      .header_path       (bank_header_path[b]),
      .header_gap        (bank_header_gap[b]),
      .header_stray      (bank_header_stray[b]),
      .header_take       (bank_header_take[b]),
      .record_valid      (bank_record_valid[b]),
      .record_nack       (bank_record_nack[b]),
      .record_lossy      (bank_record_lossy[b]),
      .record_blocks     (bank_record_blocks[b]),
      .record_masks      (bank_record_masks[b]),
      .record_block_high (bank_record_block_high[b]),
      .record_offset_low (bank_record_offset_low[b]),
      .record_ack        (bank_record_ack[b]),
      .record_final      (bank_record_final[b]),
      .record_ack_offset (bank_record_ack_offset[b]),
      .record_slot       (bank_record_slot[b]),
      .record_generation (bank_record_generation[b]),
      .record_path       (bank_record_path[b]),
      .record_pop        (bank_record_pop[b]),
      .init_done         (bank_init_done[b]),
      .event_dropped     (bank_dropped[b]),
      .event_duplicate   (bank_duplicate[b])
    );
  end

  // ACK/NACK generation and out queue
  sar_ack_generator #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ack_generator (
    .clk                (core_clk),
    .reset              (core_reset),
    .record_valid       (bank_record_valid),
    .record_nack        (bank_record_nack),
    .record_lossy       (bank_record_lossy),
    .record_blocks      (bank_record_blocks),
    .record_masks       (bank_record_masks),
    .record_block_high  (bank_record_block_high),
    .record_offset_low  (bank_record_offset_low),
    .record_ack         (bank_record_ack),
    .record_final       (bank_record_final),
    .record_ack_offset  (bank_record_ack_offset),
    .record_slot        (bank_record_slot),
    .record_generation  (bank_record_generation),
    .record_path        (bank_record_path),
    .record_pop         (bank_record_pop),
    .entry_valid        (ack_entry_valid),
    .entry_data         (ack_entry_data),
    .entry_ready        (ack_entry_ready),
    .steering_dropped   (steering_rx_dropped),
    .bank_dropped       (bank_dropped),
    .bank_duplicate     (bank_duplicate),
    .event_rx_dropped   (generator_rx_dropped),
    .event_rx_duplicate (generator_rx_duplicate)
  );

  sar_ack_out_queue u_ack_out_queue (
    .clk             (core_clk),
    .reset           (core_reset),
    .entry_valid     (ack_entry_valid),
    .entry_data      (ack_entry_data),
    .entry_ready     (ack_entry_ready),
    .ao_valid        (ao_valid),
    .ao_data         (ao_data),
    .ao_ready        (ao_ready),
    .event_ack_sent  (queue_ack_sent),
    .event_nack_sent (queue_nack_sent)
  );

  // Receive events
  always_comb begin
    rx_events              = '0;
    rx_events.rx_packet    = steering_rx_packet;
    rx_events.rx_dropped   = generator_rx_dropped;
    rx_events.rx_duplicate = generator_rx_duplicate;
    rx_events.gap_detected = loss_gap_detected;
    rx_events.ack_sent     = queue_ack_sent;
    rx_events.nack_sent    = queue_nack_sent;
  end

  // ==========================================================================
  // Reference model
  // ==========================================================================

  localparam int CONTEXTS = NUM_BANKS * 256;

  typedef struct {
    int       state;
    int       base;
    int       count;
    int       last;
    int       slot;
    int       generation;
    int       path;
    bit [127:0] bitmap;
  } model_context_t;

  typedef struct {
    bit          bubble;
    logic [127:0] data;
  } send_item_t;

  int unsigned    path_expected [256];
  int unsigned    path_next     [256];
  model_context_t contexts [CONTEXTS];
  int             expected_bank [$];
  logic [63:0]    expected [$];
  send_item_t     send_queue [$];
  logic [63:0]    sweep_seen [$];

  int model_packets;
  int model_dropped;
  int model_duplicate;
  int model_gaps;
  int model_acks;
  int model_nacks;
  int seen_packets;
  int seen_dropped;
  int seen_duplicate;
  int seen_gaps;
  int seen_acks;
  int seen_nacks;
  int sweep_nacks;
  bit model_rx_enable;
  longint edge_count;
  longint last_header_edge;
  longint first_nack_edge;
  longint nack_edges [$];
  bit     watch_nack;
  int     transfers;
  int     stalls;

  function automatic logic [63:0] make_entry(int kind, int slot, int offset, logic [31:0] mask, int path,
                                             int generation = 0);
    ack_message_t message;
    message.generation    = 1'(generation);
    message.path          = 8'(path);
    message.hole_mask     = mask;
    message.window_offset = 12'(offset);
    message.send_slot     = 9'(slot);
    message.kind          = ack_type_t'(kind);
    return message;
  endfunction

  function automatic void push_entry(int bank, logic [63:0] entry);
    expected_bank.push_back(bank);
    expected.push_back(entry);
    if (entry[1]) model_nacks++;
    else model_acks++;
  endfunction

  // Gap NACKs for an own context: blocks with holes in [base, stop)
  function automatic void push_holes(int bank, int index, int stop, int path);
    model_context_t c;
    int             pushed;
    c      = contexts[index];
    pushed = 0;
    for (int k = 0; k < 4; k++) begin
      logic [31:0] mask;
      mask = '0;
      for (int i = 0; i < 32; i++) begin
        int position;
        position = c.base + 32 * k + i;
        if (position < stop && position < c.base + 128 && !c.bitmap[position % 128]) begin
          mask[i] = 1'b1;
        end
      end
      if (mask != '0) begin
        push_entry(bank, make_entry(3, c.slot, (c.base + 32 * k) % 4096, mask, path, c.generation));
        pushed++;
      end
    end
    if (pushed == 0) begin
      push_entry(bank, make_entry(3, c.slot, c.base % 4096, '0, path, c.generation));
    end
  endfunction

  function automatic void model_header(logic [127:0] data);
    rx_header_t     h;
    int             index;
    int             bank;
    int             d;
    bit             gap;
    model_context_t c;
    int             base_before;
    bit             accept;
    bit             drop;
    bit             duplicate;
    int             step;
    bit             same_slot;

    h = rx_header_t'(data);
    model_packets++;
    if (!model_rx_enable) begin
      model_dropped++;
      return;
    end

    d   = int'(h.path_sequence - path_expected[h.path]);
    gap = d > 0;
    if (d >= 0) path_expected[h.path] = h.path_sequence + 1;
    if (gap) model_gaps++;

    index = int'(h.context_index);
    bank  = index % NUM_BANKS;
    if (index >= CONTEXTS) begin
      model_dropped++;
      if (gap) push_entry(bank, make_entry(3, h.send_slot, h.packet, '0, h.path, h.generation));
      return;
    end

    // Generation step of the header over the context, same slot only
    c         = contexts[index];
    same_slot = c.slot == int'(h.send_slot);
    step      = (int'(h.generation) - c.generation) & 3;

    if (c.state == 0 || (c.state == 2 && (!same_slot || step == 1))) begin
      c.state      = 1;
      c.base       = 0;
      c.count      = 0;
      c.last       = h.last_packet;
      c.slot       = h.send_slot;
      c.generation = h.generation;
      c.path       = h.path;
      c.bitmap     = '0;
    end else if (c.state == 1 && (!same_slot || step == 1)) begin
      model_dropped++;
      if (gap) push_entry(bank, make_entry(3, h.send_slot, h.packet, '0, h.path, h.generation));
      return;
    end else if (step >= 2) begin
      model_duplicate++;
      if (gap) push_entry(bank, make_entry(3, h.send_slot, h.packet, '0, h.path, h.generation));
      return;
    end

    if (c.state == 2) begin
      model_duplicate++;
      c.path = h.path;
      contexts[index] = c;
      if (gap) push_entry(bank, make_entry(3, c.slot, h.packet, '0, h.path, c.generation));
      push_entry(bank, make_entry(1, c.slot, c.last, '0, h.path, c.generation));
      return;
    end

    base_before = c.base;
    accept      = 1'b0;
    drop        = 1'b0;
    duplicate   = 1'b0;
    if (int'(h.packet) < c.base) duplicate = 1'b1;
    else if (int'(h.packet) >= c.base + 128 || int'(h.packet) > c.last) drop = 1'b1;
    else if (c.bitmap[h.packet % 128]) duplicate = 1'b1;
    else accept = 1'b1;

    if (drop) model_dropped++;
    else c.path = h.path;
    if (duplicate) model_duplicate++;

    if (accept) begin
      c.bitmap[h.packet % 128] = 1'b1;
      c.count++;
      while (c.bitmap[c.base % 128]) begin
        c.bitmap[c.base % 128] = 1'b0;
        c.base++;
      end
      if (c.count == c.last + 1) c.state = 2;
    end
    contexts[index] = c;

    if (gap) begin
      if (c.state == 1) begin
        push_holes(bank, index, (int'(h.packet) > c.last) ? c.last + 1 : int'(h.packet), h.path);
      end else begin
        push_entry(bank, make_entry(3, c.slot, h.packet, '0, h.path, c.generation));
      end
    end
    if (accept && c.state == 2) begin
      push_entry(bank, make_entry(1, c.slot, c.last, '0, h.path, c.generation));
    end else if (accept && (c.base / 32) != (base_before / 32)) begin
      push_entry(bank, make_entry(0, c.slot, c.base, '0, h.path, c.generation));
    end
  endfunction

  // Sweep NACKs are checked against the model state of the context
  function automatic void check_sweep(logic [63:0] entry);
    ack_message_t m;
    bit           found;
    m     = ack_message_t'(entry);
    found = 1'b0;
    for (int index = 0; index < CONTEXTS; index++) begin
      model_context_t c;
      c = contexts[index];
      if (c.state == 1 && c.slot == int'(m.send_slot) && c.path == int'(m.path) &&
          c.generation[0] == m.generation) begin
        for (int k = 0; k < 4; k++) begin
          logic [31:0] mask;
          mask = '0;
          for (int i = 0; i < 32; i++) begin
            int position;
            position = c.base + 32 * k + i;
            if (position <= c.last && position < c.base + 128 && !c.bitmap[position % 128]) begin
              mask[i] = 1'b1;
            end
          end
          if (mask != '0 && m.window_offset == 12'((c.base + 32 * k) % 4096) && m.hole_mask == mask) begin
            found = 1'b1;
          end
        end
      end
    end
    if (!found) begin
      $display("ERROR banks %0d: sweep NACK %h matches no context", NUM_BANKS, entry);
      errors++;
    end
    sweep_seen.push_back(entry);
    sweep_nacks++;
  endfunction

  // ==========================================================================
  // Header driver
  // ==========================================================================

  function automatic void send(int index, int slot, int packet, int last, int path,
                               int skip = 0, bit probe = 1'b0, int generation = 0);
    rx_header_t h;
    send_item_t item;
    path_next[path] += skip;
    h = '0;
    h.context_index = 11'(index);
    h.send_slot     = 9'(slot);
    h.generation    = 2'(generation);
    h.packet        = 12'(packet);
    h.last_packet   = 12'(last);
    h.path          = 8'(path);
    h.path_sequence = path_next[path];
    h.probe         = probe;
    h.retransmit    = probe;
    path_next[path]++;
    item.bubble = 1'b0;
    item.data   = h;
    send_queue.push_back(item);
  endfunction

  function automatic void bubble(int cycles);
    send_item_t item;
    item.bubble = 1'b1;
    item.data   = '0;
    repeat (cycles) send_queue.push_back(item);
  endfunction

  logic [127:0] current;
  bit           will_transfer;

  always @(posedge core_clk) begin
    edge_count <= edge_count + 1;
  end

  initial begin
    rx_valid      = 1'b0;
    rx_data       = '0;
    will_transfer = 1'b0;
    forever begin
      @(negedge core_clk);
      if (rx_valid && will_transfer) rx_valid = 1'b0;
      if (!rx_valid && send_queue.size() > 0) begin
        send_item_t item;
        item = send_queue.pop_front();
        if (!item.bubble) begin
          rx_valid = 1'b1;
          rx_data  = item.data;
          current  = item.data;
        end
      end
      will_transfer = rx_valid && rx_ready;
      if (rx_valid && !rx_ready) stalls++;
      if (will_transfer) begin
        model_header(current);
        last_header_edge = edge_count + 1;
        transfers++;
      end
    end
  end

  // ==========================================================================
  // ACK/NACK monitor
  // ==========================================================================

  int          ready_percent;
  logic        held_valid;
  logic [63:0] held_data;

  initial begin
    ao_ready   = 1'b1;
    held_valid = 1'b0;
    forever begin
      @(negedge core_clk);
      if (held_valid && (!ao_valid || ao_data !== held_data)) begin
        $display("ERROR banks %0d: ao_ changed while ao_ready was low", NUM_BANKS);
        errors++;
      end
      ao_ready = ($urandom_range(0, 99) < ready_percent);
      held_valid = ao_valid && !ao_ready;
      held_data  = ao_data;
      if (ao_valid && ao_ready) begin
        ack_message_t m;
        bit           matched;
        m = ack_message_t'(ao_data);
        if (m.kind == ACK_NACK) begin
          check_sweep(ao_data);
        end else begin
          // Entries of one bank keep their order, banks interleave freely
          matched = 1'b0;
          for (int b = 0; b < NUM_BANKS && !matched; b++) begin
            int head;
            head = -1;
            for (int i = 0; i < expected.size() && head < 0; i++) begin
              if (expected_bank[i] == b) head = i;
            end
            if (head >= 0 && expected[head] === ao_data) begin
              expected.delete(head);
              expected_bank.delete(head);
              matched = 1'b1;
            end
          end
          if (!matched) begin
            $display("ERROR banks %0d: unexpected entry kind %0d slot %0d offset %0d mask %h path %0d",
                     NUM_BANKS, m.kind, m.send_slot, m.window_offset, m.hole_mask, m.path);
            errors++;
          end
        end
        if (m.kind[1]) begin
          if (watch_nack) begin
            nack_edges.push_back(edge_count + 1);
          end
        end
      end
    end
  end

  // Event pulses
  initial begin
    forever begin
      @(negedge core_clk);
      seen_packets   += int'(rx_events.rx_packet);
      seen_dropped   += int'(rx_events.rx_dropped);
      seen_duplicate += int'(rx_events.rx_duplicate);
      seen_gaps      += int'(rx_events.gap_detected);
      seen_acks      += int'(rx_events.ack_sent);
      seen_nacks     += int'(rx_events.nack_sent);
    end
  end

  // ==========================================================================
  // Test tasks
  // ==========================================================================

  function automatic int pending_entries();
    return expected.size();
  endfunction

  task automatic wait_idle(string name);
    int timeout;
    timeout = 0;
    while ((send_queue.size() > 0 || rx_valid || pending_entries() > 0) && timeout < 200000) begin
      @(negedge core_clk);
      timeout++;
    end
    repeat (40) @(negedge core_clk);
    if (pending_entries() > 0) begin
      $display("ERROR banks %0d: %s left %0d expected entries", NUM_BANKS, name, pending_entries());
      errors++;
      expected.delete();
      expected_bank.delete();
    end
  endtask

  task automatic check_events(string name);
    repeat (150) @(negedge core_clk);
    if (seen_packets != model_packets || seen_dropped != model_dropped ||
        seen_duplicate != model_duplicate || seen_gaps != model_gaps ||
        seen_acks != model_acks || seen_nacks != model_nacks + sweep_nacks) begin
      $display("ERROR banks %0d: %s events packet %0d/%0d dropped %0d/%0d duplicate %0d/%0d gap %0d/%0d ack %0d/%0d nack %0d/%0d",
               NUM_BANKS, name, seen_packets, model_packets, seen_dropped, model_dropped,
               seen_duplicate, model_duplicate, seen_gaps, model_gaps,
               seen_acks, model_acks, seen_nacks, model_nacks + sweep_nacks);
      errors++;
    end
  endtask

  task automatic expect_count(string name, int actual, int wanted);
    if (actual != wanted) begin
      $display("ERROR banks %0d: %s is %0d, expected %0d", NUM_BANKS, name, actual, wanted);
      errors++;
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  int acks_before;
  int nacks_before;
  int gaps_before;
  int dropped_before;
  int duplicate_before;

  task automatic mark();
    acks_before      = model_acks;
    nacks_before     = model_nacks;
    gaps_before      = model_gaps;
    dropped_before   = model_dropped;
    duplicate_before = model_duplicate;
  endtask

  task automatic test_in_order();
    mark();
    for (int p = 0; p < 100; p++) send(5, 7, p, 99, 10);
    wait_idle("in order");
    expect_count("in order ACKs", model_acks - acks_before, 4);
    expect_count("in order NACKs", model_nacks - nacks_before, 0);
  endtask

  task automatic test_three_blocks();
    longint latency;
    mark();
    for (int p = 0; p < 100; p++) begin
      if (p != 5 && p != 45 && p != 85) send(9, 3, p, 200, 20);
    end
    wait_idle("three blocks setup");
    expect_count("three blocks setup NACKs", model_nacks - nacks_before, 0);
    nack_edges.delete();
    watch_nack = 1'b1;
    send(9, 3, 100, 200, 21, 1);
    wait_idle("three blocks");
    watch_nack = 1'b0;
    expect_count("three blocks NACKs", model_nacks - nacks_before, 3);
    expect_count("three blocks entries seen", nack_edges.size(), 3);
    if (nack_edges.size() == 3) begin
      latency = nack_edges[0] - last_header_edge;
      $display("banks %0d: first NACK %0d cycles after its header", NUM_BANKS, latency);
      if (latency > 8) begin
        $display("ERROR banks %0d: first NACK latency %0d above 8", NUM_BANKS, latency);
        errors++;
      end
      if (nack_edges[1] != nack_edges[0] + 1 || nack_edges[2] != nack_edges[1] + 1) begin
        $display("ERROR banks %0d: NACK entries not on consecutive cycles", NUM_BANKS);
        errors++;
      end
    end
  endtask

  task automatic test_back_to_back();
    mark();
    for (int p = 0; p < 64; p++) send(12, 1, p, 63, 30 + p % 3);
    for (int k = 20; k < 60; k++) send(k * NUM_BANKS, 100 + k, 0, 0, 40);
    wait_idle("back to back");
    expect_count("back to back ACKs", model_acks - acks_before, 2 + 40);
    expect_count("back to back gaps", model_gaps - gaps_before, 0);
  endtask

  task automatic test_same_path();
    mark();
    for (int spacing = 0; spacing < 4; spacing++) begin
      for (int i = 0; i < 12; i++) begin
        send(100 + i, 200 + i, spacing, 3, 50);
        send(100 + i + NUM_BANKS, 220 + i, spacing, 3, 51);
        bubble(spacing);
      end
    end
    // Busy bank ahead of the path's next header
    for (int i = 0; i < 8; i++) begin
      send(130, 240, i, 7, 52);
      send(131, 241, i, 7, 52);
    end
    wait_idle("same path");
    expect_count("same path gaps", model_gaps - gaps_before, 0);
    expect_count("same path NACKs", model_nacks - nacks_before, 0);
  endtask

  task automatic test_duplicate_and_window();
    mark();
    for (int p = 0; p < 10; p++) send(150, 11, p, 299, 60);
    send(150, 11, 4, 299, 60);
    send(150, 11, 12, 299, 60);
    send(150, 11, 12, 299, 60);
    send(150, 11, 10 + 128, 299, 60);
    send(150, 11, 300, 299, 60);
    send(150, 12, 20, 299, 60);
    wait_idle("duplicate and window");
    expect_count("duplicates", model_duplicate - duplicate_before, 2);
    expect_count("drops", model_dropped - dropped_before, 3);
  endtask

  task automatic test_probe();
    mark();
    for (int p = 0; p < 3; p++) send(160, 13, p, 2, 61);
    wait_idle("probe setup");
    send(160, 13, 2, 2, 61, 0, 1'b1);
    wait_idle("probe");
    expect_count("probe final ACKs", model_acks - acks_before, 2);
    expect_count("probe duplicates", model_duplicate - duplicate_before, 1);
  endtask

  // Slot 30 on context 180 runs messages A (generation 1), B (2) and C (3),
  // with late and stale headers of every step in between. Context 181 takes
  // a gap-flagged header one generation ahead while active.
  task automatic test_generation();
    mark();
    send(180, 30, 0, 0, 160, 0, 1'b0, 1);
    send(180, 30, 0, 2, 160, 0, 1'b0, 2);
    send(180, 30, 0, 0, 161, 0, 1'b1, 1);
    send(180, 30, 1, 2, 161, 0, 1'b0, 0);
    send(180, 30, 1, 2, 161, 0, 1'b0, 3);
    send(180, 30, 1, 2, 160, 0, 1'b0, 2);
    send(180, 30, 2, 2, 160, 0, 1'b0, 2);
    wait_idle("generation M1");
    expect_count("generation M1 final ACKs", model_acks - acks_before, 2);
    expect_count("generation M1 duplicates", model_duplicate - duplicate_before, 2);
    expect_count("generation M1 drops", model_dropped - dropped_before, 1);

    mark();
    send(180, 30, 2, 2, 160, 0, 1'b1, 2);
    send(180, 30, 0, 0, 161, 0, 1'b1, 1);
    send(180, 30, 0, 0, 161, 0, 1'b0, 0);
    send(180, 30, 0, 0, 162, 1, 1'b1, 1);
    send(180, 30, 0, 0, 160, 0, 1'b0, 3);
    send(181, 31, 0, 2, 163, 0, 1'b0, 2);
    send(181, 31, 1, 2, 163, 1, 1'b0, 3);
    send(181, 31, 1, 2, 163, 0, 1'b0, 2);
    send(181, 31, 2, 2, 163, 0, 1'b0, 2);
    send(180, 32, 0, 0, 164, 0, 1'b0, 0);
    wait_idle("generation");
    expect_count("generation final ACKs", model_acks - acks_before, 4);
    expect_count("generation NACKs", model_nacks - nacks_before, 2);
    expect_count("generation duplicates", model_duplicate - duplicate_before, 4);
    expect_count("generation drops", model_dropped - dropped_before, 1);
    if (contexts[180].slot != 32 || contexts[180].generation != 0 || contexts[181].generation != 2) begin
      $display("ERROR banks %0d: generation model contexts", NUM_BANKS);
      errors++;
    end
  endtask

  task automatic test_disabled();
    mark();
    core_config.rx_enable = 1'b0;
    repeat (3) @(negedge core_clk);
    model_rx_enable = 1'b0;
    for (int p = 0; p < 3; p++) send(170, 14, p, 0, 62, 2);
    wait_idle("disabled");
    repeat (5) @(negedge core_clk);
    model_rx_enable = 1'b1;
    core_config.rx_enable = 1'b1;
    repeat (3) @(negedge core_clk);
    expect_count("disabled drops", model_dropped - dropped_before, 3);
    expect_count("disabled gaps", model_gaps - gaps_before, 0);
  endtask

  task automatic test_out_of_range();
    mark();
    send(CONTEXTS + 5, 15, 3, 9, 63, 4);
    send(CONTEXTS + 6, 16, 3, 9, 63);
    wait_idle("out of range");
    expect_count("out of range NACKs", model_nacks - nacks_before, 1);
    expect_count("out of range drops", model_dropped - dropped_before, 2);
  endtask

  typedef struct {
    int index;
    int slot;
    int packet;
    int last;
    int generation;
  } packet_t;

  task automatic test_random(int messages, int loss_percent);
    packet_t order [$];
    packet_t lost  [$];
    int      lasts [];
    int      longest;
    lasts   = new[messages];
    longest = 0;
    for (int m = 0; m < messages; m++) begin
      lasts[m] = $urandom_range(0, 260);
      if (lasts[m] > longest) longest = lasts[m];
    end
    for (int p = 0; p <= longest; p++) begin
      for (int m = 0; m < messages; m++) begin
        if (p <= lasts[m]) order.push_back('{300 + 7 * m, 300 + m, p, lasts[m], m % 4});
      end
    end
    for (int i = 0; i + 1 < order.size(); i++) begin
      if ($urandom_range(0, 99) < 30) begin
        packet_t swap;
        swap         = order[i];
        order[i]     = order[i + 1];
        order[i + 1] = swap;
      end
    end
    foreach (order[i]) begin
      int path;
      path = 70 + $urandom_range(0, 7);
      if ($urandom_range(0, 99) < loss_percent) begin
        path_next[path]++;
        lost.push_back(order[i]);
      end else begin
        send(order[i].index, order[i].slot, order[i].packet, order[i].last, path, 0, 1'b0,
             order[i].generation);
      end
      if ($urandom_range(0, 99) < 10) bubble(1);
    end
    foreach (lost[i]) begin
      send(lost[i].index, lost[i].slot, lost[i].packet, lost[i].last, 80 + $urandom_range(0, 3), 0, 1'b0,
           lost[i].generation);
    end
    wait_idle("random");
  endtask

  task automatic test_throughput();
    longint start_edge;
    int     start_transfers;
    int     window;
    real    rate;
    for (int p = 0; p < 600; p++) begin
      for (int c = 0; c < 2 * NUM_BANKS; c++) send(700 + c, 400 + c, p, 4095, 90 + (p + c) % 8);
    end
    repeat (300) @(negedge core_clk);
    start_edge      = edge_count;
    start_transfers = transfers;
    window          = 2000;
    repeat (window) @(negedge core_clk);
    rate = real'(transfers - start_transfers) / real'(edge_count - start_edge);
    $display("banks %0d: FIGURE rx_packets_per_cycle %0.3f", NUM_BANKS, rate);
    if (rate < 1.0) begin
      $display("ERROR banks %0d: RX throughput %0.3f below 1.0", NUM_BANKS, rate);
      errors++;
    end
    wait_idle("throughput");
  endtask

  // Full-rate bursts of ten headers to bank 0, each followed by traffic to
  // the other banks while bank 0 drains. Every burst must go through with
  // rx_ready high. Each bank 0 context sees a cumulative and a final ACK
  // inside the bursts.
  task automatic test_bank_burst();
    int stalls_before;
    mark();
    stalls_before = stalls;
    for (int round = 0; round < 40; round++) begin
      for (int c = 0; c < 10; c++) begin
        send(NUM_BANKS * (200 + c), 260 + c, round, 39, 100 + c);
      end
      for (int c = 0; c < 30; c++) begin
        send(NUM_BANKS * (200 + c) + 1 + c % (NUM_BANKS - 1), 280 + c, round, 39, 110 + c);
      end
    end
    wait_idle("bank burst");
    $display("banks %0d: bank burst stalled %0d cycles", NUM_BANKS, stalls - stalls_before);
    expect_count("bank burst stalls", stalls - stalls_before, 0);
    expect_count("bank burst ACKs", model_acks - acks_before, 2 * 40);
    expect_count("bank burst NACKs", model_nacks - nacks_before, 0);
  endtask

  // Steady overload of one bank. rx_ready must fall to about half rate
  // without losing or reordering a header.
  task automatic test_bank_overload();
    int stalls_before;
    mark();
    stalls_before = stalls;
    for (int p = 0; p < 120; p++) begin
      send(NUM_BANKS * (220 + p % 3), 320 + p % 3, p / 3, 39, 140 + p % 3);
    end
    wait_idle("bank overload");
    $display("banks %0d: bank overload stalled %0d cycles", NUM_BANKS, stalls - stalls_before);
    if (stalls - stalls_before < 40) begin
      $display("ERROR banks %0d: bank overload stalled only %0d cycles", NUM_BANKS, stalls - stalls_before);
      errors++;
    end
    expect_count("bank overload ACKs", model_acks - acks_before, 2 * 3);
  endtask

  task automatic test_sweep_tail();
    int first_index;
    mark();
    for (int p = 0; p < 9; p++) send(40, 9, p, 9, 64, 0, 1'b0, 3);
    wait_idle("sweep setup");
    first_index = sweep_seen.size();
    core_config.sweep_interval = 20'd256;
    repeat (3000) @(negedge core_clk);
    core_config.sweep_interval = 20'hFFFFF;
    begin
      bit found;
      found = 1'b0;
      for (int i = first_index; i < sweep_seen.size(); i++) begin
        if (sweep_seen[i] == make_entry(2, 9, 9, 32'h1, 64, 1)) found = 1'b1;
      end
      if (!found) begin
        $display("ERROR banks %0d: no sweep NACK for the lost tail", NUM_BANKS);
        errors++;
      end
    end
    send(40, 9, 9, 9, 64, 0, 1'b0, 3);
    wait_idle("sweep tail");
    expect_count("sweep tail final ACK", model_acks - acks_before, 1);
  endtask

  task automatic test_longest();
    int first_index;
    mark();
    for (int p = 0; p < 4095; p++) send(77, 101, p, 4095, 65 + p % 4);
    wait_idle("longest setup");
    expect_count("longest cumulative ACKs", model_acks - acks_before, 127);
    first_index = sweep_seen.size();
    core_config.sweep_interval = 20'd256;
    repeat (3000) @(negedge core_clk);
    core_config.sweep_interval = 20'hFFFFF;
    begin
      bit found;
      found = 1'b0;
      for (int i = first_index; i < sweep_seen.size(); i++) begin
        ack_message_t m;
        m = ack_message_t'(sweep_seen[i]);
        if (sweep_seen[i] == make_entry(2, 101, 4095, 32'h1, m.path)) found = 1'b1;
      end
      if (!found) begin
        $display("ERROR banks %0d: no sweep NACK for packet 4095", NUM_BANKS);
        errors++;
      end
    end
    mark();
    send(77, 101, 4095, 4095, 65);
    wait_idle("longest");
    expect_count("longest final ACK", model_acks - acks_before, 1);
    if (contexts[77].count != 4096 || contexts[77].state != 2) begin
      $display("ERROR banks %0d: model count %0d", NUM_BANKS, contexts[77].count);
      errors++;
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    done            = 1'b0;
    errors          = 0;
    edge_count      = 0;
    transfers       = 0;
    stalls          = 0;
    watch_nack      = 1'b0;
    ready_percent   = 100;
    model_rx_enable = 1'b1;
    for (int p = 0; p < 256; p++) begin
      path_expected[p] = 0;
      path_next[p]     = 0;
    end
    for (int i = 0; i < CONTEXTS; i++) begin
      contexts[i] = '{0, 0, 0, 0, 0, 0, 0, '0};
    end
    scan_en     = 1'b0;
    core_config = '0;
    core_config.rx_enable      = 1'b1;
    core_config.sweep_interval = 20'hFFFFF;
    core_reset  = 1'b1;
    repeat (5) @(negedge core_clk);
    core_reset = 1'b0;
    if (rx_ready !== 1'b0) begin
      $display("ERROR banks %0d: rx_ready high during init", NUM_BANKS);
      errors++;
    end
    while (!rx_init_done) @(negedge core_clk);
    repeat (4) @(negedge core_clk);

    test_in_order();
    test_three_blocks();
    test_back_to_back();
    test_same_path();
    test_duplicate_and_window();
    test_probe();
    test_generation();
    test_disabled();
    test_out_of_range();
    test_throughput();
    test_bank_burst();
    test_bank_overload();
    ready_percent = 60;
    test_random(20, 3);
    ready_percent = 100;
    test_sweep_tail();
    test_longest();
    check_events("all");

    $display("banks %0d: %0d headers, %0d ACKs, %0d NACKs, %0d sweep NACKs, %0d errors",
             NUM_BANKS, model_packets, model_acks, model_nacks, sweep_nacks, errors);
    done = 1'b1;
  end

endmodule
