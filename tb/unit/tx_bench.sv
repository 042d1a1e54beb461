// ============================================================================
// tx_bench.sv
// Unit testbench for the transmit units
// ============================================================================

module TB;

  import sar_pkg::*;

  // ==========================================================================
  // Clock and reset
  // ==========================================================================

  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  int unsigned cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic         tx_enable       = 1'b1;
  logic [7:0]   token_max       = 8'd255;
  logic [15:0]  refill_interval = 16'd0;
  logic [19:0]  sweep_interval  = 20'hFFFFF;
  logic [3:0]   probe_intervals = 4'd0;
  logic [255:0] path_enable     = '1;
  logic         scan_en         = 1'b0;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         sd_valid = 1'b0;
  logic [255:0] sd_data  = '0;
  logic         sd_ready;
  logic         ai_valid = 1'b0;
  logic [63:0]  ai_data  = '0;
  logic         ai_ready;
  logic         pd_valid;
  logic [191:0] pd_data;
  logic         pd_ready;

  // ==========================================================================
  // Transmit side
  // ==========================================================================

  logic         tx_init_done;
  logic [7:0]   tx_context_busy;
  logic         tx_load_valid;
  logic [2:0]   tx_load_context;
  logic [8:0]   tx_load_send_slot;
  logic [1:0]   tx_load_generation;
  logic [23:0]  tx_load_queue_pair;
  logic [15:0]  tx_load_message;
  logic [51:0]  tx_load_address;
  logic [11:0]  tx_load_last_packet;
  logic [11:0]  tx_load_last_length;
  logic [10:0]  tx_load_path_group;
  logic         tx_table_read_request;
  logic [8:0]   tx_table_read_slot;
  logic         tx_table_read_grant;
  logic         tx_table_read_valid;
  logic [127:0] tx_table_read_data;
  logic [1:0]   tx_table_read_generation;
  logic [511:0] tx_slot_outstanding;
  logic [511:0] tx_slot_generation_low;
  logic         tx_base_valid;
  logic [8:0]   tx_base_slot;
  logic [11:0]  tx_base_offset;
  logic         tx_release_valid;
  logic [8:0]   tx_release_slot;
  logic         tx_age_clear_valid;
  logic [8:0]   tx_age_clear_slot;
  logic         tx_nack_valid;
  logic [8:0]   tx_nack_slot;
  logic [11:0]  tx_nack_offset;
  logic [31:0]  tx_nack_mask;
  logic         tx_nack_ready;
  logic         tx_strip_valid;
  logic [7:0]   tx_strip_path;
  logic         tx_strip_ready;
  logic         tx_probe_valid;
  logic [8:0]   tx_probe_slot;
  logic         tx_probe_ready;
  logic         tx_segment_valid;
  logic [161:0] tx_segment_request;
  logic         tx_segment_ready;
  logic         tx_retransmit_valid;
  logic [161:0] tx_retransmit_request;
  logic         tx_retransmit_ready;
  logic         tx_request_valid;
  logic [31:0]  tx_request_group_select;
  logic         tx_request_credit;
  logic         tx_pick_fire;
  logic [7:0]   tx_result_path;
  logic [31:0]  tx_result_sequence;
  logic         event_send_accepted;
  logic         event_send_completed;
  logic         event_tx_packet;
  logic         event_tx_retransmit;
  logic         event_tx_probe;
  logic         event_path_stripped;

  sar_send_intake u_send_intake (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .tx_enable             (tx_enable),
    .init_done             (tx_init_done),
    .sweep_interval        (sweep_interval),
    .probe_intervals       (probe_intervals),
    .sd_valid              (sd_valid),
    .sd_data               (sd_data),
    .sd_ready              (sd_ready),
    .context_busy          (tx_context_busy),
    .load_valid            (tx_load_valid),
    .load_context          (tx_load_context),
    .load_send_slot        (tx_load_send_slot),
    .load_generation       (tx_load_generation),
    .load_queue_pair       (tx_load_queue_pair),
    .load_message          (tx_load_message),
    .load_address          (tx_load_address),
    .load_last_packet      (tx_load_last_packet),
    .load_last_length      (tx_load_last_length),
    .load_path_group       (tx_load_path_group),
    .table_read_request    (tx_table_read_request),
    .table_read_slot       (tx_table_read_slot),
    .table_read_grant      (tx_table_read_grant),
    .table_read_valid      (tx_table_read_valid),
    .table_read_data       (tx_table_read_data),
    .table_read_generation (tx_table_read_generation),
    .slot_outstanding      (tx_slot_outstanding),
    .slot_generation_low   (tx_slot_generation_low),
    .release_valid         (tx_release_valid),
    .release_slot          (tx_release_slot),
    .age_clear_valid       (tx_age_clear_valid),
    .age_clear_slot        (tx_age_clear_slot),
    .probe_valid           (tx_probe_valid),
    .probe_slot            (tx_probe_slot),
    .probe_ready           (tx_probe_ready),
    .event_send_accepted   (event_send_accepted),
    .event_send_completed  (event_send_completed)
  );

  sar_segmenter u_segmenter (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .load_valid       (tx_load_valid),
    .load_context     (tx_load_context),
    .load_send_slot   (tx_load_send_slot),
    .load_generation  (tx_load_generation),
    .load_queue_pair  (tx_load_queue_pair),
    .load_message     (tx_load_message),
    .load_address     (tx_load_address),
    .load_last_packet (tx_load_last_packet),
    .load_last_length (tx_load_last_length),
    .load_path_group  (tx_load_path_group),
    .context_busy     (tx_context_busy),
    .base_valid       (tx_base_valid),
    .base_slot        (tx_base_slot),
    .base_offset      (tx_base_offset),
    .release_valid    (tx_release_valid),
    .release_slot     (tx_release_slot),
    .segment_valid    (tx_segment_valid),
    .segment_request  (tx_segment_request),
    .segment_ready    (tx_segment_ready)
  );

  sar_retransmit u_retransmit (
    .clk                   (clk),
    .reset                 (reset),
    .nack_valid            (tx_nack_valid),
    .nack_slot             (tx_nack_slot),
    .nack_offset           (tx_nack_offset),
    .nack_mask             (tx_nack_mask),
    .nack_ready            (tx_nack_ready),
    .probe_valid           (tx_probe_valid),
    .probe_slot            (tx_probe_slot),
    .probe_ready           (tx_probe_ready),
    .table_read_request    (tx_table_read_request),
    .table_read_slot       (tx_table_read_slot),
    .table_read_grant      (tx_table_read_grant),
    .table_read_valid      (tx_table_read_valid),
    .table_read_data       (tx_table_read_data),
    .table_read_generation (tx_table_read_generation),
    .retransmit_valid      (tx_retransmit_valid),
    .retransmit_request    (tx_retransmit_request),
    .retransmit_ready      (tx_retransmit_ready),
    .event_tx_probe        (event_tx_probe)
  );

  sar_path_picker u_path_picker (
    .clk                  (clk),
    .reset                (reset),
    .token_max            (token_max),
    .refill_interval      (refill_interval),
    .path_enable          (path_enable),
    .request_valid        (tx_request_valid),
    .request_group_select (tx_request_group_select),
    .request_credit       (tx_request_credit),
    .pick_fire            (tx_pick_fire),
    .result_path          (tx_result_path),
    .result_sequence      (tx_result_sequence),
    .strip_valid          (tx_strip_valid),
    .strip_path           (tx_strip_path),
    .strip_ready          (tx_strip_ready),
    .init_done            (tx_init_done),
    .event_path_stripped  (event_path_stripped)
  );

  sar_tx_output u_tx_output (
    .clk                  (clk),
    .reset                (reset),
    .scan_en              (scan_en),
    .retransmit_valid     (tx_retransmit_valid),
    .retransmit_request   (tx_retransmit_request),
    .retransmit_ready     (tx_retransmit_ready),
    .segment_valid        (tx_segment_valid),
    .segment_request      (tx_segment_request),
    .segment_ready        (tx_segment_ready),
    .request_valid        (tx_request_valid),
    .request_group_select (tx_request_group_select),
    .request_credit       (tx_request_credit),
    .pick_fire            (tx_pick_fire),
    .result_path          (tx_result_path),
    .result_sequence      (tx_result_sequence),
    .pd_valid             (pd_valid),
    .pd_data              (pd_data),
    .pd_ready             (pd_ready),
    .event_tx_packet      (event_tx_packet),
    .event_tx_retransmit  (event_tx_retransmit)
  );

  sar_ack_in_queue u_ack_in_queue (
    .clk                 (clk),
    .reset               (reset),
    .init_done           (tx_init_done),
    .ai_valid            (ai_valid),
    .ai_data             (ai_data),
    .ai_ready            (ai_ready),
    .slot_outstanding    (tx_slot_outstanding),
    .slot_generation_low (tx_slot_generation_low),
    .base_valid          (tx_base_valid),
    .base_slot           (tx_base_slot),
    .base_offset         (tx_base_offset),
    .release_valid       (tx_release_valid),
    .release_slot        (tx_release_slot),
    .age_clear_valid     (tx_age_clear_valid),
    .age_clear_slot      (tx_age_clear_slot),
    .nack_valid          (tx_nack_valid),
    .nack_slot           (tx_nack_slot),
    .nack_offset         (tx_nack_offset),
    .nack_mask           (tx_nack_mask),
    .nack_ready          (tx_nack_ready),
    .strip_valid         (tx_strip_valid),
    .strip_path          (tx_strip_path),
    .strip_ready         (tx_strip_ready)
  );

  // ==========================================================================
  // Standalone picker for pipeline timing cases
  // ==========================================================================

  logic [7:0]   solo_token_max       = 8'd1;
  logic [15:0]  solo_refill_interval = 16'd0;
  logic         solo_request_valid   = 1'b0;
  logic [31:0]  solo_group_select    = '0;
  logic         solo_strip_valid     = 1'b0;
  logic [7:0]   solo_strip_path      = '0;
  logic         solo_strip_ready;
  logic         solo_fire;
  logic [7:0]   solo_result_path;
  logic [31:0]  solo_result_sequence;
  logic         solo_init_done;
  logic         solo_stripped;

  sar_path_picker u_solo_picker (
    .clk                  (clk),
    .reset                (reset),
    .token_max            (solo_token_max),
    .refill_interval      (solo_refill_interval),
    .path_enable          ('1),
    .request_valid        (solo_request_valid),
    .request_group_select (solo_group_select),
    .request_credit       (1'b1),
    .pick_fire            (solo_fire),
    .result_path          (solo_result_path),
    .result_sequence      (solo_result_sequence),
    .strip_valid          (solo_strip_valid),
    .strip_path           (solo_strip_path),
    .strip_ready          (solo_strip_ready),
    .init_done            (solo_init_done),
    .event_path_stripped  (solo_stripped)
  );

  // ==========================================================================
  // Bookkeeping
  // ==========================================================================

  typedef struct {
    logic [23:0] queue_pair;
    logic [23:0] length;
    logic [63:0] address;
    logic [10:0] group;
    int          last;
    int          next_packet;
    int          slot;
    logic [1:0]  generation;
    bit          auto_cumulative;
    bit          auto_final;
    bit          done;
  } message_t;

  message_t            messages [int];
  int unsigned         path_sequence [256];
  logic [1:0]          slot_generation [512];
  packet_descriptor_t  retransmits [$];
  logic [63:0]         ack_queue [$];
  int                  errors = 0;
  int unsigned         new_packets = 0;
  int unsigned         retransmit_count = 0;
  int unsigned         probe_events = 0;
  int unsigned         strip_events = 0;
  int unsigned         completed_events = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  function automatic logic [63:0] ack_word(input ack_type_t kind, input int slot,
                                           input int offset, input logic [31:0] mask,
                                           input int path, input logic generation);
    ack_message_t message;
    message               = '0;
    message.generation    = generation;
    message.kind          = kind;
    message.send_slot     = 9'(slot);
    message.window_offset = 12'(offset);
    message.hole_mask     = mask;
    message.path          = 8'(path);
    return message;
  endfunction

  function automatic bit in_group(input logic [10:0] group, input int path);
    int size;
    int first;
    size  = 1 << group[10:8];
    first = int'(group[7:0]) & ~(size - 1);
    return (path >= first) && (path < first + size);
  endfunction

  // ==========================================================================
  // Packet descriptor monitor
  // ==========================================================================

  always @(posedge clk) begin
    if (!reset && pd_valid && pd_ready) begin
      packet_descriptor_t descriptor;
      int                 key;
      descriptor = packet_descriptor_t'(pd_data);
      key        = int'(descriptor.message);

      if (!messages.exists(key)) begin
        fail($sformatf("descriptor for unknown message %0d", key));
      end else begin
        if (descriptor.queue_pair !== messages[key].queue_pair) fail("queue pair");
        if (int'(descriptor.last_packet) != messages[key].last) fail("last packet index");
        if (descriptor.address !== messages[key].address + 64'(descriptor.packet) * 64'd4096) begin
          fail($sformatf("address of packet %0d", descriptor.packet));
        end
        if (int'(descriptor.packet) == messages[key].last) begin
          if (descriptor.length_minus_one !== 12'((messages[key].length == 0 ? 0 : messages[key].length - 1) & 24'hFFF)) begin
            fail("length of the last packet");
          end
        end else if (descriptor.length_minus_one !== 12'hFFF) begin
          fail("length of a full packet");
        end
        if (!in_group(messages[key].group, int'(descriptor.path))) fail("path outside group");
        if (!path_enable[descriptor.path]) fail("disabled path");
        if (messages[key].slot >= 0 && descriptor.generation !== messages[key].generation) begin
          fail($sformatf("message %0d generation %0d, expected %0d", key, descriptor.generation,
                         messages[key].generation));
        end
        if (descriptor.path_sequence !== path_sequence[descriptor.path]) begin
          fail($sformatf("path %0d sequence %0d, expected %0d", descriptor.path,
                         descriptor.path_sequence, path_sequence[descriptor.path]));
        end
        path_sequence[descriptor.path]++;

        if (descriptor.retransmit) begin
          retransmits.push_back(descriptor);
          retransmit_count++;
        end else begin
          new_packets++;
          // The slot's first packet steps the model's generation
          if (messages[key].slot < 0) begin
            messages[key].slot       = int'(descriptor.send_slot);
            messages[key].generation = slot_generation[descriptor.send_slot] + 2'd1;
            slot_generation[descriptor.send_slot] = messages[key].generation;
            if (descriptor.generation !== messages[key].generation) begin
              fail($sformatf("first packet of message %0d generation %0d, expected %0d", key,
                             descriptor.generation, messages[key].generation));
            end
          end
          if (int'(descriptor.send_slot) != messages[key].slot) fail("slot changed");
          if (int'(descriptor.packet) != messages[key].next_packet) begin
            fail($sformatf("message %0d packet %0d, expected %0d", key, descriptor.packet,
                           messages[key].next_packet));
          end
          messages[key].next_packet = int'(descriptor.packet) + 1;
          if (messages[key].auto_cumulative && (int'(descriptor.packet) % 32 == 31)) begin
            ack_queue.push_back(ack_word(ACK_CUMULATIVE, messages[key].slot,
                                         int'(descriptor.packet) + 1, '0, descriptor.path,
                                         messages[key].generation[0]));
          end
          if (int'(descriptor.packet) == messages[key].last) begin
            messages[key].done = 1'b1;
            if (messages[key].auto_final) begin
              ack_queue.push_back(ack_word(ACK_FINAL, messages[key].slot, messages[key].last,
                                           '0, descriptor.path, messages[key].generation[0]));
            end
          end
        end
      end
    end
  end

  // Random sink stalls
  bit random_stall = 1'b0;

  always @(negedge clk) begin
    pd_ready = random_stall ? ($urandom_range(0, 2) != 0) : 1'b1;
  end

  // pd_valid and pd_data must hold while pd_ready is low
  logic               held_valid = 1'b0;
  logic [191:0]       held_data;

  always @(posedge clk) begin
    if (!reset) begin
      if (held_valid && (!pd_valid || pd_data !== held_data)) fail("pd changed while stalled");
      held_valid <= pd_valid && !pd_ready;
      held_data  <= pd_data;
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      probe_events <= probe_events + (event_tx_probe ? 1 : 0);
      strip_events <= strip_events + (event_path_stripped ? 1 : 0);
      completed_events <= completed_events + (event_send_completed ? 1 : 0);
    end
  end

  // ==========================================================================
  // ACK/NACK driver
  // ==========================================================================

  logic ai_taken = 1'b0;

  always @(posedge clk) begin
    ai_taken <= ai_valid && ai_ready;
  end

  always @(negedge clk) begin
    if (ai_taken) begin
      void'(ack_queue.pop_front());
    end
    if (ack_queue.size() != 0) begin
      ai_valid = 1'b1;
      ai_data  = ack_queue[0];
    end else begin
      ai_valid = 1'b0;
    end
  end

  // ==========================================================================
  // Send driver
  // ==========================================================================

  int          next_message = 1;
  int unsigned sd_transfers = 0;

  always @(posedge clk) begin
    if (sd_valid && sd_ready) sd_transfers <= sd_transfers + 1;
  end

  task automatic send(input int length, input logic [63:0] address, input logic [10:0] group,
                      input bit auto_cumulative, input bit auto_final, output int key);
    send_descriptor_t descriptor;
    int unsigned      count_before;
    key = next_message;
    next_message++;
    messages[key] = '{queue_pair: 24'(key * 7 + 3), length: 24'(length), address: address,
                      group: group, last: ((length == 0 ? 0 : length - 1) >> 12),
                      next_packet: 0, slot: -1, generation: 2'd0, auto_cumulative: auto_cumulative,
                      auto_final: auto_final, done: 1'b0};
    descriptor            = '0;
    descriptor.queue_pair = messages[key].queue_pair;
    descriptor.message    = 16'(key);
    descriptor.length     = 24'(length);
    descriptor.address    = address;
    descriptor.path_group = group;
    // Drive only in the low phase of the clock
    if (clk) @(negedge clk);
    count_before   = sd_transfers;
    sd_valid = 1'b1;
    sd_data  = descriptor;
    do @(negedge clk); while (sd_transfers == count_before);
    sd_valid = 1'b0;
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_done(input int key, input int limit);
    int waited = 0;
    while (!messages[key].done && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (!messages[key].done) fail($sformatf("message %0d not finished", key));
  endtask

  // Carries the generation of the slot's latest message unless one is given
  task automatic queue_ack(input ack_type_t kind, input int slot, input int offset,
                           input logic [31:0] mask, input int path, input int generation = -1);
    logic bit_zero;
    bit_zero = (generation < 0) ? slot_generation[slot][0] : 1'(generation);
    ack_queue.push_back(ack_word(kind, slot, offset, mask, path, bit_zero));
  endtask

  // ==========================================================================
  // Tests: segmentation and slots
  // ==========================================================================

  task automatic test_segmentation();
    int keys [4];
    int lengths [4] = '{1, 4096, 4097, 16777215};
    int start_errors = errors;
    for (int i = 0; i < 4; i++) begin
      send(lengths[i], 64'h000A_BCDE_0000_0123 + 64'(i) * 64'h1_0000_0000, 11'h700,
           1'b1, 1'b0, keys[i]);
    end
    for (int i = 0; i < 4; i++) begin
      wait_done(keys[i], 20000);
    end
    for (int i = 0; i < 4; i++) begin
      if (messages[keys[i]].slot != i) fail($sformatf("message %0d got slot %0d", i, messages[keys[i]].slot));
      if (messages[keys[i]].next_packet != messages[keys[i]].last + 1) fail("packet count");
    end
    if (messages[keys[3]].last != 4095) fail("16,777,215 bytes must end at packet 4095");
    $display("TEST segmentation %s (packets %0d)", errors == start_errors ? "PASS" : "FAIL", new_packets);
  endtask

  task automatic test_slot_free();
    int key;
    int start_errors = errors;
    queue_ack(ACK_FINAL, 1, messages[2].last, '0, 0);
    wait_cycles(20);
    if (u_send_intake.slot_outstanding[1]) fail("slot 1 still outstanding");
    send(100, 64'h1000, 11'h000, 1'b0, 1'b0, key);
    wait_done(key, 200);
    if (messages[key].slot != 1) fail($sformatf("freed slot not reused, got %0d", messages[key].slot));
    queue_ack(ACK_FINAL, 1, 0, '0, 0);
    for (int s = 0; s < 4; s++) begin
      if (s != 1) queue_ack(ACK_FINAL, s, messages[s + 1].last, '0, 0);
    end
    wait_cycles(20);
    if (tx_slot_outstanding[3:0] != 4'd0) fail("slots 0 to 3 not freed");
    $display("TEST slot_free %s", errors == start_errors ? "PASS" : "FAIL");
  endtask

  // ==========================================================================
  // Tests: window, NACK
  // ==========================================================================

  task automatic test_window_and_nack();
    int key;
    int slot;
    int start_errors = errors;
    packet_descriptor_t descriptor;
    int expected [3] = '{180, 185, 199};

    send(200 * 4096, 64'h0000_0040_0000_0000, 11'h310, 1'b0, 1'b0, key);
    wait_cycles(400);
    if (messages[key].next_packet != 128) fail($sformatf("window stall at %0d", messages[key].next_packet));
    slot = messages[key].slot;

    queue_ack(ACK_CUMULATIVE, slot, 32, '0, 0);
    wait_cycles(100);
    if (messages[key].next_packet != 160) fail($sformatf("after base 32 at %0d", messages[key].next_packet));

    queue_ack(ACK_CUMULATIVE, slot, 16, '0, 0);
    wait_cycles(50);
    if (messages[key].next_packet != 160) fail("stale cumulative ACK moved the window");

    queue_ack(ACK_CUMULATIVE, slot, 72, '0, 0);
    wait_done(key, 200);
    if (messages[key].next_packet != 200) fail("window not released");

    // Holes at 180, 185, 199, 200 and 211: the last two lie past the end
    retransmits.delete();
    queue_ack(ACK_NACK, slot, 180, 32'h8018_0021, 0);
    wait_cycles(60);
    if (retransmits.size() != 3) fail($sformatf("NACK gave %0d retransmits", retransmits.size()));
    for (int i = 0; i < retransmits.size() && i < 3; i++) begin
      descriptor = retransmits[i];
      if (int'(descriptor.packet) != expected[i]) fail($sformatf("retransmit %0d is packet %0d", i, descriptor.packet));
      if (int'(descriptor.send_slot) != slot) fail("retransmit slot");
    end

    // Lossy path strip
    retransmits.delete();
    queue_ack(ACK_NACK_LOSSY, slot, 0, 32'h0000_0001, 17);
    wait_cycles(40);
    if (strip_events != 1) fail($sformatf("strip events %0d", strip_events));
    if (retransmits.size() != 1 || retransmits[0].packet != 0) fail("lossy NACK retransmit");

    // Final ACK, then a NACK for the freed slot is dropped
    queue_ack(ACK_FINAL, slot, 199, '0, 0);
    wait_cycles(10);
    retransmits.delete();
    queue_ack(ACK_NACK, slot, 0, 32'hFFFF_FFFF, 0);
    wait_cycles(60);
    if (retransmits.size() != 0) fail("NACK for a free slot was not dropped");
    $display("TEST window_and_nack %s", errors == start_errors ? "PASS" : "FAIL");
  endtask

  // ==========================================================================
  // Tests: probe
  // ==========================================================================

  task automatic test_probe();
    int key;
    int slot;
    int start_errors = errors;
    int waited = 0;
    int start;

    sweep_interval  = 20'd600;
    probe_intervals = 4'd2;
    retransmits.delete();
    send(5000, 64'h2000, 11'h100, 1'b0, 1'b0, key);
    wait_done(key, 200);
    slot  = messages[key].slot;
    start = cycle;
    while (retransmits.size() == 0 && waited < 4000) begin
      @(posedge clk);
      waited++;
    end
    if (retransmits.size() != 1) fail("no probe");
    else if (int'(retransmits[0].packet) != messages[key].last) fail("probe is not the last packet");
    else if (waited < 600) fail($sformatf("probe too early, %0d cycles", waited));
    wait_cycles(5);
    if (probe_events != 1) fail($sformatf("probe events %0d", probe_events));
    $display("TEST probe %s (after %0d cycles)", errors == start_errors ? "PASS" : "FAIL", cycle - start);

    queue_ack(ACK_FINAL, slot, messages[key].last, '0, 0);
    probe_intervals = 4'd0;
    sweep_interval  = 20'hFFFFF;
    wait_cycles(20);
  endtask

  // ==========================================================================
  // Tests: slot generation
  // ==========================================================================

  task automatic test_generation();
    int          start_errors = errors;
    int          keys [5];
    int          first;
    int          second;
    int unsigned completed_before;
    int unsigned strips_before;
    logic [1:0]  stale;

    // Five uses of slot 0 take its generation once around
    if (tx_slot_outstanding != '0) fail("slots outstanding before the generation test");
    for (int i = 0; i < 5; i++) begin
      send(100, 64'h7000 + 64'(i) * 64'h1000, 11'h000, 1'b0, 1'b1, keys[i]);
      wait_done(keys[i], 200);
      wait_cycles(20);
      if (messages[keys[i]].slot != 0) fail($sformatf("reuse %0d got slot %0d", i, messages[keys[i]].slot));
      if (i > 0 && messages[keys[i]].generation !== messages[keys[i - 1]].generation + 2'd1) begin
        fail($sformatf("reuse %0d generation %0d after %0d", i, messages[keys[i]].generation,
                       messages[keys[i - 1]].generation));
      end
    end
    if (tx_slot_outstanding[0]) fail("slot 0 not freed after the reuses");

    // Case M1: message A completes, B takes slot 0, and A's late messages
    // must leave B alone
    send(100, 64'h8000, 11'h000, 1'b0, 1'b0, first);
    wait_done(first, 200);
    queue_ack(ACK_FINAL, 0, 0, '0, 0);
    wait_cycles(20);
    send(3 * 4096, 64'h9000, 11'h000, 1'b0, 1'b0, second);
    wait_done(second, 200);
    if (messages[second].slot != 0) fail("message B not on slot 0");
    if (messages[second].generation[0] == messages[first].generation[0]) fail("A and B share generation bit 0");
    stale            = messages[first].generation;
    completed_before = completed_events;
    strips_before    = strip_events;
    retransmits.delete();
    queue_ack(ACK_FINAL, 0, 0, '0, 0, int'(stale[0]));
    queue_ack(ACK_CUMULATIVE, 0, 0, '0, 0, int'(stale[0]));
    queue_ack(ACK_NACK, 0, 0, 32'h7, 0, int'(stale[0]));
    queue_ack(ACK_NACK_LOSSY, 0, 0, 32'h1, 33, int'(stale[0]));
    wait_cycles(60);
    if (!tx_slot_outstanding[0]) fail("stale final ACK freed slot 0");
    if (completed_events != completed_before) fail("stale final ACK counted as completed");
    if (retransmits.size() != 0) fail($sformatf("stale NACKs gave %0d retransmits", retransmits.size()));
    if (strip_events != strips_before) fail("stale lossy NACK stripped its path");

    // The current generation is still served, retransmits carry it
    queue_ack(ACK_NACK, 0, 1, 32'h3, 0);
    wait_cycles(60);
    if (retransmits.size() != 2) fail($sformatf("NACK of B gave %0d retransmits", retransmits.size()));
    foreach (retransmits[i]) begin
      if (retransmits[i].generation !== messages[second].generation) fail("retransmit generation of B");
    end
    queue_ack(ACK_FINAL, 0, 2, '0, 0);
    wait_cycles(20);
    if (tx_slot_outstanding[0]) fail("final ACK of B did not free slot 0");
    if (completed_events != completed_before + 1) fail("final ACK of B not counted");
    $display("TEST generation %s", errors == start_errors ? "PASS" : "FAIL");
  endtask

  // ==========================================================================
  // Tests: throughput
  // ==========================================================================

  task automatic stream(input logic [10:0] group, input int count, output real rate);
    int keys [$];
    int key;
    int window_start;
    int packets_start;
    int window = 300;
    fork
      begin
        for (int i = 0; i < count; i++) begin
          send(((i % 5) == 0) ? 3 * 4096 : 100, 64'h0000_0100_0000_0000 + 64'(i) * 64'h10_0000,
               group, 1'b1, 1'b1, key);
          keys.push_back(key);
        end
      end
      begin
        wait_cycles(100);
        window_start  = cycle;
        packets_start = new_packets;
        wait_cycles(window);
        rate = real'(new_packets - packets_start) / real'(cycle - window_start);
      end
    join
    foreach (keys[i]) wait_done(keys[i], 2000);
    wait_cycles(50);
  endtask

  task automatic test_throughput();
    real rate_all;
    real rate_four;
    real rate_two;
    real rate_stall;
    int  start_errors = errors;
    stream(11'h000 | (11'd7 << 8), 600, rate_all);
    stream(11'h040 | (11'd2 << 8), 600, rate_four);
    stream(11'h080 | (11'd1 << 8), 300, rate_two);
    random_stall = 1'b1;
    stream(11'h000 | (11'd5 << 8), 300, rate_stall);
    random_stall = 1'b0;
    if (rate_all < 1.0) fail($sformatf("rate %0.3f over 128 paths", rate_all));
    if (rate_four < 1.0) fail($sformatf("rate %0.3f over 4 paths", rate_four));
    if (u_send_intake.slot_outstanding != '0) fail("slots left outstanding");
    $display("FIGURE tx_packets_per_cycle %0.3f", rate_all);
    $display("TEST throughput %s (128 paths %0.3f, 4 paths %0.3f, 2 paths %0.3f, stalled sink %0.3f)",
             errors == start_errors ? "PASS" : "FAIL", rate_all, rate_four, rate_two, rate_stall);
  endtask

  // ==========================================================================
  // Tests: strip and refill against the pick pipeline
  // ==========================================================================

  function automatic logic [31:0] single_path(input int path);
    logic [31:0] select;
    select = '0;
    select[16 + path / 16] = 1'b1;
    select[path % 16]      = 1'b1;
    return select;
  endfunction

  int unsigned solo_fire_count = 0;
  int          solo_fire_cycle = 0;
  int          solo_strip_count = 0;
  int          side_cycle [256];

  always @(posedge clk) begin
    if (!reset) begin
      if (solo_fire) begin
        solo_fire_count <= solo_fire_count + 1;
        solo_fire_cycle <= cycle;
      end
      for (int bank = 0; bank < 2; bank++) begin
        if (u_solo_picker.side_go[bank]) begin
          side_cycle[u_solo_picker.side_path[bank]] <= cycle;
        end
      end
      if (solo_stripped) begin
        solo_strip_count <= solo_strip_count + 1;
      end
    end
  end

  // Requests path p from the current low phase until it is picked
  task automatic solo_pick(input int path, output int pick_cycle);
    int unsigned count_before;
    if (clk) @(negedge clk);
    count_before             = solo_fire_count;
    solo_group_select  = single_path(path);
    solo_request_valid = 1'b1;
    do @(negedge clk); while (solo_fire_count == count_before);
    solo_request_valid = 1'b0;
    pick_cycle         = solo_fire_cycle;
  endtask

  // Returns 1 if path p is picked within the limit
  task automatic solo_try(input int path, input int limit, output bit picked);
    int unsigned count_before;
    if (clk) @(negedge clk);
    count_before             = solo_fire_count;
    solo_group_select  = single_path(path);
    solo_request_valid = 1'b1;
    repeat (limit) begin
      @(negedge clk);
      if (solo_fire_count != count_before) break;
    end
    solo_request_valid = 1'b0;
    picked = solo_fire_count != count_before;
    wait_cycles(4);
  endtask

  task automatic test_refill_merge();
    int  start_errors = errors;
    int  pick_cycle;
    int  path;
    int  delta;
    bit  picked;
    bit  covered [int];

    // One token per path, one refill step per cycle
    solo_token_max       = 8'd1;
    solo_refill_interval = 16'd0;
    wait_cycles(300);

    // Trial t lets the refill reach the path t - 1 cycles after its pick. A
    // step is written one cycle after the walk passes the path.
    for (int trial = 0; trial < 6; trial++) begin
      path = 20 + trial * 9;
      @(negedge clk);
      while (int'(u_solo_picker.refill_path) != ((path - trial + 2) & 255)) @(negedge clk);
      solo_pick(path, pick_cycle);
      wait_cycles(8);
      delta = side_cycle[path] - pick_cycle;
      covered[delta] = 1'b1;
      solo_try(path, 12, picked);
      if (delta >= 0 && !picked) fail($sformatf("refill %0d cycles after the pick was lost", delta));
      if (delta < 0 && picked) fail("path picked without tokens");
    end
    for (int d = -1; d <= 2; d++) begin
      if (!covered.exists(d)) fail($sformatf("refill case %0d not reached", d));
    end
    $display("TEST refill_merge %s", errors == start_errors ? "PASS" : "FAIL");
  endtask

  task automatic test_refill_in_flight();
    int          start_errors = errors;
    int          path;
    int          landing;
    int          absorbed;
    int          idle;
    int          steps;
    int unsigned count_before;
    int          picks [$];
    bit          covered [int];

    // Eight tokens on every path, one refill step per cycle
    solo_token_max       = 8'd8;
    solo_refill_interval = 16'd0;
    wait_cycles(300);

    // Trial t lets the refill land t cycles further into a burst of picks
    for (int trial = 0; trial < 6; trial++) begin
      path = 61 + trial * 13;
      @(negedge clk);
      while (int'(u_solo_picker.refill_path) != ((path - 9 - trial) & 255)) @(negedge clk);
      picks.delete();
      count_before       = solo_fire_count;
      solo_group_select  = single_path(path);
      solo_request_valid = 1'b1;
      idle               = 0;
      while (idle < 12) begin
        @(negedge clk);
        if (solo_fire_count != count_before) begin
          count_before = solo_fire_count;
          picks.push_back(solo_fire_cycle);
          idle = 0;
        end else begin
          idle++;
        end
      end
      solo_request_valid = 1'b0;

      // The pick in flight keeps its token and the path restarts at token_max
      landing  = side_cycle[path];
      absorbed = -1;
      foreach (picks[i]) begin
        if (landing >= picks[i] && landing <= picks[i] + 2) absorbed = i;
      end
      if (absorbed < 0) begin
        fail($sformatf("refill of path %0d at cycle %0d missed the burst", path, landing));
      end else begin
        covered[landing - picks[absorbed]] = 1'b1;
        if (picks.size() != absorbed + 1 + 8) begin
          fail($sformatf("refill in T%0d: %0d picks, expected %0d", landing - picks[absorbed] + 1,
                         picks.size(), absorbed + 1 + 8));
        end
      end
    end
    for (int stage = 0; stage <= 2; stage++) begin
      if (!covered.exists(stage)) fail($sformatf("refill case T%0d not reached", stage + 1));
    end

    // A path picked every third cycle must not slow the walk
    solo_token_max     = 8'd255;
    wait_cycles(300);
    @(negedge clk);
    solo_group_select  = single_path(9);
    solo_request_valid = 1'b1;
    wait_cycles(20);
    steps = 0;
    repeat (512) begin
      @(posedge clk);
      if (u_solo_picker.refill_step) steps++;
    end
    @(negedge clk);
    solo_request_valid = 1'b0;
    if (steps != 512) fail($sformatf("%0d refill steps in 512 cycles with path 9 in flight", steps));
    wait_cycles(8);
    $display("TEST refill_in_flight %s (%0d steps in 512 cycles)", errors == start_errors ? "PASS" : "FAIL",
             steps);
  endtask

  task automatic test_refill_interval();
    int         start_errors = errors;
    int         steps;
    logic [7:0] held_path;

    // The longest interval holds the walk
    solo_token_max       = 8'd8;
    solo_refill_interval = 16'hFFFF;
    wait_cycles(4);
    held_path = u_solo_picker.refill_path;
    wait_cycles(200);
    if (u_solo_picker.refill_path != held_path) fail("refill step under interval 0xFFFF");

    // Back to 0, the walk resumes at once
    @(negedge clk);
    solo_refill_interval = 16'd0;
    wait_cycles(4);
    if (u_solo_picker.refill_path == held_path) fail("interval 0 not applied within 4 cycles");

    // Interval 3 gives one step every four cycles
    solo_refill_interval = 16'd3;
    wait_cycles(8);
    steps = 0;
    repeat (400) begin
      @(posedge clk);
      if (u_solo_picker.refill_step) steps++;
    end
    if (steps != 100) fail($sformatf("%0d refill steps in 400 cycles at interval 3", steps));
    $display("TEST refill_interval %s", errors == start_errors ? "PASS" : "FAIL");
  endtask

  task automatic test_strip_merge();
    int          start_errors = errors;
    int          path;
    int          delta;
    bit          picked;
    bit          covered [int];
    int          strip_start;
    int unsigned count_before;

    // Eight tokens on every path, then the refill engine is held off
    solo_token_max       = 8'd8;
    solo_refill_interval = 16'd0;
    wait_cycles(300);
    solo_refill_interval = 16'hFFFF;
    wait_cycles(4);
    strip_start = solo_strip_count;

    // Trial t applies the strip t cycles after the pick
    for (int trial = 0; trial < 5; trial++) begin
      path = 100 + trial * 11;
      @(negedge clk);
      count_before = solo_fire_count;
      fork
        begin
          repeat (4 - trial) @(negedge clk);
          solo_group_select  = single_path(path);
          solo_request_valid = 1'b1;
          do @(negedge clk); while (solo_fire_count == count_before);
          solo_request_valid = 1'b0;
        end
        begin
          repeat (3) @(negedge clk);
          solo_strip_valid = 1'b1;
          solo_strip_path  = 8'(path);
          @(negedge clk);
          solo_strip_valid = 1'b0;
        end
      join
      wait_cycles(4);
      delta = side_cycle[path] - solo_fire_cycle;
      covered[delta] = 1'b1;
      solo_try(path, 30, picked);
      if (picked) fail($sformatf("strip %0d cycles after the pick was lost", delta));
    end

    // A path that was not stripped still has tokens
    solo_try(7, 10, picked);
    if (!picked) fail("unstripped path not picked");
    if (solo_strip_count - strip_start != 5) fail("strip event count");
    for (int d = 0; d <= 2; d++) begin
      if (!covered.exists(d)) fail($sformatf("strip case T%0d not reached", d + 1));
    end
    $display("TEST strip_merge %s", errors == start_errors ? "PASS" : "FAIL");
  endtask

  // ==========================================================================
  // Tests: back-to-back picks
  // ==========================================================================

  task automatic test_back_to_back();
    int          start_errors = errors;
    int unsigned fires;
    solo_token_max       = 8'd255;
    solo_refill_interval = 16'd0;
    wait_cycles(300);
    @(negedge clk);
    fires              = solo_fire_count;
    solo_group_select  = 32'h0001_000F;
    solo_request_valid = 1'b1;
    repeat (100) @(negedge clk);
    solo_request_valid = 1'b0;
    fires = solo_fire_count - fires;
    if (fires != 100) fail($sformatf("%0d picks in 100 cycles over four paths", fires));
    $display("TEST back_to_back %s (%0d of 100)", errors == start_errors ? "PASS" : "FAIL", fires);
  endtask

  // ==========================================================================
  // Tests: core reset in mid-traffic
  // ==========================================================================

  task automatic test_core_reset();
    int  start_errors = errors;
    int  key;
    real rate;
    fork
      begin : traffic
        stream(11'h000 | (11'd6 << 8), 400, rate);
      end
      begin
        wait_cycles(200);
        @(negedge clk);
        reset = 1'b1;
      end
    join_any
    disable fork;

    // The model restarts with the design
    sd_valid = 1'b0;
    ack_queue.delete();
    messages.delete();
    for (int p = 0; p < 256; p++) path_sequence[p] = 0;
    for (int s = 0; s < 512; s++) slot_generation[s] = 2'd0;
    repeat (3) begin
      @(negedge clk);
      if (sd_ready || ai_ready || pd_valid) fail("ready or valid during reset");
    end
    reset = 1'b0;
    while (!tx_init_done) begin
      @(negedge clk);
      if (sd_ready || ai_ready || pd_valid) fail("ready or valid during init");
    end
    if (u_send_intake.slot_outstanding != '0) fail("slots outstanding after reset");
    wait_cycles(300);
    send(3 * 4096, 64'h5000, 11'h700, 1'b0, 1'b1, key);
    wait_done(key, 100);
    if (messages[key].slot != 0) fail("first slot after reset");
    wait_cycles(20);
    if (u_send_intake.slot_outstanding != '0) fail("slot not freed after reset");
    $display("TEST core_reset %s", errors == start_errors ? "PASS" : "FAIL");
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    int start;
    for (int p = 0; p < 256; p++) path_sequence[p] = 0;
    for (int s = 0; s < 512; s++) slot_generation[s] = 2'd0;

    repeat (4) @(posedge clk);
    @(negedge clk);
    reset = 1'b0;

    start = cycle;
    while (!tx_init_done) begin
      @(posedge clk);
      if (sd_ready || ai_ready) fail("ready count_before init done");
    end
    $display("TEST init %s (%0d cycles)", (cycle - start) <= 130 ? "PASS" : "FAIL", cycle - start);
    wait_cycles(300);

    test_segmentation();
    test_slot_free();
    test_window_and_nack();
    test_probe();
    test_generation();
    test_throughput();
    test_back_to_back();
    test_refill_merge();
    test_refill_in_flight();
    test_strip_merge();
    test_refill_interval();
    test_core_reset();

    if (errors == 0) $display("TX UNIT PASS");
    else $fatal(1, "TX UNIT FAIL (%0d errors)", errors);
    $finish;
  end

  initial begin
    #20000000;
    $display("TX UNIT FAIL (timeout)");
    $finish;
  end

endmodule
