// ============================================================================
// sar_register_bank.sv
// Core half of the register handshake and register map
// ============================================================================

module sar_register_bank
  import sar_pkg::sar_events_t, sar_pkg::sar_config_t;
#(
  parameter int NUM_BANKS = sar_pkg::DEFAULT_BANKS
) (
  input  logic        clk,
  input  logic        reset,
  input  logic        fabric_reset,

  // Handshake from the fabric domain
  input  logic        request,
  input  logic [9:0]  request_address,
  input  logic        request_write,
  input  logic [31:0] request_write_data,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Core interface
  input  sar_events_t events,
  input  logic        init_done,
  output sar_config_t sar_config
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [31:0] ID_VALUE         = 32'h4753_4152;
  localparam int          COUNTERS         = 12;
  localparam logic [1:0]  EXTRA_BANKS      = 2'(NUM_BANKS - 3);

  localparam logic [4:0]  WORD_ID          = 5'd0;
  localparam logic [4:0]  WORD_CONTROL     = 5'd1;
  localparam logic [4:0]  WORD_TOKENS      = 5'd2;
  localparam logic [4:0]  WORD_SWEEP       = 5'd3;
  localparam logic [4:0]  WORD_PROBE       = 5'd4;
  localparam logic [4:0]  WORD_STATUS      = 5'd5;
  localparam logic [4:0]  WORD_PATH_ENABLE = 5'd8;
  localparam logic [4:0]  WORD_COUNTER     = 5'd16;

  logic                      tx_enable;
  logic                      rx_enable;
  logic [7:0]                token_max;
  logic [15:0]               refill_interval;
  logic [19:0]               sweep_interval;
  logic [3:0]                probe_intervals;
  logic [7:0][31:0]          path_enable;
  logic [COUNTERS-1:0][31:0] counter;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  logic        armed;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_write_data;
  logic        access_start;

  // After either reset a request is taken only once it has been seen low, so
  // a level left over from before the reset is never served twice.
  assign access_start = request & armed & ~acknowledge & ~access_valid;

  always_ff @(posedge clk) begin
    if (reset || fabric_reset) begin
      armed        <= 1'b0;
      access_valid <= 1'b0;
      acknowledge  <= 1'b0;
    end else begin
      if (!request) begin
        armed <= 1'b1;
      end
      access_valid <= access_start;
      if (access_valid) begin
        acknowledge <= 1'b1;
      end else if (!request) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Payload capture from the held fabric registers
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_address    <= request_address;
      access_write      <= request_write;
      access_write_data <= request_write_data;
    end
  end

  // ==========================================================================
  // Decode
  // ==========================================================================

  logic       in_map;
  logic [4:0] word;
  logic       write_strobe;

  assign in_map       = (access_address[9:5] == 5'd0);
  assign word         = access_address[4:0];
  assign write_strobe = access_valid & access_write & in_map;

  // ==========================================================================
  // Configuration registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (reset) begin
      tx_enable       <= 1'b0;
      rx_enable       <= 1'b0;
      token_max       <= 8'h10;
      refill_interval <= 16'h0000;
      sweep_interval  <= 20'h10000;
      probe_intervals <= 4'h4;
      path_enable     <= '0;
    end else if (write_strobe) begin
      case (word)
        WORD_CONTROL: begin
          tx_enable <= access_write_data[0];
          rx_enable <= access_write_data[1];
        end
        WORD_TOKENS: begin
          token_max       <= access_write_data[7:0];
          refill_interval <= access_write_data[23:8];
        end
        WORD_SWEEP: begin
          sweep_interval <= access_write_data[19:0];
        end
        WORD_PROBE: begin
          probe_intervals <= access_write_data[3:0];
        end
        default: begin
          if (word[4:3] == WORD_PATH_ENABLE[4:3]) begin
            path_enable[word[2:0]] <= access_write_data;
          end
        end
      endcase
    end
  end

  assign sar_config.path_enable     = path_enable;
  assign sar_config.probe_intervals = probe_intervals;
  assign sar_config.sweep_interval  = sweep_interval;
  assign sar_config.refill_interval = refill_interval;
  assign sar_config.token_max       = token_max;
  assign sar_config.rx_enable       = rx_enable;
  assign sar_config.tx_enable       = tx_enable;

  // ==========================================================================
  // Event counters
  // ==========================================================================

  logic [COUNTERS-1:0] event_pulse;

  // Registered once to keep the units' event logic off the increment path
  always_ff @(posedge clk) begin
    if (reset) begin
      event_pulse <= '0;
    end else begin
      event_pulse[0]  <= events.send_accepted;
      event_pulse[1]  <= events.send_completed;
      event_pulse[2]  <= events.tx_packet;
      event_pulse[3]  <= events.tx_retransmit;
      event_pulse[4]  <= events.tx_probe;
      event_pulse[5]  <= events.path_stripped;
      event_pulse[6]  <= events.rx_packet;
      event_pulse[7]  <= events.rx_dropped;
      event_pulse[8]  <= events.rx_duplicate;
      event_pulse[9]  <= events.gap_detected;
      event_pulse[10] <= events.ack_sent;
      event_pulse[11] <= events.nack_sent;
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (reset) begin
        counter[index] <= '0;
      end else if (event_pulse[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Read path
  // ==========================================================================

  logic [31:0] read_word;

  always_comb begin
    read_word = 32'd0;
    case (word)
      WORD_ID:      read_word = ID_VALUE;
      WORD_CONTROL: read_word = {30'd0, rx_enable, tx_enable};
      WORD_TOKENS:  read_word = {8'd0, refill_interval, token_max};
      WORD_SWEEP:   read_word = {12'd0, sweep_interval};
      WORD_PROBE:   read_word = {28'd0, probe_intervals};
      WORD_STATUS:  read_word = {26'd0, EXTRA_BANKS, 3'd0, init_done};
      default: begin
        if (word[4:3] == WORD_PATH_ENABLE[4:3]) begin
          read_word = path_enable[word[2:0]];
        end
        for (int index = 0; index < COUNTERS; index++) begin
          if (word == WORD_COUNTER + 5'(index)) begin
            read_word = counter[index];
          end
        end
      end
    endcase
    if (!in_map) begin
      read_word = 32'd0;
    end
  end

  // Held with the acknowledge, which rises on this same edge
  always_ff @(posedge clk) begin
    if (access_valid) begin
      read_data <= read_word;
    end
  end

endmodule
