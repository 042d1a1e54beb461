// ============================================================================
// sar_pkg.sv
// Gatun-SAR transfer formats, configuration and events
// ============================================================================

package sar_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SEND_SLOTS      = 512;
  localparam int ACTIVE_SENDS    = 8;
  localparam int PATHS           = 256;
  localparam int WINDOW_PACKETS  = 128;
  localparam int CONTEXT_ROWS    = 256;
  localparam int PACKET_BYTES    = 4096;
  localparam int HOLE_MASK_BITS  = 32;

  // Reassembly banks built by default (3 to 6 accepted)
  localparam int DEFAULT_BANKS   = 3;

  // ==========================================================================
  // Send descriptor (sd_data)
  // ==========================================================================

  localparam int SD_WIDTH        = 256;
  localparam int SD_QP_LSB       = 0;    // queue pair, 24 bits
  localparam int SD_MSG_LSB      = 24;   // message id, 16 bits
  localparam int SD_LENGTH_LSB   = 40;   // length in bytes, 24 bits, 1 to 16,777,215
  localparam int SD_ADDRESS_LSB  = 64;   // host address, 64-bit field, bits 63:52 must be zero
  localparam int SD_GROUP_LSB    = 128;  // path group, 11 bits
  localparam int SD_OPCODE_LSB   = 139;  // opcode and flags, 8 bits, reserved as zero

  typedef struct packed {
    logic [108:0] reserved;
    logic [7:0]   opcode;
    logic [10:0]  path_group;
    logic [63:0]  address;
    logic [23:0]  length;
    logic [15:0]  message;
    logic [23:0]  queue_pair;
  } send_descriptor_t;

  // Path group: bits 7:0 give the first path, bits 10:8 give log2 of the group
  // size (1 to 128 paths). The first path is aligned to the group size.

  // ==========================================================================
  // Send table entry (127 of 128 bits)
  // ==========================================================================

  typedef struct packed {
    logic         spare;
    logic [10:0]  path_group;
    logic [51:0]  address;
    logic [23:0]  length;
    logic [15:0]  message;
    logic [23:0]  queue_pair;
  } send_entry_t;

  // ==========================================================================
  // Packet descriptor (pd_data)
  // ==========================================================================

  localparam int PD_WIDTH = 192;

  typedef struct packed {
    logic [1:0]   generation;
    logic         retransmit;
    logic [31:0]  path_sequence;
    logic [7:0]   path;
    logic [63:0]  address;
    logic [11:0]  length_minus_one;
    logic [11:0]  last_packet;
    logic [11:0]  packet;
    logic [8:0]   send_slot;
    logic [15:0]  message;
    logic [23:0]  queue_pair;
  } packet_descriptor_t;

  // Generation: two bits per send slot, stepped at every allocation of the
  // slot. The RX header carries them back, and every ACK/NACK carries the
  // low bit, so a stale message of an earlier use of the slot is told apart.

  // ==========================================================================
  // RX header (rx_data)
  // ==========================================================================

  localparam int RX_WIDTH = 128;

  typedef struct packed {
    logic [35:0]  reserved;
    logic [3:0]   flags_spare;
    logic [1:0]   generation;
    logic         probe;
    logic         retransmit;
    logic [31:0]  path_sequence;
    logic [7:0]   path;
    logic [11:0]  last_packet;
    logic [11:0]  packet;
    logic [8:0]   send_slot;
    logic [10:0]  context_index;
  } rx_header_t;

  // ==========================================================================
  // ACK/NACK (ai_data, ao_data)
  // ==========================================================================

  localparam int ACK_WIDTH = 64;

  typedef enum logic [1:0] {
    ACK_CUMULATIVE = 2'd0,
    ACK_FINAL      = 2'd1,
    ACK_NACK       = 2'd2,
    ACK_NACK_LOSSY = 2'd3
  } ack_type_t;

  typedef struct packed {
    logic         generation;
    logic [7:0]   path;
    logic [31:0]  hole_mask;
    logic [11:0]  window_offset;
    logic [8:0]   send_slot;
    ack_type_t    kind;
  } ack_message_t;

  // ==========================================================================
  // Configuration from the register file (core domain)
  // ==========================================================================

  typedef struct packed {
    logic [255:0] path_enable;
    logic [3:0]   probe_intervals;
    logic [19:0]  sweep_interval;
    logic [15:0]  refill_interval;
    logic [7:0]   token_max;
    logic         rx_enable;
    logic         tx_enable;
  } sar_config_t;

  // ==========================================================================
  // Event pulses to the counters (core domain, one cycle each)
  // ==========================================================================

  typedef struct packed {
    logic send_accepted;
    logic send_completed;
    logic tx_packet;
    logic tx_retransmit;
    logic tx_probe;
    logic path_stripped;
    logic rx_packet;
    logic rx_dropped;
    logic rx_duplicate;
    logic gap_detected;
    logic ack_sent;
    logic nack_sent;
  } sar_events_t;

endpackage
