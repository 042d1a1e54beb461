// ============================================================================
// sar_ack_out_queue.sv
// ACK/NACK out FIFO and ao_ output register
// ============================================================================

module sar_ack_out_queue
  import sar_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Entries from the generator
  input  logic                 entry_valid,
  input  logic [ACK_WIDTH-1:0] entry_data,
  output logic                 entry_ready,

  // ACK/NACK out
  output logic                 ao_valid,
  output logic [ACK_WIDTH-1:0] ao_data,
  input  logic                 ao_ready,

  // Events
  output logic                 event_ack_sent,
  output logic                 event_nack_sent
);

  localparam int DEPTH = 64;

  // ==========================================================================
  // Queue state
  // ==========================================================================

  logic [6:0]                 stored;
  logic [5:0]                 write_pointer;
  logic [5:0]                 read_pointer;
  logic                       in_flight;
  logic [1:0]                 buffer_count;
  logic [1:0][ACK_WIDTH-1:0]  buffer;
  logic [ACK_WIDTH-1:0]       read_data;
  logic                       accept;
  logic                       direct;
  logic                       store;
  logic                       read_now;

  assign accept = entry_valid & entry_ready;

  // An entry skips the macro when nothing older waits in it. The choice
  // uses flops only, so ao_ready never reaches the macro pins.
  assign direct   = (stored == '0) & ~in_flight & (buffer_count != 2'd2);
  assign store    = accept & ~direct;

  // A read starts only if its data can land in the buffer on the next
  // edge without any ao_ transfer
  assign read_now = (stored != '0) & ((buffer_count + 2'(in_flight)) <= 2'd1);

  always_ff @(posedge clk) begin
    if (reset) begin
      stored        <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
      in_flight     <= 1'b0;
      entry_ready   <= 1'b0;
    end else begin
      stored        <= stored + 7'(store) - 7'(read_now);
      write_pointer <= write_pointer + 6'(store);
      read_pointer  <= read_pointer + 6'(read_now);
      in_flight     <= read_now;
      entry_ready   <= (stored + 7'(store) - 7'(read_now)) < 7'(DEPTH);
    end
  end

  sar_sram_2p #(
    .DEPTH (DEPTH),
    .WIDTH (ACK_WIDTH)
  ) u_queue (
    .clk           (clk),
    .read_enable   (read_now),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .write_enable  (store),
    .write_address (write_pointer),
    .write_data    (entry_data),
    .write_mask    ({ACK_WIDTH{1'b1}})
  );

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic                 output_free;
  logic                 arriving_valid;
  logic [ACK_WIDTH-1:0] arriving;
  logic                 pop;
  logic                 push;

  assign output_free    = ~ao_valid | ao_ready;
  assign arriving_valid = in_flight | (accept & direct);
  assign arriving       = in_flight ? read_data : entry_data;
  assign pop            = output_free & (buffer_count != '0);
  assign push           = arriving_valid & ~(output_free & (buffer_count == '0));

  always_ff @(posedge clk) begin
    if (reset) begin
      buffer_count <= '0;
    end else begin
      buffer_count <= buffer_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      buffer[0] <= (push && buffer_count == 2'd1) ? arriving : buffer[1];
    end else if (push && buffer_count == 2'd0) begin
      buffer[0] <= arriving;
    end
    if (push && (buffer_count - 2'(pop)) == 2'd1) begin
      buffer[1] <= arriving;
    end
  end

  // ==========================================================================
  // R6 ao_ register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      ao_valid <= 1'b0;
    end else if (output_free) begin
      ao_valid <= (buffer_count != '0) | arriving_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free) begin
      ao_data <= (buffer_count != '0) ? buffer[0] : arriving;
    end
  end

  // ==========================================================================
  // Events
  // ==========================================================================

  // Bit 1 of the kind field marks a NACK
  always_ff @(posedge clk) begin
    if (reset) begin
      event_ack_sent  <= 1'b0;
      event_nack_sent <= 1'b0;
    end else begin
      event_ack_sent  <= ao_valid & ao_ready & ~ao_data[1];
      event_nack_sent <= ao_valid & ao_ready & ao_data[1];
    end
  end

endmodule
