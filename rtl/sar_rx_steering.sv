// ============================================================================
// sar_rx_steering.sv
// RX header register, bank select and bank FIFOs
// ============================================================================

module sar_rx_steering
  import sar_pkg::*;
#(
  parameter int NUM_BANKS  = 4,
  parameter int FIFO_DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       reset,

  // RX headers in
  input  logic                       rx_valid,
  input  logic [RX_WIDTH-1:0]        rx_data,
  output logic                       rx_ready,

  // Configuration and status
  input  logic                       rx_enable,
  input  logic                       init_done,

  // Loss inference, lookup in R0 and gap in R1
  output logic                       lookup_valid,
  output logic [7:0]                 lookup_path,
  output logic [31:0]                lookup_sequence,
  input  logic                       gap,

  // Headers to the banks
  output logic [NUM_BANKS-1:0]       header_valid,
  output logic [NUM_BANKS-1:0][7:0]  header_row,
  output logic [NUM_BANKS-1:0][11:0] header_packet,
  output logic [NUM_BANKS-1:0][11:0] header_last,
  output logic [NUM_BANKS-1:0][8:0]  header_slot,
  output logic [NUM_BANKS-1:0][1:0]  header_generation,
  output logic [NUM_BANKS-1:0][7:0]  header_path,
  output logic [NUM_BANKS-1:0]       header_gap,
  output logic [NUM_BANKS-1:0]       header_stray,
  input  logic [NUM_BANKS-1:0]       header_take,

  // Events
  output logic                       event_rx_packet,
  output logic                       event_rx_dropped
);

  // ==========================================================================
  // Bank select constants
  // ==========================================================================

  // The row is context_index / NUM_BANKS, taken as a multiply by a rounded-up
  // reciprocal. The shifts below are exact for every 11-bit index.
  localparam bit POWER_OF_TWO   = (NUM_BANKS & (NUM_BANKS - 1)) == 0;
  localparam int DIVIDE_SHIFT   = (NUM_BANKS == 5) ? 13 :
                                  (NUM_BANKS == 6) ? 12 : 11;
  localparam int RECIPROCAL     = ((1 << DIVIDE_SHIFT) + NUM_BANKS - 1) / NUM_BANKS;
  localparam int CONTEXTS       = NUM_BANKS * CONTEXT_ROWS;
  localparam int BANK_BITS      = $clog2(NUM_BANKS);
  localparam int COUNT_BITS     = $clog2(FIFO_DEPTH + 1);
  localparam int PRODUCT_BITS   = 11 + $clog2(RECIPROCAL + 1);

  // FIFO entry, gap flag included
  typedef struct packed {
    logic        gap;
    logic        stray;
    logic [7:0]  path;
    logic [1:0]  generation;
    logic [8:0]  slot;
    logic [11:0] last;
    logic [11:0] packet;
    logic [7:0]  row;
  } entry_t;

  // ==========================================================================
  // R0 input register
  // ==========================================================================

  logic        transfer;
  // Flags and reserved bits are not used by the receiver
  /* verilator lint_off UNUSEDSIGNAL */
  rx_header_t  header_in;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        r0_valid;
  logic        r0_enabled;
  logic [10:0] r0_context;
  logic [8:0]  r0_slot;
  logic [1:0]  r0_generation;
  logic [11:0] r0_packet;
  logic [11:0] r0_last;
  logic [7:0]  r0_path;
  logic [31:0] r0_sequence;

  assign transfer  = rx_valid & rx_ready;
  assign header_in = rx_header_t'(rx_data);

  always_ff @(posedge clk) begin
    if (reset) begin
      r0_valid   <= 1'b0;
      r0_enabled <= 1'b0;
    end else begin
      r0_valid   <= transfer;
      r0_enabled <= rx_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      r0_context    <= header_in.context_index;
      r0_slot       <= header_in.send_slot;
      r0_generation <= header_in.generation;
      r0_packet     <= header_in.packet;
      r0_last       <= header_in.last_packet;
      r0_path       <= header_in.path;
      r0_sequence   <= header_in.path_sequence;
    end
  end

  assign lookup_valid    = r0_valid & r0_enabled;
  assign lookup_path     = r0_path;
  assign lookup_sequence = r0_sequence;

  // ==========================================================================
  // R0 bank select
  // ==========================================================================

  logic [BANK_BITS-1:0] bank;
  logic [7:0]           row;
  logic                 in_range;

  // Rows of contexts out of range are never used
  if (POWER_OF_TWO) begin : g_shift
    assign row  = 8'(r0_context >> BANK_BITS);
    assign bank = BANK_BITS'(r0_context);
  end else begin : g_divide
    logic [PRODUCT_BITS-1:0] product;
    logic [BANK_BITS-1:0]    row_times_banks;

    assign product         = PRODUCT_BITS'(r0_context) * PRODUCT_BITS'(RECIPROCAL);
    assign row             = 8'(product >> DIVIDE_SHIFT);
    // Only the low bits of index - row * NUM_BANKS are needed
    assign row_times_banks = BANK_BITS'(row) * BANK_BITS'(NUM_BANKS);
    assign bank            = BANK_BITS'(r0_context) - row_times_banks;
  end

  assign in_range = 32'(r0_context) < CONTEXTS;

  // ==========================================================================
  // R1 register
  // ==========================================================================

  localparam int FIELD_BITS = $bits(entry_t) - 1;

  logic [NUM_BANKS-1:0]  r1_select;
  logic [FIELD_BITS-1:0] r1_fields;

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_select <= '0;
    end else begin
      for (int b = 0; b < NUM_BANKS; b++) begin
        r1_select[b] <= lookup_valid & (bank == BANK_BITS'(b));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      r1_fields <= {~in_range, r0_path, r0_generation, r0_slot, r0_last, r0_packet, row};
    end
  end

  // ==========================================================================
  // Bank FIFOs
  // ==========================================================================

  // Shift-register FIFOs keep the head in entry 0, so the bank read address
  // comes straight from a flop. An R1 header passes around an empty FIFO.
  // Eight entries leave five for waiting headers once the credit holds three
  // for headers in flight, which absorbs a full-rate burst of ten headers to
  // one bank, or a forced sweep inside a burst of eight.
  entry_t [NUM_BANKS-1:0][FIFO_DEPTH-1:0] fifo;
  logic   [NUM_BANKS-1:0][COUNT_BITS-1:0] fifo_count;
  logic   [NUM_BANKS-1:0][COUNT_BITS-1:0] count_next;
  entry_t                                 arriving;

  assign arriving = entry_t'({gap, r1_fields});

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank

    logic   empty;
    logic   push;
    logic   pop;
    entry_t head;

    assign empty = fifo_count[b] == '0;
    assign head  = empty ? arriving : fifo[b][0];
    assign pop   = header_take[b] & ~empty;
    assign push  = r1_select[b] & ~(header_take[b] & empty);

    assign count_next[b] = fifo_count[b] + COUNT_BITS'(push) - COUNT_BITS'(pop);

    always_ff @(posedge clk) begin
      if (reset) begin
        fifo_count[b] <= '0;
      end else begin
        fifo_count[b] <= count_next[b];
      end
    end

    for (genvar i = 0; i < FIFO_DEPTH; i++) begin : g_entry
      logic [COUNT_BITS-1:0] position;
      logic                  load;
      entry_t                next_entry;

      assign position = COUNT_BITS'(i);

      always_comb begin
        load       = 1'b0;
        next_entry = arriving;
        if (pop) begin
          if (push && fifo_count[b] == position + 1'b1) begin
            load = 1'b1;
          end else if (i < FIFO_DEPTH - 1) begin
            load       = 1'b1;
            next_entry = fifo[b][(i + 1) % FIFO_DEPTH];
          end
        end else if (push && fifo_count[b] == position) begin
          load = 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (load) begin
          fifo[b][i] <= next_entry;
        end
      end
    end

    assign header_valid[b]      = r1_select[b] | ~empty;
    assign header_row[b]        = head.row;
    assign header_packet[b]     = head.packet;
    assign header_last[b]       = head.last;
    assign header_slot[b]       = head.slot;
    assign header_generation[b] = head.generation;
    assign header_path[b]       = head.path;
    assign header_gap[b]        = head.gap;
    assign header_stray[b]      = head.stray;

  end

  // ==========================================================================
  // Credit
  // ==========================================================================

  // After this edge every FIFO must still hold the header in R0, the one in
  // transfer now and the one that rx_ready admits next, as all three can go
  // to the same bank. The count after the edge includes this cycle's take,
  // so a bank that drains as fast as it fills keeps its credit.
  localparam int SLACK_BITS = COUNT_BITS + 2;

  logic [NUM_BANKS-1:0]  room;
  logic [SLACK_BITS-1:0] in_flight;
  logic                  ready_next;

  assign in_flight = SLACK_BITS'(lookup_valid) + SLACK_BITS'(rx_ready) + SLACK_BITS'(1);

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_room
    assign room[b] = SLACK_BITS'(count_next[b]) + in_flight <= SLACK_BITS'(FIFO_DEPTH);
  end

  assign ready_next = init_done & (&room);

  always_ff @(posedge clk) begin
    if (reset) begin
      rx_ready <= 1'b0;
    end else begin
      rx_ready <= ready_next;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      event_rx_packet  <= 1'b0;
      event_rx_dropped <= 1'b0;
    end else begin
      event_rx_packet  <= r0_valid;
      event_rx_dropped <= r0_valid & (~r0_enabled | ~in_range);
    end
  end

endmodule
