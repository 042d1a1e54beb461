// ============================================================================
// sar_loss_inference.sv
// Per-path expected sequence and gap detection
// ============================================================================

module sar_loss_inference (
  input  logic        clk,
  input  logic        reset,

  // Lookup in R0, gap in R1
  input  logic        lookup_valid,
  input  logic [7:0]  lookup_path,
  input  logic [31:0] lookup_sequence,
  output logic        gap,

  // Status and events
  output logic        init_done,
  output logic        event_gap_detected
);

  // ==========================================================================
  // Table initialization
  // ==========================================================================

  logic       init_active;
  logic [6:0] init_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      init_active <= 1'b1;
      init_row    <= '0;
      init_done   <= 1'b0;
    end else if (init_active) begin
      init_row <= init_row + 1'b1;
      if (init_row == 7'd127) begin
        init_active <= 1'b0;
        init_done   <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // R1 registers
  // ==========================================================================

  logic        r1_valid;
  logic [7:0]  r1_path;
  logic [31:0] r1_sequence;
  logic [31:0] r1_next;
  logic        forward;
  logic [31:0] forward_expected;
  logic [31:0] expected;
  logic        advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      r1_valid <= 1'b0;
      forward  <= 1'b0;
    end else begin
      r1_valid <= lookup_valid;
      forward  <= lookup_valid & r1_valid & (lookup_path == r1_path);
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_valid) begin
      r1_path     <= lookup_path;
      r1_sequence <= lookup_sequence;
      r1_next     <= lookup_sequence + 32'd1;
    end
  end

  // Forward value for a header on the same path one cycle behind, whose read
  // meets this header's write on the same edge and returns the old entry
  always_ff @(posedge clk) begin
    if (r1_valid) begin
      forward_expected <= advance ? r1_next : expected;
    end
  end

  // ==========================================================================
  // Loss tables
  // ==========================================================================

  // Entry bits: 31:0 expected sequence, 32 lossy. A header behind the
  // expected sequence writes nothing, and the lossy bit is written only on
  // a gap.
  logic [1:0][63:0] read_data;
  logic [63:0]      write_data;
  logic [63:0]      write_mask;
  logic [6:0]       write_row;

  assign write_row  = init_active ? init_row : r1_path[7:1];
  assign write_data = init_active ? 64'd0 : {31'd0, 1'b1, r1_next};
  assign write_mask = init_active ? {64{1'b1}} : {31'd0, gap, {32{1'b1}}};

  for (genvar m = 0; m < 2; m++) begin : g_table
    sar_sram_2p #(
      .DEPTH (128),
      .WIDTH (64)
    ) u_table (
      .clk           (clk),
      .read_enable   (lookup_valid & (lookup_path[0] == m[0])),
      .read_address  (lookup_path[7:1]),
      .read_data     (read_data[m]),
      .write_enable  (init_active | (advance & (r1_path[0] == m[0]))),
      .write_address (write_row),
      .write_data    (write_data),
      .write_mask    (write_mask)
    );
  end

  // ==========================================================================
  // R1 compare
  // ==========================================================================

  // The table output feeds the compare without a register, because the
  // expected value must be written back in the same cycle. The path is
  // about 240 ps of macro read, a mux and a 32-bit compare.
  logic [63:0] stored;
  logic        behind;

  // Sign of the 32-bit wrapping difference sequence - expected
  assign behind = 1'((r1_sequence - expected) >> 31);

  assign stored     = r1_path[0] ? read_data[1] : read_data[0];
  assign expected   = forward ? forward_expected : stored[31:0];
  assign advance    = r1_valid & ~behind;
  assign gap        = advance & (r1_sequence != expected);

  /* verilator lint_off UNUSEDSIGNAL */
  // Lossy bit and spare bits are written but never read
  logic [31:0] stored_unused;
  assign stored_unused = stored[63:32];
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      event_gap_detected <= 1'b0;
    end else begin
      event_gap_detected <= gap;
    end
  end

endmodule
