// ============================================================================
// sar_path_picker.sv
// Path pick, path table and token refill
// ============================================================================

module sar_path_picker
  import sar_pkg::*;
(
  input  logic         clk,
  input  logic         reset,

  // Configuration
  input  logic [7:0]   token_max,
  input  logic [15:0]  refill_interval,
  input  logic [255:0] path_enable,

  // Pick request at T1
  input  logic         request_valid,
  input  logic [31:0]  request_group_select,
  input  logic         request_credit,
  output logic         pick_fire,

  // Pick result at T3
  output logic [7:0]   result_path,
  output logic [31:0]  result_sequence,

  // Strip from the ACK/NACK in queue
  input  logic         strip_valid,
  input  logic [7:0]   strip_path,
  output logic         strip_ready,

  // Status and events
  output logic         init_done,
  output logic         event_path_stripped
);

  // ==========================================================================
  // Path table row
  // ==========================================================================

  localparam int SEQUENCE_LSB = 0;
  localparam int TOKENS_LSB   = 32;

  localparam logic [63:0] TOKENS_MASK = 64'h0000_00FF_0000_0000;
  localparam logic [63:0] ROW_MASK    = 64'hFFFF_FFFF_FFFF_FFFF;

  // ==========================================================================
  // Declarations
  // ==========================================================================

  logic [255:0] eligible;
  logic [255:0] pointer_mask;
  logic [255:0] group_mask;
  logic [255:0] candidate;
  logic [255:0] candidate_upper;
  logic [255:0] prefix_all;
  logic [255:0] prefix_upper;
  logic [255:0] winner;
  logic [255:0] next_pointer_mask;
  logic [7:0]   winner_path;
  logic         any_all;
  logic         any_upper;
  logic         take;

  logic         t2_valid;
  logic [7:0]   t2_path;
  logic         t2_strip;
  logic         t2_refill;
  logic         t2_read_bank;

  logic         t3_valid;
  logic [7:0]   t3_path;
  logic         t3_strip;
  logic         t3_refill;
  logic         t3_enabled;
  logic [39:0]  bank_data [2];
  logic [39:0]  t3_row;
  logic [31:0]  t3_sequence;
  logic [7:0]   t3_tokens;
  logic         t3_strip_now;
  logic         t3_refill_now;
  logic [7:0]   t3_new_tokens;
  logic         t3_rearm;
  logic [255:0] rearm_set;

  logic         initializing;
  logic [6:0]   init_row;

  logic         strip_pending;
  logic [7:0]   strip_path_held;
  logic [7:0]   refill_path;
  logic [15:0]  refill_count;
  logic         refill_due;
  logic         refill_step;
  logic [1:0]   refill_waiting;
  logic [6:0]   refill_row [2];
  logic [1:0]   refill_done;
  logic [1:0]   refill_free;

  logic [1:0]   side_valid;
  logic [1:0]   side_is_strip;
  logic [7:0]   side_path [2];
  logic [1:0]   side_in_t2;
  logic [1:0]   side_in_t3;
  logic [1:0]   side_port_busy;
  logic [1:0]   side_go;
  logic [1:0]   side_write;
  logic [1:0]   side_hits_winner;
  logic [1:0]   side_path_enabled;
  logic         strip_go;
  logic [255:0] empty_clear;
  logic [255:0] refill_set;

  logic [1:0]   read_enable;
  logic [1:0]   write_enable;
  logic [6:0]   write_address [2];
  logic [63:0]  write_data [2];
  logic [63:0]  write_mask [2];
  logic [63:0]  read_data [2];

  // ==========================================================================
  // T1 candidates
  // ==========================================================================

  // The group select holds one flag per high nibble and one per low nibble,
  // decoded at T0, so the mask costs a single AND here.
  always_comb begin
    for (int p = 0; p < 256; p++) begin
      group_mask[p] = request_group_select[16 + p / 16] & request_group_select[p % 16];
    end
  end

  assign candidate       = eligible & path_enable & group_mask;
  assign candidate_upper = candidate & pointer_mask;

  // ==========================================================================
  // T1 rotating first-one
  // ==========================================================================

  // Kogge-Stone prefix OR, eight levels. Written on whole words because the
  // bit-level form takes the simulator's compiler minutes at this width.
  always_comb begin
    prefix_all   = candidate;
    prefix_upper = candidate_upper;
    for (int step = 1; step < 256; step = step * 2) begin
      prefix_all   = prefix_all   | (prefix_all   << step);
      prefix_upper = prefix_upper | (prefix_upper << step);
    end
  end

  assign any_all   = prefix_all[255];
  assign any_upper = prefix_upper[255];

  // The pointer is kept as a mask of the bits above the last winner. An empty
  // mask after a pick of path 255 reads the same as pointer 0.
  always_comb begin
    if (any_upper) begin
      winner            = candidate_upper & ~{prefix_upper[254:0], 1'b0};
      next_pointer_mask = {prefix_upper[254:0], 1'b0};
    end else begin
      winner            = candidate & ~{prefix_all[254:0], 1'b0};
      next_pointer_mask = {prefix_all[254:0], 1'b0};
    end
  end

  always_comb begin
    winner_path = '0;
    for (int p = 0; p < 256; p++) begin
      winner_path = winner_path | ({8{winner[p]}} & 8'(p));
    end
  end

  assign take      = request_valid & request_credit & ~initializing;
  assign pick_fire = take & any_all;

  // ==========================================================================
  // Side operations (strip, refill), one lane per macro
  // ==========================================================================

  // Each lane owns the write port of its macro when T3 leaves it free, so a
  // refill blocked by T3 on one macro does not hold up the walk on the other.
  for (genvar bank = 0; bank < 2; bank++) begin : g_side
    assign side_is_strip[bank] = strip_pending & (strip_path_held[0] == bank[0]);
    assign side_valid[bank]    = ~initializing & (side_is_strip[bank] | refill_waiting[bank]);
    assign side_path[bank]     = side_is_strip[bank] ? strip_path_held : {refill_row[bank], bank[0]};

    assign side_in_t2[bank]     = t2_valid & (t2_path == side_path[bank]);
    assign side_in_t3[bank]     = t3_valid & (t3_path == side_path[bank]);
    assign side_port_busy[bank] = t3_valid & (t3_path[0] == bank[0]) & ~side_in_t2[bank] & ~side_in_t3[bank];
    assign side_go[bank]        = side_valid[bank] & ~side_port_busy[bank];

    // A path in T2 or T3 takes the operation into its own T3 write. Any
    // other path gets a masked write of its tokens.
    assign side_write[bank]       = side_go[bank] & ~side_in_t2[bank] & ~side_in_t3[bank];
    assign side_hits_winner[bank] = side_write[bank] & pick_fire & (winner_path == side_path[bank]);

    assign side_path_enabled[bank] = path_enable[side_path[bank]];
    assign refill_done[bank]       = side_go[bank] & ~side_is_strip[bank];
  end

  assign strip_go = |(side_go & side_is_strip);

  // A strip, and a refill with a token_max of 0, leave the path without
  // tokens, so either clears a flag that is already set.
  always_comb begin
    empty_clear = '0;
    refill_set  = '0;
    for (int bank = 0; bank < 2; bank++) begin
      empty_clear[side_path[bank]] = empty_clear[side_path[bank]]
                                   | (side_go[bank] & (side_is_strip[bank] | (token_max == 8'd0)));
      refill_set[side_path[bank]]  = refill_set[side_path[bank]]
                                   | (side_write[bank] & ~side_is_strip[bank] & side_path_enabled[bank]
                                      & (token_max != 8'd0));
    end
  end

  // ==========================================================================
  // Eligibility and pointer
  // ==========================================================================

  // A refill never sets the flag of a path in flight, so the winner's clear
  // comes after the refill term.
  always_ff @(posedge clk) begin
    if (reset) begin
      eligible     <= '0;
      pointer_mask <= '1;
    end else begin
      eligible <= (((eligible & ~empty_clear) | refill_set) & ~(winner & {256{take}})) | rearm_set;
      if (pick_fire) begin
        pointer_mask <= next_pointer_mask;
      end
    end
  end

  // ==========================================================================
  // T2 stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      t2_valid <= 1'b0;
    end else begin
      t2_valid <= pick_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_fire) begin
      t2_path <= winner_path;
    end
    t2_strip     <= |(side_hits_winner & side_is_strip);
    t2_refill    <= |(side_hits_winner & ~side_is_strip);
    t2_read_bank <= winner_path[0];
  end

  // ==========================================================================
  // T2 read data, registered at the macros
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (t2_valid & ~t2_read_bank) begin
      bank_data[0] <= read_data[0][39:0];
    end
    if (t2_valid & t2_read_bank) begin
      bank_data[1] <= read_data[1][39:0];
    end
  end

  // ==========================================================================
  // T3 stage
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      t3_valid <= 1'b0;
    end else begin
      t3_valid <= t2_valid;
    end
  end

  always_ff @(posedge clk) begin
    t3_path    <= t2_path;
    t3_strip   <= t2_strip  | (|(side_go & side_in_t2 & side_is_strip));
    t3_refill  <= t2_refill | (|(side_go & side_in_t2 & ~side_is_strip));
    t3_enabled <= path_enable[t2_path];
  end

  assign t3_row      = t3_path[0] ? bank_data[1] : bank_data[0];
  assign t3_sequence = t3_row[SEQUENCE_LSB +: 32];
  assign t3_tokens   = t3_row[TOKENS_LSB +: 8];

  // Strip wins over refill, and a refill counts after this pick's token
  assign t3_strip_now  = t3_strip  | (|(side_go & side_in_t3 & side_is_strip));
  assign t3_refill_now = t3_refill | (|(side_go & side_in_t3 & ~side_is_strip));

  always_comb begin
    if (t3_strip_now) begin
      t3_new_tokens = 8'd0;
    end else if (t3_refill_now) begin
      t3_new_tokens = token_max;
    end else if (t3_tokens == 8'd0) begin
      t3_new_tokens = 8'd0;
    end else begin
      t3_new_tokens = t3_tokens - 8'd1;
    end
  end

  assign t3_rearm = t3_valid & t3_enabled & (t3_new_tokens != 8'd0);

  always_comb begin
    rearm_set = '0;
    rearm_set[t3_path] = t3_rearm;
  end

  assign result_path     = t3_path;
  assign result_sequence = t3_sequence;

  // ==========================================================================
  // Path table ports
  // ==========================================================================

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      read_enable[bank] = pick_fire & (winner_path[0] == bank[0]);

      if (initializing) begin
        write_enable[bank]  = 1'b1;
        write_address[bank] = init_row;
        write_data[bank]    = '0;
        write_mask[bank]    = ROW_MASK;
      end else if (t3_valid & (t3_path[0] == bank[0])) begin
        write_enable[bank]  = 1'b1;
        write_address[bank] = t3_path[7:1];
        write_data[bank]    = {24'd0, t3_new_tokens, t3_sequence + 32'd1};
        write_mask[bank]    = ROW_MASK;
      end else begin
        write_enable[bank]  = side_write[bank];
        write_address[bank] = side_path[bank][7:1];
        write_data[bank]    = {24'd0, side_is_strip[bank] ? 8'd0 : token_max, 32'd0};
        write_mask[bank]    = TOKENS_MASK;
      end
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_table
    sar_sram_2p #(.DEPTH(128), .WIDTH(64)) u_table (
      .clk           (clk),
      .read_enable   (read_enable[bank]),
      .read_address  (winner_path[7:1]),
      .read_data     (read_data[bank]),
      .write_enable  (write_enable[bank]),
      .write_address (write_address[bank]),
      .write_data    (write_data[bank]),
      .write_mask    (write_mask[bank])
    );
  end

  // ==========================================================================
  // Table init after reset
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      initializing <= 1'b1;
      init_row     <= '0;
    end else if (initializing) begin
      init_row <= init_row + 7'd1;
      if (init_row == 7'd127) begin
        initializing <= 1'b0;
      end
    end
  end

  assign init_done = ~initializing;

  // ==========================================================================
  // Strip register
  // ==========================================================================

  assign strip_ready = ~strip_pending & ~initializing;

  always_ff @(posedge clk) begin
    if (reset) begin
      strip_pending <= 1'b0;
    end else if (strip_valid & strip_ready) begin
      strip_pending <= 1'b1;
    end else if (strip_go) begin
      strip_pending <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (strip_valid & strip_ready) begin
      strip_path_held <= strip_path;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_path_stripped <= 1'b0;
    end else begin
      event_path_stripped <= strip_go;
    end
  end

  // ==========================================================================
  // Refill engine
  // ==========================================================================

  // The count runs up and is compared with the current interval, so a new
  // interval applies at once. A shorter one makes a step due immediately.
  assign refill_due  = (refill_count >= refill_interval);
  assign refill_free = ~refill_waiting | refill_done;
  assign refill_step = ~initializing & refill_due & refill_free[refill_path[0]];

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_path  <= '0;
      refill_count <= '0;
    end else if (refill_step) begin
      refill_path  <= refill_path + 8'd1;
      refill_count <= '0;
    end else if (~refill_due) begin
      refill_count <= refill_count + 16'd1;
    end
  end

  // Step into the lane of the path's macro
  always_ff @(posedge clk) begin
    if (reset) begin
      refill_waiting <= '0;
    end else begin
      for (int bank = 0; bank < 2; bank++) begin
        if (refill_step & (refill_path[0] == bank[0])) begin
          refill_waiting[bank] <= 1'b1;
        end else if (refill_done[bank]) begin
          refill_waiting[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 2; bank++) begin
      if (refill_step & (refill_path[0] == bank[0])) begin
        refill_row[bank] <= refill_path[7:1];
      end
    end
  end

endmodule
