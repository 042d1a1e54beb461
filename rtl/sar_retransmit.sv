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
  // Request layouts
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

  typedef struct packed {
    logic         probe;
    logic [8:0]   slot;
    logic [11:0]  offset;
    logic [31:0]  mask;
  } request_t;

  // A send-table entry with its holes, trimmed to the last packet. The page
  // is that of packet offset, so an expansion step adds only the hole index.
  typedef struct packed {
    logic         probe;
    logic [8:0]   slot;
    logic [11:0]  offset;
    logic [31:0]  pending;
    logic [40:0]  page;
    logic [11:0]  page_offset;
    logic [1:0]   generation;
    logic [10:0]  path_group;
    logic [15:0]  message;
    logic [23:0]  queue_pair;
    logic [11:0]  last;
    logic [11:0]  last_length;
  } read_entry_t;

  localparam int READ_DEPTH = 4;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  request_t        request_entry [2];
  request_t        request_in;
  request_t        request_head;
  logic [1:0]      request_count;
  logic            request_write_pointer;
  logic            request_read_pointer;
  logic            request_push;
  logic            unit_empty;

  logic            read_credit;
  logic            flight_valid [2];
  request_t        flight_request [2];

  send_entry_t     entry;
  logic [23:0]     length_minus_one;
  logic [11:0]     read_last;
  logic [11:0]     read_offset;
  logic [12:0]     span;
  logic [31:0]     keep;
  read_entry_t     read_in;

  read_entry_t     read_entry [READ_DEPTH];
  read_entry_t     head;
  logic [2:0]      read_count;
  logic [1:0]      read_write_pointer;
  logic [1:0]      read_read_pointer;
  logic            head_valid;

  logic [31:0]     pending_prefix;
  logic [31:0]     pending_first;
  logic [4:0]      pending_index;
  logic [31:0]     head_rest;
  logic            output_free;
  logic            issue;
  logic            head_pop;

  logic [11:0]     issue_packet;
  logic [40:0]     issue_page;
  packet_request_t issue_request;
  logic            output_probe;

  // ==========================================================================
  // Request buffer
  // ==========================================================================

  // NACKs go before probes. NACK ready comes from the count alone, so the in
  // queue can hand over one message per cycle. A probe is taken only when
  // the unit is empty, so it never waits behind NACKs after its slot's age
  // was decided.
  assign unit_empty   = (request_count == 2'd0) & ~flight_valid[0] & ~flight_valid[1] & ~head_valid;
  assign nack_ready   = request_count != 2'd2;
  assign probe_ready  = unit_empty & ~nack_valid;
  assign request_push = (nack_valid & nack_ready) | (probe_valid & probe_ready);

  always_comb begin
    if (nack_valid) begin
      request_in.probe  = 1'b0;
      request_in.slot   = nack_slot;
      request_in.offset = nack_offset;
      request_in.mask   = nack_mask;
    end else begin
      request_in.probe  = 1'b1;
      request_in.slot   = probe_slot;
      request_in.offset = '0;
      request_in.mask   = 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (request_push) begin
      request_entry[request_write_pointer] <= request_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_count         <= '0;
      request_write_pointer <= 1'b0;
      request_read_pointer  <= 1'b0;
    end else begin
      request_count         <= request_count + {1'b0, request_push} - {1'b0, table_read_grant};
      request_write_pointer <= request_write_pointer ^ request_push;
      request_read_pointer  <= request_read_pointer ^ table_read_grant;
    end
  end

  assign request_head = request_entry[request_read_pointer];

  // ==========================================================================
  // Send-table reads
  // ==========================================================================

  // One read a cycle. A read is issued only while the read queue has room for
  // it and for every read still in flight.
  assign read_credit = ({1'b0, read_count} + {3'd0, flight_valid[0]} + {3'd0, flight_valid[1]}) <
                       4'(READ_DEPTH);

  assign table_read_request = (request_count != 2'd0) & read_credit;
  assign table_read_slot    = request_head.slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid[0] <= 1'b0;
      flight_valid[1] <= 1'b0;
    end else begin
      flight_valid[0] <= table_read_grant;
      flight_valid[1] <= flight_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    flight_request[0] <= request_head;
    flight_request[1] <= flight_request[0];
  end

  // ==========================================================================
  // Read data
  // ==========================================================================

  assign entry            = send_entry_t'(table_read_data);
  assign length_minus_one = (entry.length == 24'd0) ? 24'd0 : entry.length - 24'd1;
  assign read_last        = length_minus_one[23:12];

  // A probe asks for the last packet. Bit i of a mask stands for packet
  // offset + i, and bits past the last packet are dropped.
  assign read_offset = flight_request[1].probe ? read_last : flight_request[1].offset;
  assign span        = {1'b0, read_last} - {1'b0, read_offset};

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      keep[i] = ~span[12] & (span[11:0] >= 12'(i));
    end
  end

  always_comb begin
    read_in             = '0;
    read_in.probe       = flight_request[1].probe;
    read_in.slot        = flight_request[1].slot;
    read_in.offset      = read_offset;
    read_in.pending     = flight_request[1].mask & keep;
    read_in.page        = {1'b0, entry.address[51:12]} + {29'd0, read_offset};
    read_in.page_offset = entry.address[11:0];
    read_in.generation  = table_read_generation;
    read_in.path_group  = entry.path_group;
    read_in.message     = entry.message;
    read_in.queue_pair  = entry.queue_pair;
    read_in.last        = read_last;
    read_in.last_length = length_minus_one[11:0];
  end

  // ==========================================================================
  // Read queue
  // ==========================================================================

  assign head       = read_entry[read_read_pointer];
  assign head_valid = read_count != 3'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_count         <= '0;
      read_write_pointer <= '0;
      read_read_pointer  <= '0;
    end else begin
      read_count         <= read_count + {2'd0, table_read_valid} - {2'd0, head_pop};
      read_write_pointer <= read_write_pointer + {1'b0, table_read_valid};
      read_read_pointer  <= read_read_pointer + {1'b0, head_pop};
    end
  end

  // The head entry keeps its holes not yet issued
  always_ff @(posedge clk) begin
    if (table_read_valid) begin
      read_entry[read_write_pointer] <= read_in;
    end
    if (issue & ~head_pop) begin
      read_entry[read_read_pointer].pending <= head_rest;
    end
  end

  // ==========================================================================
  // Hole expansion
  // ==========================================================================

  always_comb begin
    pending_prefix = head.pending;
    for (int step = 1; step < 32; step = step * 2) begin
      pending_prefix = pending_prefix | (pending_prefix << step);
    end
    pending_first = head.pending & ~(pending_prefix << 1);
    pending_index = '0;
    for (int i = 0; i < 32; i++) begin
      pending_index = pending_index | ({5{pending_first[i]}} & 5'(i));
    end
  end

  assign output_free = ~retransmit_valid | retransmit_ready;
  assign issue       = output_free & head_valid & (head.pending != '0);
  assign head_rest   = head.pending & ~(pending_first & {32{issue}});
  assign head_pop    = head_valid & (head_rest == '0);

  assign issue_packet = head.offset + {7'd0, pending_index};
  assign issue_page   = head.page + {36'd0, pending_index};

  always_comb begin
    issue_request                  = '0;
    issue_request.generation       = head.generation;
    issue_request.path_group       = head.path_group;
    issue_request.address          = {11'd0, issue_page, head.page_offset};
    issue_request.length_minus_one = (issue_packet == head.last) ? head.last_length : 12'hFFF;
    issue_request.last_packet      = head.last;
    issue_request.packet           = issue_packet;
    issue_request.send_slot        = head.slot;
    issue_request.message          = head.message;
    issue_request.queue_pair       = head.queue_pair;
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      retransmit_valid <= 1'b0;
    end else if (output_free) begin
      retransmit_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      retransmit_request <= issue_request;
      output_probe       <= head.probe;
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
