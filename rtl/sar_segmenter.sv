// ============================================================================
// sar_segmenter.sv
// Active sends cut into packet requests
// ============================================================================

module sar_segmenter
  import sar_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Context load from the intake
  input  logic         load_valid,
  input  logic [2:0]   load_context,
  input  logic [8:0]   load_send_slot,
  input  logic [1:0]   load_generation,
  input  logic [23:0]  load_queue_pair,
  input  logic [15:0]  load_message,
  input  logic [51:0]  load_address,
  input  logic [11:0]  load_last_packet,
  input  logic [11:0]  load_last_length,
  input  logic [10:0]  load_path_group,
  output logic [7:0]   context_busy,

  // Cumulative and final ACKs
  input  logic         base_valid,
  input  logic [8:0]   base_slot,
  input  logic [11:0]  base_offset,
  input  logic         release_valid,
  input  logic [8:0]   release_slot,

  // Packet requests
  output logic         segment_valid,
  output logic [161:0] segment_request,
  input  logic         segment_ready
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

  localparam int CONTEXTS = ACTIVE_SENDS;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  // Fixed fields, written once per send
  logic [8:0]            context_slot        [CONTEXTS];
  logic [1:0]            context_generation  [CONTEXTS];
  logic [23:0]           context_queue_pair  [CONTEXTS];
  logic [15:0]           context_message     [CONTEXTS];
  logic [51:0]           context_address     [CONTEXTS];
  logic [11:0]           context_last        [CONTEXTS];
  logic [11:0]           context_last_length [CONTEXTS];
  logic [10:0]           context_group       [CONTEXTS];

  // Moving fields
  logic [CONTEXTS-1:0]   context_valid;
  logic [CONTEXTS-1:0]   can_issue;
  logic [11:0]           next_packet [CONTEXTS];
  logic [11:0]           acked_base  [CONTEXTS];

  logic [CONTEXTS-1:0]   load_select;
  logic [CONTEXTS-1:0]   base_match;
  logic [CONTEXTS-1:0]   release_match;
  logic [CONTEXTS-1:0]   is_last;
  logic [CONTEXTS-1:0]   open_now;
  logic [CONTEXTS-1:0]   open_after;
  logic [CONTEXTS-1:0]   valid_next;
  logic [11:0]           base_next [CONTEXTS];
  logic [CONTEXTS-1:0]   context_clock;
  logic [CONTEXTS-1:0]   moving_clock;
  logic [CONTEXTS-1:0]   moving_enable;

  logic                  output_free;
  logic [CONTEXTS-1:0]   request;
  logic [CONTEXTS-1:0]   rotate_mask;
  logic [CONTEXTS-1:0]   request_upper;
  logic [CONTEXTS-1:0]   prefix_all;
  logic [CONTEXTS-1:0]   prefix_upper;
  logic [CONTEXTS-1:0]   grant;
  logic                  issue;

  packet_request_t       selected;
  logic [11:0]           selected_next;
  logic [51:0]           selected_address;
  logic [11:0]           selected_last;
  logic [11:0]           selected_last_length;
  logic [40:0]           packet_page;
  packet_request_t       output_request;
  logic                  output_clock;

  // ==========================================================================
  // Context fixed fields
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      load_select[k] = load_valid & (load_context == 3'(k));
    end
  end

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    sar_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_select[k]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (context_clock[k])
    );

    logic [8:0]  slot_register;
    logic [1:0]  generation_register;
    logic [23:0] queue_pair_register;
    logic [15:0] message_register;
    logic [51:0] address_register;
    logic [11:0] last_register;
    logic [11:0] last_length_register;
    logic [10:0] group_register;

    always_ff @(posedge context_clock[k]) begin
      slot_register        <= load_send_slot;
      generation_register  <= load_generation;
      queue_pair_register  <= load_queue_pair;
      message_register     <= load_message;
      address_register     <= load_address;
      last_register        <= load_last_packet;
      last_length_register <= load_last_length;
      group_register       <= load_path_group;
    end

    assign context_slot[k]        = slot_register;
    assign context_generation[k]  = generation_register;
    assign context_queue_pair[k]  = queue_pair_register;
    assign context_message[k]     = message_register;
    assign context_address[k]     = address_register;
    assign context_last[k]        = last_register;
    assign context_last_length[k] = last_length_register;
    assign context_group[k]       = group_register;
  end

  // ==========================================================================
  // ACK matching
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      base_match[k]    = base_valid & context_valid[k] & (context_slot[k] == base_slot);
      release_match[k] = release_valid & context_valid[k] & (context_slot[k] == release_slot);
      is_last[k]       = next_packet[k] == context_last[k];
      if (base_match[k] & (base_offset > acked_base[k])) begin
        base_next[k] = base_offset;
      end else begin
        base_next[k] = acked_base[k];
      end
    end
  end

  // ==========================================================================
  // Window check
  // ==========================================================================

  // Both outcomes of this cycle's grant are compared ahead, so the grant only
  // selects between them.
  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      open_now[k]   = {1'b0, next_packet[k]} < ({1'b0, base_next[k]} + 13'(WINDOW_PACKETS));
      open_after[k] = {1'b0, next_packet[k]} < ({1'b0, base_next[k]} + 13'(WINDOW_PACKETS - 1));
    end
  end

  // ==========================================================================
  // Round-robin grant
  // ==========================================================================

  assign output_free   = ~segment_valid | segment_ready;
  assign request       = can_issue & {CONTEXTS{output_free}};
  assign request_upper = request & rotate_mask;

  always_comb begin
    prefix_all   = request;
    prefix_upper = request_upper;
    for (int step = 1; step < CONTEXTS; step = step * 2) begin
      prefix_all   = prefix_all   | (prefix_all   << step);
      prefix_upper = prefix_upper | (prefix_upper << step);
    end
    if (prefix_upper[CONTEXTS-1]) begin
      grant = request_upper & ~(prefix_upper << 1);
    end else begin
      grant = request & ~(prefix_all << 1);
    end
  end

  assign issue = |grant;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_mask <= '1;
    end else if (issue) begin
      rotate_mask <= ~(grant | (grant - 1'b1));
    end
  end

  // ==========================================================================
  // Moving fields
  // ==========================================================================

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      valid_next[k]    = context_valid[k] & ~release_match[k] & ~(grant[k] & is_last[k]);
      moving_enable[k] = load_select[k] | grant[k] | base_match[k];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      context_valid <= '0;
      can_issue     <= '0;
    end else begin
      for (int k = 0; k < CONTEXTS; k++) begin
        if (load_select[k]) begin
          context_valid[k] <= 1'b1;
          can_issue[k]     <= 1'b1;
        end else begin
          context_valid[k] <= valid_next[k];
          can_issue[k]     <= valid_next[k] & (grant[k] ? open_after[k] : open_now[k]);
        end
      end
    end
  end

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_moving
    sar_clock_gate u_gate (
      .clk         (clk),
      .enable      (moving_enable[k]),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (moving_clock[k])
    );

    logic [11:0] next_register;
    logic [11:0] base_register;

    always_ff @(posedge moving_clock[k]) begin
      if (load_select[k]) begin
        next_register <= '0;
        base_register <= '0;
      end else begin
        next_register <= next_register + {11'd0, grant[k]};
        base_register <= base_next[k];
      end
    end

    assign next_packet[k] = next_register;
    assign acked_base[k]  = base_register;
  end

  assign context_busy = context_valid;

  // ==========================================================================
  // Packet fields
  // ==========================================================================

  always_comb begin
    selected             = '0;
    selected_next        = '0;
    selected_address     = '0;
    selected_last        = '0;
    selected_last_length = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (grant[k]) begin
        selected.path_group  = selected.path_group  | context_group[k];
        selected.send_slot   = selected.send_slot   | context_slot[k];
        selected.generation  = selected.generation  | context_generation[k];
        selected.message     = selected.message     | context_message[k];
        selected.queue_pair  = selected.queue_pair  | context_queue_pair[k];
        selected_next        = selected_next        | next_packet[k];
        selected_address     = selected_address     | context_address[k];
        selected_last        = selected_last        | context_last[k];
        selected_last_length = selected_last_length | context_last_length[k];
      end
    end
  end

  // Packet i starts at base + i * 4096. The carry out of bit 51 is kept.
  assign packet_page = {1'b0, selected_address[51:12]} + {29'd0, selected_next};

  always_comb begin
    output_request                  = selected;
    output_request.packet           = selected_next;
    output_request.last_packet      = selected_last;
    output_request.length_minus_one = (selected_next == selected_last) ? selected_last_length : 12'hFFF;
    output_request.address          = {11'd0, packet_page, selected_address[11:0]};
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  sar_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (issue),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      segment_valid <= 1'b0;
    end else if (output_free) begin
      segment_valid <= issue;
    end
  end

  always_ff @(posedge output_clock) begin
    segment_request <= output_request;
  end

endmodule
