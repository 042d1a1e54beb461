// ============================================================================
// sar_ack_in_queue.sv
// ACK/NACK input queue and dispatch
// ============================================================================

module sar_ack_in_queue
  import sar_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         init_done,

  // ACK/NACK in
  input  logic         ai_valid,
  input  logic [63:0]  ai_data,
  output logic         ai_ready,

  // Slot state from the intake
  input  logic [511:0] slot_outstanding,
  input  logic [511:0] slot_generation_low,

  // Cumulative ACK to the segmenter
  output logic         base_valid,
  output logic [8:0]   base_slot,
  output logic [11:0]  base_offset,

  // Final ACK to the intake and segmenter
  output logic         release_valid,
  output logic [8:0]   release_slot,

  // Slot age reset
  output logic         age_clear_valid,
  output logic [8:0]   age_clear_slot,

  // NACK to the retransmit unit
  output logic         nack_valid,
  output logic [8:0]   nack_slot,
  output logic [11:0]  nack_offset,
  output logic [31:0]  nack_mask,
  input  logic         nack_ready,

  // Lossy path strip to the picker
  output logic         strip_valid,
  output logic [7:0]   strip_path,
  input  logic         strip_ready
);

  // ==========================================================================
  // Declarations
  // ==========================================================================

  localparam int DEPTH = 64;

  logic               input_valid;
  logic [63:0]        input_data;
  logic               transfer;

  logic [5:0]         write_pointer;
  logic [5:0]         read_pointer;
  logic [6:0]         fill;
  logic [6:0]         occupancy;
  logic [6:0]         occupancy_next;
  logic               read_issue;
  logic               read_in_flight;
  logic [63:0]        read_data;

  logic               head_valid;
  logic [63:0]        head_data;
  logic               second_valid;
  logic [63:0]        second_data;
  logic [1:0]         buffer_left;
  logic               kept_head_valid;
  logic [63:0]        kept_head_data;
  logic               kept_second_valid;
  logic [63:0]        kept_second_data;

  ack_message_t       message;
  logic               outstanding;
  logic               current_generation;
  logic               pop;
  logic               accepted;

  // ==========================================================================
  // Input register
  // ==========================================================================

  assign transfer = ai_valid & ai_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer) begin
      input_data <= ai_data;
    end
  end

  // ==========================================================================
  // Queue memory
  // ==========================================================================

  sar_sram_2p #(.DEPTH(DEPTH), .WIDTH(64)) u_queue (
    .clk           (clk),
    .read_enable   (read_issue),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (input_valid),
    .write_address (write_pointer),
    .write_data    (input_data),
    .write_mask    ('1)
  );

  // ==========================================================================
  // Pointers and ready
  // ==========================================================================

  // Occupancy counts every message taken in and not yet read out, so ai_ready
  // never lets the memory overflow.
  assign buffer_left    = {1'b0, head_valid & ~pop} + {1'b0, second_valid} + {1'b0, read_in_flight};
  assign read_issue     = (fill != 7'd0) & (buffer_left <= 2'd1);
  assign occupancy      = fill + {6'd0, input_valid};
  assign occupancy_next = occupancy + {6'd0, transfer} - {6'd0, read_issue};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer  <= '0;
      read_pointer   <= '0;
      fill           <= '0;
      read_in_flight <= 1'b0;
      ai_ready       <= 1'b0;
    end else begin
      write_pointer  <= write_pointer + {5'd0, input_valid};
      read_pointer   <= read_pointer + {5'd0, read_issue};
      fill           <= fill + {6'd0, input_valid} - {6'd0, read_issue};
      read_in_flight <= read_issue;
      ai_ready       <= init_done & (occupancy_next < 7'(DEPTH));
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  // Two entries behind the memory keep one dispatch per cycle with the read
  // data registered before use.
  always_comb begin
    if (pop) begin
      kept_head_valid   = second_valid;
      kept_head_data    = second_data;
      kept_second_valid = 1'b0;
    end else begin
      kept_head_valid   = head_valid;
      kept_head_data    = head_data;
      kept_second_valid = second_valid;
    end
    kept_second_data = second_data;
    if (read_in_flight) begin
      if (kept_head_valid) begin
        kept_second_valid = 1'b1;
        kept_second_data  = read_data;
      end else begin
        kept_head_valid = 1'b1;
        kept_head_data  = read_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid   <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      head_valid   <= kept_head_valid;
      second_valid <= kept_second_valid;
    end
  end

  always_ff @(posedge clk) begin
    head_data   <= kept_head_data;
    second_data <= kept_second_data;
  end

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  assign message = ack_message_t'(head_data);

  // A final ACK leaving this cycle frees its slot only on the next edge
  assign outstanding = slot_outstanding[message.send_slot] &
                       ~(release_valid & (release_slot == message.send_slot));

  // A message of an earlier use of the slot is dropped like one for a free slot
  assign current_generation = slot_generation_low[message.send_slot] == message.generation;

  assign pop      = head_valid & (~nack_valid | nack_ready) & (~strip_valid | strip_ready);
  assign accepted = pop & outstanding & current_generation;

  always_ff @(posedge clk) begin
    if (reset) begin
      base_valid      <= 1'b0;
      release_valid   <= 1'b0;
      age_clear_valid <= 1'b0;
    end else begin
      base_valid      <= accepted & (message.kind == ACK_CUMULATIVE);
      release_valid   <= accepted & (message.kind == ACK_FINAL);
      age_clear_valid <= accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted) begin
      base_slot      <= message.send_slot;
      base_offset    <= message.window_offset;
      release_slot   <= message.send_slot;
      age_clear_slot <= message.send_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      nack_valid <= 1'b0;
    end else if (accepted & message.kind[1] & (message.hole_mask != '0)) begin
      nack_valid <= 1'b1;
    end else if (nack_ready) begin
      nack_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted & message.kind[1]) begin
      nack_slot   <= message.send_slot;
      nack_offset <= message.window_offset;
      nack_mask   <= message.hole_mask;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      strip_valid <= 1'b0;
    end else if (accepted & (message.kind == ACK_NACK_LOSSY)) begin
      strip_valid <= 1'b1;
    end else if (strip_ready) begin
      strip_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (accepted & (message.kind == ACK_NACK_LOSSY)) begin
      strip_path <= message.path;
    end
  end

endmodule
