// ============================================================================
// sar_tx_output.sv
// Request merge, descriptor assembly and packet output
// ============================================================================

module sar_tx_output
  import sar_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // Retransmit requests
  input  logic         retransmit_valid,
  input  logic [161:0] retransmit_request,
  output logic         retransmit_ready,

  // New packet requests
  input  logic         segment_valid,
  input  logic [161:0] segment_request,
  output logic         segment_ready,

  // Path picker
  output logic         request_valid,
  output logic [31:0]  request_group_select,
  output logic         request_credit,
  input  logic         pick_fire,
  input  logic [7:0]   result_path,
  input  logic [31:0]  result_sequence,

  // Packet descriptors out
  output logic         pd_valid,
  output logic [191:0] pd_data,
  input  logic         pd_ready,

  // Events
  output logic         event_tx_packet,
  output logic         event_tx_retransmit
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

  typedef struct packed {
    logic [1:0]   generation;
    logic         retransmit;
    logic [63:0]  address;
    logic [11:0]  length_minus_one;
    logic [11:0]  last_packet;
    logic [11:0]  packet;
    logic [8:0]   send_slot;
    logic [15:0]  message;
    logic [23:0]  queue_pair;
  } packet_fields_t;

  localparam int SKID_DEPTH   = 3;
  localparam int CREDIT_LIMIT = 4;

  // Retransmit flag, just under the generation
  localparam int RETRANSMIT_BIT = PD_WIDTH - 3;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  packet_request_t    incoming_request;
  packet_fields_t     incoming_fields;
  logic [31:0]        incoming_select;
  logic               push;
  logic               queue_ready;
  logic [1:0]         queue_count;
  logic [1:0]         queue_count_next;

  logic               head_valid;
  packet_fields_t     head_fields;
  logic [31:0]        head_select;
  logic               spare_valid;
  packet_fields_t     spare_fields;
  logic [31:0]        spare_select;

  logic               t2_valid;
  packet_fields_t     t2_fields;
  logic               t3_valid;
  packet_fields_t     t3_fields;
  packet_descriptor_t t3_descriptor;

  logic               output_free;
  logic               departure;
  logic               output_load;
  logic               skid_push;
  logic               skid_pop;
  logic [1:0]         skid_count;
  logic [1:0]         skid_write;
  logic [1:0]         skid_read;
  packet_descriptor_t skid_entry [SKID_DEPTH];
  packet_descriptor_t skid_head;
  packet_descriptor_t output_next;

  logic [2:0]         occupancy;
  logic [2:0]         occupancy_next;

  logic               clock_t2;
  logic               clock_t3;
  logic               clock_output;
  logic [SKID_DEPTH-1:0] clock_skid;

  // ==========================================================================
  // T0 merge
  // ==========================================================================

  // Retransmits and probes go first. Both producers hold their requests in
  // registers, so the cycle here is mostly wire.
  assign retransmit_ready = queue_ready;
  assign segment_ready    = queue_ready & ~retransmit_valid;

  assign push             = queue_ready & (retransmit_valid | segment_valid);
  assign incoming_request = retransmit_valid ? retransmit_request : segment_request;

  assign incoming_fields.generation       = incoming_request.generation;
  assign incoming_fields.retransmit       = retransmit_valid;
  assign incoming_fields.address          = incoming_request.address;
  assign incoming_fields.length_minus_one = incoming_request.length_minus_one;
  assign incoming_fields.last_packet      = incoming_request.last_packet;
  assign incoming_fields.packet           = incoming_request.packet;
  assign incoming_fields.send_slot        = incoming_request.send_slot;
  assign incoming_fields.message          = incoming_request.message;
  assign incoming_fields.queue_pair       = incoming_request.queue_pair;

  // Group select: one flag per high nibble, one per low nibble of the path
  always_comb begin
    logic [7:0] keep;
    keep = 8'hFF << incoming_request.path_group[10:8];
    for (int nibble = 0; nibble < 16; nibble++) begin
      incoming_select[16 + nibble] = ((4'(nibble) ^ incoming_request.path_group[7:4]) & keep[7:4]) == 4'd0;
      incoming_select[nibble]      = ((4'(nibble) ^ incoming_request.path_group[3:0]) & keep[3:0]) == 4'd0;
    end
  end

  // ==========================================================================
  // T1 request queue
  // ==========================================================================

  // The head stays in one register so that the picker sees flops directly
  assign queue_count      = {1'b0, head_valid} + {1'b0, spare_valid};
  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pick_fire};

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_ready <= 1'b0;
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      queue_ready <= queue_count_next < 2'd2;
      if (pick_fire) begin
        head_valid  <= spare_valid | push;
        spare_valid <= spare_valid & push;
      end else if (push) begin
        head_valid  <= 1'b1;
        spare_valid <= head_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pick_fire) begin
      if (spare_valid) begin
        head_fields  <= spare_fields;
        head_select  <= spare_select;
        spare_fields <= incoming_fields;
        spare_select <= incoming_select;
      end else begin
        head_fields <= incoming_fields;
        head_select <= incoming_select;
      end
    end else if (push) begin
      if (head_valid) begin
        spare_fields <= incoming_fields;
        spare_select <= incoming_select;
      end else begin
        head_fields <= incoming_fields;
        head_select <= incoming_select;
      end
    end
  end

  assign request_valid        = head_valid;
  assign request_group_select = head_select;
  assign request_credit       = occupancy < 3'(CREDIT_LIMIT);

  // ==========================================================================
  // T2 and T3 fields
  // ==========================================================================

  sar_clock_gate u_gate_t2 (
    .clk         (clk),
    .enable      (pick_fire),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (clock_t2)
  );

  sar_clock_gate u_gate_t3 (
    .clk         (clk),
    .enable      (t2_valid),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (clock_t3)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      t2_valid <= 1'b0;
      t3_valid <= 1'b0;
    end else begin
      t2_valid <= pick_fire;
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge clock_t2) begin
    t2_fields <= head_fields;
  end

  always_ff @(posedge clock_t3) begin
    t3_fields <= t2_fields;
  end

  // ==========================================================================
  // T3 descriptor
  // ==========================================================================

  always_comb begin
    t3_descriptor                  = '0;
    t3_descriptor.generation       = t3_fields.generation;
    t3_descriptor.retransmit       = t3_fields.retransmit;
    t3_descriptor.path_sequence    = result_sequence;
    t3_descriptor.path             = result_path;
    t3_descriptor.address          = t3_fields.address;
    t3_descriptor.length_minus_one = t3_fields.length_minus_one;
    t3_descriptor.last_packet      = t3_fields.last_packet;
    t3_descriptor.packet           = t3_fields.packet;
    t3_descriptor.send_slot        = t3_fields.send_slot;
    t3_descriptor.message          = t3_fields.message;
    t3_descriptor.queue_pair       = t3_fields.queue_pair;
  end

  // ==========================================================================
  // T4 output register and skid entries
  // ==========================================================================

  assign departure   = pd_valid & pd_ready;
  assign output_free = ~pd_valid | pd_ready;
  assign skid_pop    = output_free & (skid_count != 2'd0);
  assign output_load = output_free & ((skid_count != 2'd0) | t3_valid);
  assign skid_push   = t3_valid & ~(output_free & (skid_count == 2'd0));
  assign output_next = (skid_count != 2'd0) ? skid_head : t3_descriptor;

  // Picked by compare so that no pointer value reads past the end. A pointer
  // past the last entry reads the last entry.
  always_comb begin
    skid_head = skid_entry[SKID_DEPTH - 1];
    for (int i = 0; i < SKID_DEPTH - 1; i++) begin
      if (skid_read == 2'(i)) begin
        skid_head = skid_entry[i];
      end
    end
  end

  sar_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (output_load),
    .reset       (reset),
    .test_enable (scan_en),
    .gated_clk   (clock_output)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pd_valid <= 1'b0;
    end else if (output_free) begin
      pd_valid <= (skid_count != 2'd0) | t3_valid;
    end
  end

  always_ff @(posedge clock_output) begin
    pd_data <= output_next;
  end

  for (genvar entry = 0; entry < SKID_DEPTH; entry++) begin : g_skid
    sar_clock_gate u_gate_skid (
      .clk         (clk),
      .enable      (skid_push & (skid_write == 2'(entry))),
      .reset       (reset),
      .test_enable (scan_en),
      .gated_clk   (clock_skid[entry])
    );

    packet_descriptor_t entry_register;

    always_ff @(posedge clock_skid[entry]) begin
      entry_register <= t3_descriptor;
    end

    assign skid_entry[entry] = entry_register;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= '0;
      skid_write <= '0;
      skid_read  <= '0;
    end else begin
      skid_count <= skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
      if (skid_push) begin
        skid_write <= (skid_write == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_write + 2'd1;
      end
      if (skid_pop) begin
        skid_read <= (skid_read == 2'(SKID_DEPTH - 1)) ? 2'd0 : skid_read + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Credit
  // ==========================================================================

  // Every pick owns a place from T2 to the output register, so the pipeline
  // behind the picker never stalls and the picker waits here instead.
  assign occupancy_next = occupancy + {2'd0, pick_fire} - {2'd0, departure};

  always_ff @(posedge clk) begin
    if (reset) begin
      occupancy <= '0;
    end else begin
      occupancy <= occupancy_next;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      event_tx_packet     <= 1'b0;
      event_tx_retransmit <= 1'b0;
    end else begin
      event_tx_packet     <= departure;
      event_tx_retransmit <= departure & pd_data[RETRANSMIT_BIT];
    end
  end

endmodule
