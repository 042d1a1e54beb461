// ============================================================================
// sar_send_intake.sv
// Send descriptor intake, send slots and slot ages
// ============================================================================

module sar_send_intake
  import sar_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Configuration and status
  input  logic         tx_enable,
  input  logic         init_done,
  input  logic [19:0]  sweep_interval,
  input  logic [3:0]   probe_intervals,

  // Send descriptors in
  input  logic         sd_valid,
  input  logic [255:0] sd_data,
  output logic         sd_ready,

  // Context load to the segmenter
  input  logic [7:0]   context_busy,
  output logic         load_valid,
  output logic [2:0]   load_context,
  output logic [8:0]   load_send_slot,
  output logic [1:0]   load_generation,
  output logic [23:0]  load_queue_pair,
  output logic [15:0]  load_message,
  output logic [51:0]  load_address,
  output logic [11:0]  load_last_packet,
  output logic [11:0]  load_last_length,
  output logic [10:0]  load_path_group,

  // Send table reads for the retransmit unit
  input  logic         table_read_request,
  input  logic [8:0]   table_read_slot,
  output logic         table_read_grant,
  output logic         table_read_valid,
  output logic [127:0] table_read_data,
  output logic [1:0]   table_read_generation,

  // Slot state and ACK dispatch
  output logic [511:0] slot_outstanding,
  output logic [511:0] slot_generation_low,
  input  logic         release_valid,
  input  logic [8:0]   release_slot,
  input  logic         age_clear_valid,
  input  logic [8:0]   age_clear_slot,

  // Probes
  output logic         probe_valid,
  output logic [8:0]   probe_slot,
  input  logic         probe_ready,

  // Events
  output logic         event_send_accepted,
  output logic         event_send_completed
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  send_descriptor_t  descriptor_in;
  logic              transfer;

  // Free slots and the offered slot
  logic [511:0]      slot_free;
  logic [511:0]      offered_decode;
  logic [511:0]      free_without_offered;
  logic [31:0]       offered_group;
  logic [15:0]       offered_inner;
  logic [8:0]        offered_slot;
  logic [31:0]       first_group;
  logic [15:0]       first_inner;
  logic              first_valid;
  logic [31:0]       second_group;
  logic [15:0]       second_inner;
  logic              second_valid;
  logic [511:0]      release_decode;
  logic              slot_available_next;

  // Slot generations
  logic [1:0]        generation [512];
  logic [1:0]        offered_generation;
  logic [1:0]        read_generation;

  // Contexts
  logic [7:0]        context_free;
  logic [7:0]        context_first;
  logic [2:0]        context_index;
  logic              context_available_next;
  logic [3:0]        context_free_count;

  // Descriptor register
  logic              descriptor_valid;
  logic              descriptor_clock;
  logic [23:0]       descriptor_queue_pair;
  logic [15:0]       descriptor_message;
  logic [23:0]       descriptor_length;
  logic [51:0]       descriptor_address;
  logic [10:0]       descriptor_group;
  logic [8:0]        descriptor_slot;
  logic [1:0]        descriptor_generation;
  logic [2:0]        descriptor_context;
  logic [23:0]       length_minus_one;

  // Send table
  send_entry_t       table_entry;
  logic              read_starved;
  logic [1:0]        table_enable;
  logic [1:0]        table_write;
  logic [7:0]        table_address [2];
  logic [127:0]      table_data [2];
  logic              read_pending;
  logic              read_bank;

  // Ages
  logic [3:0]        age [512];
  logic [19:0]       tick_count;
  logic              tick;
  logic              tick_pending;
  logic              walking;
  logic [8:0]        walk_slot;
  logic              probe_hold;
  logic [3:0]        walk_age;
  logic [3:0]        walk_age_next;
  logic              walk_outstanding;
  logic              walk_start;
  logic              walk_epoch;
  logic              walk_epoch_next;
  logic [511:0]      age_epoch;
  logic              walk_due;
  logic              walk_step;
  logic              walk_probe;
  logic              probe_accept;
  logic              probe_cancel;
  logic [511:0]      walk_decode;
  logic [511:0]      age_clear_decode;
  logic [511:0]      age_zero;
  logic [511:0]      age_zero_restart;
  logic [511:0]      epoch_write;
  logic [511:0]      age_write;

  // ==========================================================================
  // Lowest free slot search
  // ==========================================================================

  // Two-level search over 32 groups of 16 slots. Its result is a one-hot
  // group and a one-hot slot within the group.
  function automatic logic [48:0] lowest_slot(input logic [511:0] bits);
    logic [31:0] group_any;
    logic [31:0] group_prefix;
    logic [31:0] group_first;
    logic [15:0] group_bits;
    logic [15:0] inner_prefix;
    logic [15:0] inner_first;
    for (int g = 0; g < 32; g++) begin
      group_any[g] = |bits[g * 16 +: 16];
    end
    group_prefix = group_any;
    for (int step = 1; step < 32; step = step * 2) begin
      group_prefix = group_prefix | (group_prefix << step);
    end
    group_first = group_any & ~(group_prefix << 1);
    group_bits  = '0;
    for (int g = 0; g < 32; g++) begin
      group_bits = group_bits | (bits[g * 16 +: 16] & {16{group_first[g]}});
    end
    inner_prefix = group_bits;
    for (int step = 1; step < 16; step = step * 2) begin
      inner_prefix = inner_prefix | (inner_prefix << step);
    end
    inner_first = group_bits & ~(inner_prefix << 1);
    return {group_prefix[31], group_first, inner_first};
  endfunction

  function automatic logic [8:0] slot_number(input logic [31:0] group, input logic [15:0] inner);
    logic [4:0] group_index;
    logic [3:0] inner_index;
    group_index = '0;
    inner_index = '0;
    for (int g = 0; g < 32; g++) begin
      group_index = group_index | ({5{group[g]}} & 5'(g));
    end
    for (int i = 0; i < 16; i++) begin
      inner_index = inner_index | ({4{inner[i]}} & 4'(i));
    end
    return {group_index, inner_index};
  endfunction

  // The offered slot is registered. Both the lowest free slot and the lowest
  // free slot other than the offered one are searched every cycle, so a
  // transfer on every cycle still gets a fresh slot.
  always_comb begin
    for (int g = 0; g < 32; g++) begin
      for (int i = 0; i < 16; i++) begin
        offered_decode[g * 16 + i] = offered_group[g] & offered_inner[i];
      end
    end
  end

  assign free_without_offered = slot_free & ~offered_decode;

  assign {first_valid, first_group, first_inner}    = lowest_slot(slot_free);
  assign {second_valid, second_group, second_inner} = lowest_slot(free_without_offered);

  assign descriptor_in = send_descriptor_t'(sd_data);
  assign transfer      = sd_valid & sd_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      offered_group <= '0;
      offered_inner <= '0;
    end else if (transfer) begin
      offered_group <= second_group;
      offered_inner <= second_inner;
    end else begin
      offered_group <= first_group;
      offered_inner <= first_inner;
    end
  end

  assign offered_slot        = slot_number(offered_group, offered_inner);
  assign slot_available_next = transfer ? second_valid : first_valid;

  // ==========================================================================
  // Slot bitmap
  // ==========================================================================

  always_comb begin
    release_decode = '0;
    release_decode[release_slot] = release_valid;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_free <= '1;
    end else begin
      slot_free <= (slot_free & ~(offered_decode & {512{transfer}})) | release_decode;
    end
  end

  assign slot_outstanding = ~slot_free;

  // ==========================================================================
  // Slot generations
  // ==========================================================================

  // Each allocation steps the slot's generation, and the stepped value goes
  // with the message. Generation and outstanding bit change on the same edge.
  always_ff @(posedge clk) begin
    for (int s = 0; s < 512; s++) begin
      if (reset) begin
        generation[s] <= 2'd0;
      end else if (offered_decode[s] & transfer) begin
        generation[s] <= generation[s] + 2'd1;
      end
    end
  end

  always_comb begin
    offered_generation = '0;
    for (int s = 0; s < 512; s++) begin
      offered_generation = offered_generation | (generation[s] & {2{offered_decode[s]}});
    end
  end

  always_comb begin
    for (int s = 0; s < 512; s++) begin
      slot_generation_low[s] = generation[s][0];
    end
  end

  // ==========================================================================
  // Context choice
  // ==========================================================================

  // The context of the descriptor in the register is loaded on the next edge
  always_comb begin
    context_free = ~context_busy;
    if (descriptor_valid) begin
      context_free[descriptor_context] = 1'b0;
    end
    context_first = context_free & ~(context_free - 8'd1);
    context_index = '0;
    context_free_count = '0;
    for (int k = 0; k < 8; k++) begin
      context_index      = context_index | ({3{context_first[k]}} & 3'(k));
      context_free_count = context_free_count + {3'd0, context_free[k]};
    end
  end

  // Contexts that free up this cycle are seen one cycle later
  assign context_available_next = (context_free_count >= 4'd2) |
                                  ((context_free_count == 4'd1) & ~transfer);

  // ==========================================================================
  // Ready
  // ==========================================================================

  // A read refused by a table write holds off the next transfer, so the read
  // gets the macro within two cycles.
  assign read_starved = table_read_request & ~table_read_grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      sd_ready <= 1'b0;
    end else begin
      sd_ready <= tx_enable & init_done & slot_available_next & context_available_next & ~read_starved;
    end
  end

  // ==========================================================================
  // Descriptor register
  // ==========================================================================

  sar_clock_gate u_gate_descriptor (
    .clk         (clk),
    .enable      (transfer),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (descriptor_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      descriptor_valid <= 1'b0;
    end else begin
      descriptor_valid <= transfer;
    end
  end

  always_ff @(posedge descriptor_clock) begin
    descriptor_queue_pair <= descriptor_in.queue_pair;
    descriptor_message    <= descriptor_in.message;
    descriptor_length     <= descriptor_in.length;
    descriptor_address    <= descriptor_in.address[51:0];
    descriptor_group      <= descriptor_in.path_group;
    descriptor_slot       <= offered_slot;
    descriptor_generation <= offered_generation + 2'd1;
    descriptor_context    <= context_index;
  end

  // A length of zero is taken as one byte
  assign length_minus_one = (descriptor_length == 24'd0) ? 24'd0 : descriptor_length - 24'd1;

  assign load_valid       = descriptor_valid;
  assign load_context     = descriptor_context;
  assign load_send_slot   = descriptor_slot;
  assign load_generation  = descriptor_generation;
  assign load_queue_pair  = descriptor_queue_pair;
  assign load_message     = descriptor_message;
  assign load_address     = descriptor_address;
  assign load_last_packet = length_minus_one[23:12];
  assign load_last_length = length_minus_one[11:0];
  assign load_path_group  = descriptor_group;

  always_ff @(posedge clk) begin
    if (reset) begin
      event_send_accepted  <= 1'b0;
      event_send_completed <= 1'b0;
    end else begin
      event_send_accepted  <= transfer;
      event_send_completed <= release_valid;
    end
  end

  // ==========================================================================
  // Send table
  // ==========================================================================

  always_comb begin
    table_entry            = '0;
    table_entry.path_group = descriptor_group;
    table_entry.address    = descriptor_address;
    table_entry.length     = descriptor_length;
    table_entry.message    = descriptor_message;
    table_entry.queue_pair = descriptor_queue_pair;
  end

  // The intake write takes the macro. A read of the other macro goes ahead in
  // the same cycle.
  assign table_read_grant = table_read_request &
                            ~(descriptor_valid & (descriptor_slot[0] == table_read_slot[0]));

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      table_write[bank] = descriptor_valid & (descriptor_slot[0] == bank[0]);
      if (table_write[bank]) begin
        table_enable[bank]  = 1'b1;
        table_address[bank] = descriptor_slot[8:1];
      end else begin
        table_enable[bank]  = table_read_grant & (table_read_slot[0] == bank[0]);
        table_address[bank] = table_read_slot[8:1];
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_table
    sar_sram_sp #(.DEPTH(256), .WIDTH(128)) u_table (
      .clk        (clk),
      .enable     (table_enable[bank]),
      .write      (table_write[bank]),
      .address    (table_address[bank]),
      .write_data (table_entry),
      .read_data  (table_data[bank])
    );
  end

  // Read data registered next to the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending     <= 1'b0;
      table_read_valid <= 1'b0;
    end else begin
      read_pending     <= table_read_grant;
      table_read_valid <= read_pending;
    end
  end

  // The generation is taken on the edge that reads the macro. An allocation
  // of the slot writes the table one cycle after it steps the generation, and
  // that write holds off a read of the slot, so both come from the same send.
  always_ff @(posedge clk) begin
    if (table_read_grant) begin
      read_bank       <= table_read_slot[0];
      read_generation <= generation[table_read_slot];
    end
    if (read_pending) begin
      table_read_data       <= table_data[read_bank];
      table_read_generation <= read_generation;
    end
  end

  // ==========================================================================
  // Age ticks
  // ==========================================================================

  // A sweep_interval of zero ticks on every cycle. A tick that comes during a
  // walk is held until the walk ends, and the count stays at zero meanwhile,
  // so a whole interval passes between the starts of two walks. Counting on
  // from the held tick would start the next walk early, and a send taken
  // between the held tick and its walk would be probed a tick too soon.
  assign tick = (tick_count + 20'd1 >= sweep_interval);

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count   <= '0;
      tick_pending <= 1'b0;
    end else begin
      tick_count <= (tick | (tick_pending & walking)) ? 20'd0 : tick_count + 20'd1;
      if (tick) begin
        tick_pending <= 1'b1;
      end else if (~walking) begin
        tick_pending <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Age walker
  // ==========================================================================

  assign walk_age         = age[walk_slot];
  assign walk_outstanding = ~slot_free[walk_slot];
  assign walk_age_next    = (walk_age == 4'd15) ? 4'd15 : walk_age + 4'd1;

  // Each walk has an epoch bit, and each slot keeps the epoch of its last
  // allocation or age restart, or of the last walk that passed it. A slot
  // allocated or restarted during a walk carries that walk's epoch, so the
  // walk passes it without a step: a tick steps only the slots whose age was
  // last cleared before its walk began.
  assign walk_start      = ~walking & tick_pending;
  assign walk_epoch_next = walk_epoch ^ walk_start;
  assign walk_due        = walk_outstanding & (age_epoch[walk_slot] != walk_epoch);

  assign probe_valid  = probe_hold & walk_outstanding;
  assign probe_slot   = walk_slot;
  assign probe_accept = probe_valid & probe_ready;
  assign probe_cancel = probe_hold & (~walk_outstanding |
                                      (age_clear_valid & (age_clear_slot == walk_slot)));

  assign walk_step  = walking & ~probe_hold;
  assign walk_probe = walk_step & walk_due & (probe_intervals != 4'd0) &
                      (walk_age_next >= probe_intervals);

  always_ff @(posedge clk) begin
    if (reset) begin
      walking    <= 1'b0;
      walk_slot  <= '0;
      walk_epoch <= 1'b0;
      probe_hold <= 1'b0;
    end else if (~walking) begin
      walking    <= tick_pending;
      walk_slot  <= '0;
      walk_epoch <= walk_epoch_next;
    end else if (probe_hold) begin
      if (probe_accept | probe_cancel) begin
        probe_hold <= 1'b0;
        walk_slot  <= walk_slot + 9'd1;
        walking    <= walk_slot != 9'd511;
      end
    end else if (walk_probe) begin
      probe_hold <= 1'b1;
    end else begin
      walk_slot <= walk_slot + 9'd1;
      walking   <= walk_slot != 9'd511;
    end
  end

  // ==========================================================================
  // Age registers
  // ==========================================================================

  // Ages carry no reset. A slot's age is cleared when the slot is allocated,
  // and the walker only reads ages of outstanding slots.
  always_comb begin
    walk_decode = '0;
    walk_decode[walk_slot] = 1'b1;
    age_clear_decode = '0;
    age_clear_decode[age_clear_slot] = age_clear_valid;
  end

  assign age_zero_restart = (offered_decode & {512{transfer}}) | age_clear_decode;
  assign age_zero         = age_zero_restart | (walk_decode & {512{probe_accept}});
  assign age_write = walk_decode & {512{walk_step & walk_due & ~walk_probe}};

  always_ff @(posedge clk) begin
    for (int s = 0; s < 512; s++) begin
      if (age_zero[s]) begin
        age[s] <= 4'd0;
      end else if (age_write[s]) begin
        age[s] <= walk_age_next;
      end
    end
  end

  // A step comes only during a walk, when walk_epoch_next equals walk_epoch,
  // so every write of an epoch takes the same value
  assign epoch_write = age_zero_restart | (walk_decode & {512{walk_step}});

  always_ff @(posedge clk) begin
    for (int s = 0; s < 512; s++) begin
      if (epoch_write[s]) begin
        age_epoch[s] <= walk_epoch_next;
      end
    end
  end

endmodule
