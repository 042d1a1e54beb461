// ============================================================================
// sar_ack_generator.sv
// ACK and NACK entries from the bank records
// ============================================================================

module sar_ack_generator
  import sar_pkg::*;
#(
  parameter int NUM_BANKS = 4
) (
  input  logic                             clk,
  input  logic                             reset,

  // Records from the banks
  input  logic [NUM_BANKS-1:0]             record_valid,
  input  logic [NUM_BANKS-1:0]             record_nack,
  input  logic [NUM_BANKS-1:0]             record_lossy,
  input  logic [NUM_BANKS-1:0][3:0]        record_blocks,
  input  logic [NUM_BANKS-1:0][127:0]      record_masks,
  input  logic [NUM_BANKS-1:0][3:0][6:0]   record_block_high,
  input  logic [NUM_BANKS-1:0][4:0]        record_offset_low,
  input  logic [NUM_BANKS-1:0]             record_ack,
  input  logic [NUM_BANKS-1:0]             record_final,
  input  logic [NUM_BANKS-1:0][11:0]       record_ack_offset,
  input  logic [NUM_BANKS-1:0][8:0]        record_slot,
  input  logic [NUM_BANKS-1:0]             record_generation,
  input  logic [NUM_BANKS-1:0][7:0]        record_path,
  output logic [NUM_BANKS-1:0]             record_pop,

  // Entries to the out queue
  output logic                             entry_valid,
  output logic [ACK_WIDTH-1:0]             entry_data,
  input  logic                             entry_ready,

  // Drop and duplicate events from several sources
  input  logic                             steering_dropped,
  input  logic [NUM_BANKS-1:0]             bank_dropped,
  input  logic [NUM_BANKS-1:0]             bank_duplicate,
  output logic                             event_rx_dropped,
  output logic                             event_rx_duplicate
);

  localparam int SOURCE_BITS = $clog2(NUM_BANKS);

  // ==========================================================================
  // Bank arbitration
  // ==========================================================================

  // A bank keeps the generator until its record is done, so the entries of
  // one packet leave on consecutive cycles. Banks take turns between records.
  logic                   locked;
  logic [SOURCE_BITS-1:0] lock_source;
  logic [SOURCE_BITS-1:0] pointer;
  logic [SOURCE_BITS-1:0] winner;
  logic [SOURCE_BITS-1:0] source;
  logic [SOURCE_BITS-1:0] source_next;

  // The first valid bank from the pointer on wins, else the first below it.
  // Banks are walked by constant index so that no read passes the last bank.
  always_comb begin
    winner = pointer;
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (record_valid[b] && b < int'(pointer)) begin
        winner = SOURCE_BITS'(b);
      end
    end
    for (int b = NUM_BANKS - 1; b >= 0; b--) begin
      if (record_valid[b] && b >= int'(pointer)) begin
        winner = SOURCE_BITS'(b);
      end
    end
  end

  assign source      = locked ? lock_source : winner;
  assign source_next = (int'(source) == NUM_BANKS - 1) ? '0 : source + 1'b1;

  // ==========================================================================
  // Record of the source bank
  // ==========================================================================

  logic            selected_nack;
  logic            selected_lossy;
  logic [3:0]      selected_blocks;
  logic [127:0]    selected_masks;
  logic [3:0][6:0] selected_block_high;
  logic [4:0]      selected_offset_low;
  logic            selected_ack;
  logic            selected_final;
  logic [11:0]     selected_ack_offset;
  logic [8:0]      selected_slot;
  logic            selected_generation;
  logic [7:0]      selected_path;

  // Picked by compare so that no source reads past the last bank. A source
  // past it reads the last bank.
  always_comb begin
    selected_nack       = record_nack[NUM_BANKS - 1];
    selected_lossy      = record_lossy[NUM_BANKS - 1];
    selected_blocks     = record_blocks[NUM_BANKS - 1];
    selected_masks      = record_masks[NUM_BANKS - 1];
    selected_block_high = record_block_high[NUM_BANKS - 1];
    selected_offset_low = record_offset_low[NUM_BANKS - 1];
    selected_ack        = record_ack[NUM_BANKS - 1];
    selected_final      = record_final[NUM_BANKS - 1];
    selected_ack_offset = record_ack_offset[NUM_BANKS - 1];
    selected_slot       = record_slot[NUM_BANKS - 1];
    selected_generation = record_generation[NUM_BANKS - 1];
    selected_path       = record_path[NUM_BANKS - 1];
    for (int b = 0; b < NUM_BANKS - 1; b++) begin
      if (int'(source) == b) begin
        selected_nack       = record_nack[b];
        selected_lossy      = record_lossy[b];
        selected_blocks     = record_blocks[b];
        selected_masks      = record_masks[b];
        selected_block_high = record_block_high[b];
        selected_offset_low = record_offset_low[b];
        selected_ack        = record_ack[b];
        selected_final      = record_final[b];
        selected_ack_offset = record_ack_offset[b];
        selected_slot       = record_slot[b];
        selected_generation = record_generation[b];
        selected_path       = record_path[b];
      end
    end
  end

  // ==========================================================================
  // Entry selection
  // ==========================================================================

  logic [3:0]   emitted;
  logic         empty_sent;
  logic [3:0]   remaining;
  logic         has_block;
  logic [1:0]   block;
  logic [3:0]   block_bit;
  logic         empty_pending;
  logic         last_entry;
  logic         accepted;
  ack_message_t entry;

  assign remaining     = selected_blocks & ~emitted;
  assign has_block     = remaining != '0;
  assign block         = remaining[0] ? 2'd0 :
                         remaining[1] ? 2'd1 :
                         remaining[2] ? 2'd2 : 2'd3;
  assign block_bit     = 4'b0001 << block;
  assign empty_pending = selected_nack & (selected_blocks == '0) & ~empty_sent;

  always_comb begin
    entry.generation = selected_generation;
    entry.path       = selected_path;
    entry.send_slot  = selected_slot;
    if (has_block) begin
      entry.kind          = selected_lossy ? ACK_NACK_LOSSY : ACK_NACK;
      entry.window_offset = {selected_block_high[block], selected_offset_low};
      entry.hole_mask     = selected_masks[32 * block +: 32];
      last_entry          = ((remaining & ~block_bit) == '0) & ~selected_ack;
    end else if (empty_pending) begin
      entry.kind          = ACK_NACK_LOSSY;
      entry.window_offset = {selected_block_high[0], selected_offset_low};
      entry.hole_mask     = '0;
      last_entry          = ~selected_ack;
    end else begin
      entry.kind          = selected_final ? ACK_FINAL : ACK_CUMULATIVE;
      entry.window_offset = selected_ack_offset;
      entry.hole_mask     = '0;
      last_entry          = 1'b1;
    end
  end

  assign entry_valid = |record_valid;
  assign entry_data  = entry;
  assign accepted    = entry_valid & entry_ready;

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      record_pop[b] = accepted & last_entry & (int'(source) == b);
    end
  end

  // ==========================================================================
  // Record progress
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      locked      <= 1'b0;
      lock_source <= '0;
      pointer     <= '0;
      emitted     <= '0;
      empty_sent  <= 1'b0;
    end else if (accepted) begin
      if (last_entry) begin
        locked     <= 1'b0;
        pointer    <= source_next;
        emitted    <= '0;
        empty_sent <= 1'b0;
      end else begin
        locked      <= 1'b1;
        lock_source <= source;
        if (has_block) begin
          emitted <= emitted | block_bit;
        end else begin
          empty_sent <= 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Event merge
  // ==========================================================================

  // Several banks can drop or duplicate in one cycle. The counts are held
  // and sent one pulse per cycle. The backlog stays below the number of
  // headers that can sit in the FIFOs and bank pipelines.
  logic [6:0] dropped_backlog;
  logic [6:0] duplicate_backlog;
  logic [3:0] dropped_new;
  logic [3:0] duplicate_new;

  always_comb begin
    dropped_new   = 4'(steering_dropped);
    duplicate_new = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      dropped_new   = dropped_new + 4'(bank_dropped[b]);
      duplicate_new = duplicate_new + 4'(bank_duplicate[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_backlog    <= '0;
      duplicate_backlog  <= '0;
      event_rx_dropped   <= 1'b0;
      event_rx_duplicate <= 1'b0;
    end else begin
      dropped_backlog    <= dropped_backlog + 7'(dropped_new) - 7'(dropped_backlog != '0);
      duplicate_backlog  <= duplicate_backlog + 7'(duplicate_new) - 7'(duplicate_backlog != '0);
      event_rx_dropped   <= dropped_backlog != '0;
      event_rx_duplicate <= duplicate_backlog != '0;
    end
  end

endmodule
