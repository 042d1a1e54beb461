// ============================================================================
// sar_reassembly_bank.sv
// Reassembly bitmap and context pipeline for one bank
// ============================================================================

module sar_reassembly_bank (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,

  // Configuration, low byte unused
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0]       sweep_interval,
  /* verilator lint_on UNUSEDSIGNAL */

  // Header from steering
  input  logic              header_valid,
  input  logic [7:0]        header_row,
  input  logic [11:0]       header_packet,
  input  logic [11:0]       header_last,
  input  logic [8:0]        header_slot,
  input  logic [1:0]        header_generation,
  input  logic [7:0]        header_path,
  input  logic              header_gap,
  input  logic              header_stray,
  output logic              header_take,

  // Record to the ACK generator
  output logic              record_valid,
  output logic              record_nack,
  output logic              record_lossy,
  output logic [3:0]        record_blocks,
  output logic [127:0]      record_masks,
  output logic [3:0][6:0]   record_block_high,
  output logic [4:0]        record_offset_low,
  output logic              record_ack,
  output logic              record_final,
  output logic [11:0]       record_ack_offset,
  output logic [8:0]        record_slot,
  output logic              record_generation,
  output logic [7:0]        record_path,
  input  logic              record_pop,

  // Status and events
  output logic              init_done,
  output logic              event_dropped,
  output logic              event_duplicate
);

  // ==========================================================================
  // Formats
  // ==========================================================================

  localparam logic [1:0] STATE_ACTIVE = 2'd1;
  localparam logic [1:0] STATE_DONE   = 2'd2;

  typedef struct packed {
    logic [4:0]  spare;
    logic [1:0]  generation;
    logic        mark;
    logic [1:0]  state;
    logic [7:0]  path;
    logic [8:0]  slot;
    logic [11:0] last;
    logic [12:0] count;
    logic [11:0] base;
  } context_t;

  typedef struct packed {
    logic            nack;
    logic            lossy;
    logic [3:0]      blocks;
    logic [127:0]    masks;
    logic [3:0][6:0] block_high;
    logic [4:0]      offset_low;
    logic            ack;
    logic            final_ack;
    logic [11:0]     ack_offset;
    logic [8:0]      slot;
    logic            generation;
    logic [7:0]      path;
  } record_t;

  // ==========================================================================
  // Initialization
  // ==========================================================================

  logic       init_active;
  logic [7:0] init_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_row    <= '0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 1'b1;
      if (init_row == 8'd255) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Sweep timer
  // ==========================================================================

  logic [11:0] sweep_period;
  logic [11:0] sweep_timer;
  logic        sweep_tick;
  logic        sweep_pending;
  logic        sweep_overdue;
  logic        header_turn;
  logic [7:0]  sweep_row;
  logic        sweep_start;
  logic        sweep_forced;

  assign sweep_period = (sweep_interval[19:8] == '0) ? 12'd1 : sweep_interval[19:8];
  // A timer above a newly shortened period restarts at once
  assign sweep_tick   = ~init_active & ((sweep_timer == '0) | (sweep_timer >= sweep_period));

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_timer   <= '0;
      sweep_pending <= 1'b0;
      sweep_overdue <= 1'b0;
      header_turn   <= 1'b0;
      sweep_row     <= '0;
    end else begin
      if (sweep_tick) begin
        sweep_timer <= sweep_period - 1'b1;
      end else if (!init_active) begin
        sweep_timer <= sweep_timer - 1'b1;
      end

      sweep_pending <= sweep_tick | (sweep_pending & ~sweep_start);
      sweep_overdue <= (sweep_tick & sweep_pending & ~sweep_start) | (sweep_overdue & ~sweep_start);

      // A forced sweep hands the next slot to a waiting header, so a short
      // interval can take at most half of the bank's slots.
      if (sweep_start && sweep_forced) begin
        header_turn <= 1'b1;
      end else if (header_take) begin
        header_turn <= 1'b0;
      end

      if (sweep_start) begin
        sweep_row <= sweep_row + 1'b1;
      end
    end
  end

  // ==========================================================================
  // Read schedule
  // ==========================================================================

  // A read three edges back owns this edge for its write-back, and reads
  // never take two edges in a row, so the single port streams one packet
  // every second cycle.
  localparam int RECORD_DEPTH = 3;

  logic [2:0] read_history;
  logic [1:0] outstanding;
  logic       can_read;
  logic       read_now;
  logic       release_record;
  logic       writeback_valid;
  logic       record_needed;

  assign can_read     = ~init_active & ~read_history[0] & ~read_history[2]
                      & (outstanding < 2'(RECORD_DEPTH));
  assign sweep_forced = sweep_overdue & ~header_turn;
  assign header_take  = can_read & header_valid & ~sweep_forced;
  assign sweep_start  = can_read & (sweep_forced | (~header_valid & sweep_pending));
  assign read_now     = header_take | sweep_start;

  // Records reserve a queue entry at the read, released at R4 when the
  // packet turns out to need no ACK or NACK. A third entry lets the bank
  // keep reading every second cycle while an earlier record waits for its
  // pop, so packets with an ACK cost no read slot.
  assign release_record = writeback_valid & ~record_needed;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_history <= '0;
      outstanding  <= '0;
    end else begin
      read_history <= {read_history[1:0], read_now};
      outstanding  <= outstanding + 2'(read_now) - 2'(release_record) - 2'(record_pop);
    end
  end

  // ==========================================================================
  // Pipeline valids
  // ==========================================================================

  logic read_valid;
  logic update_valid;
  logic result_known;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid      <= 1'b0;
      update_valid    <= 1'b0;
      writeback_valid <= 1'b0;
      result_known    <= 1'b0;
    end else begin
      read_valid      <= read_now;
      update_valid    <= read_valid;
      writeback_valid <= update_valid;
      if (update_valid) begin
        result_known <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  logic operation_clk;
  logic data_clk;
  logic result_clk;

  sar_clock_gate u_operation_gate (
    .clk         (clk),
    .enable      (read_now),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (operation_clk)
  );

  sar_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  sar_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (update_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  // ==========================================================================
  // R1 operation registers
  // ==========================================================================

  // Held through R2 and R3, because the next read is two edges away
  logic        op_sweep;
  logic        op_stray;
  logic        op_gap;
  logic [7:0]  op_row;
  logic [11:0] op_packet;
  logic [11:0] op_last;
  logic [8:0]  op_slot;
  logic [1:0]  op_generation;
  logic [7:0]  op_path;
  logic [7:0]  read_row;

  assign read_row = sweep_start ? sweep_row : header_row;

  always_ff @(posedge operation_clk) begin
    op_sweep      <= sweep_start;
    op_stray      <= header_stray;
    op_gap        <= header_gap;
    op_row        <= read_row;
    op_packet     <= header_packet;
    op_last       <= header_last;
    op_slot       <= header_slot;
    op_generation <= header_generation;
    op_path       <= header_path;
  end

  // ==========================================================================
  // Macros
  // ==========================================================================

  logic         writeback_write;
  logic [7:0]   result_row;
  logic [127:0] result_bitmap;
  context_t     result_context;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;
  logic [127:0] bitmap_read;
  logic [63:0]  context_read;

  assign macro_enable  = init_active | read_now | writeback_write;
  assign macro_write   = init_active | writeback_write;
  assign macro_address = init_active     ? init_row   :
                         writeback_write ? result_row :
                                           read_row;

  sar_sram_sp #(
    .DEPTH (256),
    .WIDTH (128)
  ) u_bitmap (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (init_active ? 128'd0 : result_bitmap),
    .read_data  (bitmap_read)
  );

  sar_sram_sp #(
    .DEPTH (256),
    .WIDTH (64)
  ) u_context (
    .clk        (clk),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (init_active ? 64'd0 : result_context),
    .read_data  (context_read)
  );

  // ==========================================================================
  // R2 read data registers and same-row bypass
  // ==========================================================================

  // The previous operation's result is stable through this operation's R2,
  // so the bypass is taken as the read data is registered. It keeps the
  // select fan-out out of the R3 loop, which then closes over two cycles.
  logic         bypass;
  context_t     stored;
  context_t     current;
  logic [127:0] bitmap;
  logic [1:0]   generation_step;
  logic         stored_slot;
  logic         match_own;
  logic         match_stale;
  logic         match_foreign;

  assign bypass = result_known & (result_row == op_row);
  assign stored = bypass ? result_context : context_t'(context_read);

  always_ff @(posedge data_clk) begin
    bitmap  <= bypass ? result_bitmap : bitmap_read;
    current <= stored;
  end

  // ==========================================================================
  // R2 slot and generation match
  // ==========================================================================

  // Decided ahead of R3 to keep the compares out of the update loop. A header
  // one generation ahead belongs to the next message of the slot, and one two
  // or three ahead to an old one.
  assign generation_step = op_generation - stored.generation;
  assign stored_slot     = stored.slot == op_slot;

  always_ff @(posedge data_clk) begin
    match_own     <= stored_slot & (generation_step == 2'd0);
    match_stale   <= stored_slot & generation_step[1];
    match_foreign <= ~stored_slot | (generation_step == 2'd1);
  end

  // ==========================================================================
  // R3 context decode
  // ==========================================================================

  logic         header_op;
  logic         is_active;
  logic         is_done;
  logic         open;
  logic         own;
  logic         other;
  logic         probe;
  logic         stale;

  assign header_op = ~op_sweep & ~op_stray;
  assign is_active = current.state == STATE_ACTIVE;
  assign is_done   = current.state == STATE_DONE;

  // A row in the unused state 3 is opened like an idle one
  assign open      = header_op & ((~is_active & ~is_done) | (is_done & match_foreign));
  assign own       = open | (header_op & is_active & match_own);
  assign other     = header_op & is_active & match_foreign;
  assign probe     = header_op & is_done & match_own;
  assign stale     = header_op & (is_active | is_done) & match_stale;

  // ==========================================================================
  // R3 window checks
  // ==========================================================================

  logic [11:0]  base_effective;
  logic [11:0]  last_effective;
  logic [12:0]  count_effective;
  logic [12:0]  offset;
  logic         below;
  logic         in_window;
  logic         beyond_last;
  logic [127:0] packet_bit;
  logic         bit_set;
  logic         accept;
  logic         duplicate;
  logic         dropped;

  assign base_effective  = open ? 12'd0 : current.base;
  assign last_effective  = open ? op_last : current.last;
  assign count_effective = open ? 13'd0 : current.count;

  assign offset      = {1'b0, op_packet} - {1'b0, base_effective};
  assign below       = offset[12];
  assign in_window   = ~below & (offset[11:0] < 12'd128);
  assign beyond_last = op_packet > last_effective;
  assign packet_bit  = 128'd1 << op_packet[6:0];
  assign bit_set     = ~open & (|(bitmap & packet_bit));

  assign accept    = own & in_window & ~beyond_last & ~bit_set;
  assign duplicate = (own & (below | (in_window & ~beyond_last & bit_set))) | probe | stale;
  assign dropped   = (own & ~below & (~in_window | beyond_last)) | other;

  // ==========================================================================
  // R3 rotating first-zero search
  // ==========================================================================

  logic [127:0] filled;
  logic [127:0] zero;
  logic [6:0]   start;
  logic [127:0] at_or_above;
  logic [127:0] zero_high;
  logic [127:0] prefix_high;
  logic [127:0] prefix_all;
  logic         any_high;
  logic         any_zero;
  logic [127:0] first_zero;
  logic [6:0]   position;
  logic [127:0] run;
  logic [127:0] search_bitmap;
  logic [4:0]   block_next;
  logic [11:0]  search_base;

  assign filled = bitmap | packet_bit;
  assign zero   = ~filled;
  assign start  = current.base[6:0];

  assign at_or_above[0]   = start == '0;
  assign at_or_above[127] = 1'b1;

  for (genvar i = 1; i < 127; i++) begin : g_threshold
    assign at_or_above[i] = 7'(i) >= start;
  end

  assign zero_high = zero & at_or_above;

  sar_prefix_or #(.WIDTH(128)) u_prefix_high (
    .bits   (zero_high),
    .prefix (prefix_high)
  );

  sar_prefix_or #(.WIDTH(128)) u_prefix_all (
    .bits   (zero),
    .prefix (prefix_all)
  );

  assign any_high   = prefix_high[127];
  assign any_zero   = prefix_all[127];
  assign first_zero = any_high ? (zero_high & ~{prefix_high[126:0], 1'b0})
                               : (zero      & ~{prefix_all[126:0],  1'b0});

  always_comb begin
    position = '0;
    for (int i = 0; i < 128; i++) begin
      position = position | ({7{first_zero[i]}} & 7'(i));
    end
  end

  // The run of ones from the base is cleared as the base moves over it. With
  // no zero above the base the run wraps, and with no zero at all it covers
  // the whole row.
  assign run           = any_high ? (at_or_above & ~prefix_high) : (at_or_above | ~prefix_all);
  assign search_bitmap = filled & ~run;
  assign block_next    = current.base[11:7] + 1'b1;
  assign search_base   = any_high ? {current.base[11:7], position} :
                         any_zero ? {block_next, position} :
                                    {block_next, current.base[6:0]};

  // ==========================================================================
  // R3 next state
  // ==========================================================================

  logic         packet_zero;
  context_t     context_next;
  logic [127:0] bitmap_next;
  logic         done_next;
  logic         sweep_active;
  logic         sweep_nack;
  logic         write_needed;

  assign packet_zero  = op_packet == '0;
  assign done_next    = accept & (count_effective == {1'b0, last_effective});
  assign sweep_active = op_sweep & is_active;
  assign sweep_nack   = sweep_active & current.mark;
  assign write_needed = own | probe | sweep_active;

  always_comb begin
    context_next       = current;
    context_next.spare = '0;
    bitmap_next        = bitmap;

    if (open) begin
      context_next.base       = 12'd0;
      context_next.count      = 13'd0;
      context_next.last       = op_last;
      context_next.slot       = op_slot;
      context_next.generation = op_generation;
      context_next.state      = STATE_ACTIVE;
      context_next.mark       = 1'b0;
      context_next.path       = op_path;
      bitmap_next             = '0;
    end

    // A new context that receives its packet 0 moves its base to 1 at once
    if (accept) begin
      context_next.count = count_effective + 1'b1;
      context_next.mark  = 1'b0;
      if (open) begin
        context_next.base = packet_zero ? 12'd1 : 12'd0;
        bitmap_next       = packet_zero ? '0 : packet_bit;
      end else begin
        context_next.base = search_base;
        bitmap_next       = search_bitmap;
      end
      if (done_next) begin
        context_next.state = STATE_DONE;
      end
    end

    if ((own & ~dropped) | probe) begin
      context_next.path = op_path;
    end

    if (sweep_active) begin
      context_next.mark = 1'b1;
    end
  end

  // ==========================================================================
  // R3 result registers
  // ==========================================================================

  logic        info_sweep;
  logic        info_gap;
  logic        info_own;
  logic        info_probe;
  logic        info_accept;
  logic        info_duplicate;
  logic        info_dropped;
  logic        info_beyond_last;
  logic        info_sweep_nack;
  logic        info_write;
  logic [6:0]  info_block_before;
  logic [11:0] info_packet;
  logic [8:0]  info_slot;
  logic        info_generation;
  logic [7:0]  info_path;

  always_ff @(posedge result_clk) begin
    result_row       <= op_row;
    result_bitmap    <= bitmap_next;
    result_context   <= context_next;
    info_sweep       <= op_sweep;
    info_gap         <= op_gap;
    info_own         <= own;
    info_probe       <= probe;
    info_accept      <= accept;
    info_duplicate   <= duplicate;
    info_dropped     <= dropped;
    info_beyond_last <= beyond_last;
    info_sweep_nack  <= sweep_nack;
    info_write       <= write_needed;
    info_block_before <= base_effective[11:5];
    info_packet      <= op_packet;
    info_slot        <= op_slot;
    info_generation  <= op_generation[0];
    info_path        <= op_path;
  end

  // ==========================================================================
  // R4 write-back
  // ==========================================================================

  assign writeback_write = writeback_valid & info_write;

  // ==========================================================================
  // R4 hole blocks
  // ==========================================================================

  logic         nack;
  logic         holes_wanted;
  logic [12:0]  span_end;
  logic [13:0]  span;
  logic [127:0] span_mask;
  logic [127:0] rotated;
  logic [127:0] holes;
  logic [11:0]  offset_base;
  logic         final_ack;
  logic         cumulative_ack;
  record_t      record_next;

  assign nack = (info_gap & ~info_sweep) | info_sweep_nack;

  // Holes are listed for the message's own live context only. Everything
  // else that carries a gap flag gets one lossy NACK with an empty mask.
  assign holes_wanted = nack & (info_own | info_sweep_nack) & (result_context.state == STATE_ACTIVE);

  // Holes run from the base up to the packet, or to the last packet for a
  // sweep, at most one window
  assign span_end = (info_sweep | info_beyond_last) ? {1'b0, result_context.last} + 13'd1
                                                    : {1'b0, info_packet};
  assign span     = {1'b0, span_end} - {2'b0, result_context.base};

  for (genvar i = 0; i < 127; i++) begin : g_span
    assign span_mask[i] = ~span[13] & ((span[12:7] != '0) | (7'(i) < span[6:0]));
  end

  assign span_mask[127] = ~span[13] & (span[12:7] != '0);

  assign rotated = 128'({~result_bitmap, ~result_bitmap} >> result_context.base[6:0]);
  assign holes   = rotated & span_mask & {128{holes_wanted}};

  assign offset_base    = holes_wanted ? result_context.base : info_packet;
  assign final_ack      = (info_accept & (result_context.state == STATE_DONE)) | info_probe;
  assign cumulative_ack = info_accept & (result_context.state != STATE_DONE)
                        & (result_context.base[11:5] != info_block_before);

  // A context that takes a header holds the header's generation, so only the
  // sweep needs the stored one.
  always_comb begin
    record_next.nack       = nack;
    record_next.lossy      = ~info_sweep;
    record_next.masks      = holes;
    record_next.offset_low = offset_base[4:0];
    for (int k = 0; k < 4; k++) begin
      record_next.blocks[k]     = |holes[32 * k +: 32];
      record_next.block_high[k] = offset_base[11:5] + 7'(k);
    end
    record_next.ack        = final_ack | cumulative_ack;
    record_next.final_ack  = final_ack;
    record_next.ack_offset = final_ack ? result_context.last : result_context.base;
    record_next.slot       = info_sweep ? result_context.slot : info_slot;
    record_next.generation = info_sweep ? result_context.generation[0] : info_generation;
    record_next.path       = info_sweep ? result_context.path : info_path;
  end

  assign record_needed = nack | final_ack | cumulative_ack;

  // ==========================================================================
  // Record queue
  // ==========================================================================

  logic       record_push;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] record_count;
  record_t    record_store [RECORD_DEPTH];
  record_t    record_head;

  assign record_push = writeback_valid & record_needed;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      record_count  <= '0;
    end else begin
      if (record_push) begin
        write_pointer <= (write_pointer == 2'(RECORD_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (record_pop) begin
        read_pointer <= (read_pointer == 2'(RECORD_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      record_count <= record_count + 2'(record_push) - 2'(record_pop);
    end
  end

  for (genvar e = 0; e < RECORD_DEPTH; e++) begin : g_record
    logic entry_clk;

    sar_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (record_push & (write_pointer == 2'(e))),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    record_t entry;

    always_ff @(posedge entry_clk) begin
      entry <= record_next;
    end

    assign record_store[e] = entry;
  end

  // Picked by compare so that no pointer value reads past the end. A pointer
  // past the last entry reads the last entry.
  always_comb begin
    record_head = record_store[RECORD_DEPTH - 1];
    for (int i = 0; i < RECORD_DEPTH - 1; i++) begin
      if (read_pointer == 2'(i)) begin
        record_head = record_store[i];
      end
    end
  end

  assign record_valid      = record_count != '0;
  assign record_nack       = record_head.nack;
  assign record_lossy      = record_head.lossy;
  assign record_blocks     = record_head.blocks;
  assign record_masks      = record_head.masks;
  assign record_block_high = record_head.block_high;
  assign record_offset_low = record_head.offset_low;
  assign record_ack        = record_head.ack;
  assign record_final      = record_head.final_ack;
  assign record_ack_offset = record_head.ack_offset;
  assign record_slot       = record_head.slot;
  assign record_generation = record_head.generation;
  assign record_path       = record_head.path;

  // ==========================================================================
  // Events
  // ==========================================================================

  assign event_dropped   = writeback_valid & info_dropped;
  assign event_duplicate = writeback_valid & info_duplicate;

endmodule
