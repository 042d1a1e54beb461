// ============================================================================
// sar_retransmit.sv
// NACK and probe expansion into retransmit requests
// ============================================================================

module sar_retransmit
  import sar_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // NACKs from the ACK/NACK in queue
  input  logic         nack_valid,
  input  logic [8:0]   nack_slot,
  input  logic [11:0]  nack_offset,
  input  logic [31:0]  nack_mask,
  output logic         nack_ready,

  // Probes from the intake
  input  logic         probe_valid,
  input  logic [8:0]   probe_slot,
  output logic         probe_ready,

  // Send table
  output logic         table_read_request,
  output logic [8:0]   table_read_slot,
  input  logic         table_read_grant,
  input  logic         table_read_valid,
  input  logic [127:0] table_read_data,
  input  logic [1:0]   table_read_generation,

  // Retransmit requests
  output logic         retransmit_valid,
  output logic [161:0] retransmit_request,
  input  logic         retransmit_ready,

  // Events
  output logic         event_tx_probe
);

  // ==========================================================================
  // Request layout
  // ==========================================================================

  typedef struct packed {
    logic [1:0]   generation;
    logic [10:0]  path_group;
    logic [63:0]  address;
    logic [11:0]  length_minus_one;
    logic [11:0]  last_packet;
    logic [11:0]  packet;
    logic [8:0]   send_slot;
    logic [15:0]  message;
    logic [23:0]  queue_pair;
  } packet_request_t;

  typedef enum logic [2:0] {
    IDLE    = 3'd0,
    READ    = 3'd1,
    WAIT    = 3'd2,
    PREPARE = 3'd3,
    EXPAND  = 3'd4
  } state_t;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  state_t          state;
  logic            is_probe;
  logic [8:0]      slot;
  logic [11:0]     offset;
  logic [31:0]     mask;

  send_entry_t     entry;
  logic [23:0]     length_minus_one;
  logic [23:0]     entry_queue_pair;
  logic [15:0]     entry_message;
  logic [51:0]     entry_address;
  logic [10:0]     entry_group;
  logic [1:0]      entry_generation;
  logic [11:0]     entry_last;
  logic [11:0]     entry_last_length;

  logic [12:0]     span;
  logic [31:0]     keep;
  logic [31:0]     pending;
  logic [31:0]     pending_prefix;
  logic [31:0]     pending_first;
  logic [4:0]      pending_index;

  logic            stage_valid;
  logic [11:0]     stage_packet;
  logic            stage_probe;
  logic            output_free;
  logic            stage_load;
  logic            output_probe;
  logic [40:0]     packet_page;
  packet_request_t output_request;

  // ==========================================================================
  // Request intake
  // ==========================================================================

  // NACKs go before probes
  assign nack_ready  = state == IDLE;
  assign probe_ready = (state == IDLE) & ~nack_valid;

  assign table_read_request = state == READ;
  assign table_read_slot    = slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (nack_valid | probe_valid) begin
            state <= READ;
          end
        end
        READ: begin
          if (table_read_grant) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (table_read_valid) begin
            state <= PREPARE;
          end
        end
        PREPARE: begin
          state <= EXPAND;
        end
        EXPAND: begin
          if ((pending == '0) & (~stage_valid | output_free)) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == IDLE) begin
      if (nack_valid) begin
        is_probe <= 1'b0;
        slot     <= nack_slot;
        offset   <= nack_offset;
        mask     <= nack_mask;
      end else begin
        is_probe <= 1'b1;
        slot     <= probe_slot;
        offset   <= '0;
        mask     <= 32'd1;
      end
    end else if ((state == WAIT) & table_read_valid & is_probe) begin
      offset <= length_minus_one[23:12];
    end
  end

  // ==========================================================================
  // Send table entry
  // ==========================================================================

  assign entry            = send_entry_t'(table_read_data);
  assign length_minus_one = (entry.length == 24'd0) ? 24'd0 : entry.length - 24'd1;

  always_ff @(posedge clk) begin
    if ((state == WAIT) & table_read_valid) begin
      entry_queue_pair  <= entry.queue_pair;
      entry_message     <= entry.message;
      entry_address     <= entry.address;
      entry_group       <= entry.path_group;
      entry_generation  <= table_read_generation;
      entry_last        <= length_minus_one[23:12];
      entry_last_length <= length_minus_one[11:0];
    end
  end

  // ==========================================================================
  // Hole expansion
  // ==========================================================================

  // Bit i stands for packet offset + i. Bits past the last packet are dropped.
  assign span = {1'b0, entry_last} - {1'b0, offset};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keep[i] = ~span[12] & (span[11:0] >= 12'(i));
    end
  end

  always_comb begin
    pending_prefix = pending;
    for (int step = 1; step < 32; step = step * 2) begin
      pending_prefix = pending_prefix | (pending_prefix << step);
    end
    pending_first = pending & ~(pending_prefix << 1);
    pending_index = '0;
    for (int i = 0; i < 32; i++) begin
      pending_index = pending_index | ({5{pending_first[i]}} & 5'(i));
    end
  end

  assign output_free = ~retransmit_valid | retransmit_ready;
  assign stage_load  = output_free & (state == EXPAND) & (pending != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
    end else if (state == PREPARE) begin
      pending <= mask & keep;
    end else if (stage_load) begin
      pending <= pending & ~pending_first;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (output_free) begin
      stage_valid <= stage_load;
    end
  end

  always_ff @(posedge clk) begin
    if (stage_load) begin
      stage_packet <= offset + {7'd0, pending_index};
      stage_probe  <= is_probe;
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  assign packet_page = {1'b0, entry_address[51:12]} + {29'd0, stage_packet};

  always_comb begin
    output_request                  = '0;
    output_request.generation       = entry_generation;
    output_request.path_group       = entry_group;
    output_request.address          = {11'd0, packet_page, entry_address[11:0]};
    output_request.length_minus_one = (stage_packet == entry_last) ? entry_last_length : 12'hFFF;
    output_request.last_packet      = entry_last;
    output_request.packet           = stage_packet;
    output_request.send_slot        = slot;
    output_request.message          = entry_message;
    output_request.queue_pair       = entry_queue_pair;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      retransmit_valid <= 1'b0;
    end else if (output_free) begin
      retransmit_valid <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free & stage_valid) begin
      retransmit_request <= output_request;
      output_probe       <= stage_probe;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_tx_probe <= 1'b0;
    end else begin
      event_tx_probe <= retransmit_valid & retransmit_ready & output_probe;
    end
  end

endmodule
