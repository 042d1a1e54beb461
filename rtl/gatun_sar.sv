// ============================================================================
// gatun_sar.sv
// Gatun-SAR top level
// ============================================================================

module gatun_sar
  import sar_pkg::*;
#(
  parameter int NUM_BANKS = DEFAULT_BANKS
) (
  // Clocks and resets
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,

  // Send descriptors in
  input  logic         sd_valid,
  input  logic [255:0] sd_data,
  output logic         sd_ready,

  // ACK/NACK in
  input  logic         ai_valid,
  input  logic [63:0]  ai_data,
  output logic         ai_ready,

  // RX headers in
  input  logic         rx_valid,
  input  logic [127:0] rx_data,
  output logic         rx_ready,

  // ACK/NACK out
  output logic         ao_valid,
  output logic [63:0]  ao_data,
  input  logic         ao_ready,

  // Packet descriptors out
  output logic         pd_valid,
  output logic [191:0] pd_data,
  input  logic         pd_ready,

  // AHB-Lite slave
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================

  logic core_reset;
  logic fabric_reset;
  logic core_reset_at_fabric;
  logic fabric_reset_at_core;

  sar_clock_reset u_clock_reset (
    .core_clk             (core_clk),
    .core_rst_n           (core_rst_n),
    .fabric_clk           (fabric_clk),
    .fabric_rst_n         (fabric_rst_n),
    .scan_mode            (scan_mode),
    .core_reset           (core_reset),
    .fabric_reset         (fabric_reset),
    .core_reset_at_fabric (core_reset_at_fabric),
    .fabric_reset_at_core (fabric_reset_at_core)
  );

  // ==========================================================================
  // Register file
  // ==========================================================================

  sar_config_t sar_config;
  sar_events_t events;
  logic        init_done;

  sar_ahb_registers #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ahb_registers (
    .fabric_clk           (fabric_clk),
    .fabric_reset         (fabric_reset),
    .core_reset_at_fabric (core_reset_at_fabric),
    .core_clk             (core_clk),
    .core_reset           (core_reset),
    .fabric_reset_at_core (fabric_reset_at_core),
    .ahb_hsel             (ahb_hsel),
    .ahb_haddr            (ahb_haddr),
    .ahb_htrans           (ahb_htrans),
    .ahb_hwrite           (ahb_hwrite),
    .ahb_hsize            (ahb_hsize),
    .ahb_hwdata           (ahb_hwdata),
    .ahb_hready           (ahb_hready),
    .ahb_hreadyout        (ahb_hreadyout),
    .ahb_hresp            (ahb_hresp),
    .ahb_hrdata           (ahb_hrdata),
    .events               (events),
    .init_done            (init_done),
    .sar_config           (sar_config)
  );

  // ==========================================================================
  // Port handshakes in reset
  // ==========================================================================

  logic unit_sd_ready;
  logic unit_ai_ready;
  logic unit_rx_ready;
  logic unit_pd_valid;
  logic unit_ao_valid;

  // The synchronizer asserts reset at once, so these gates close the ports
  // before the first core edge inside the reset.
  assign sd_ready = unit_sd_ready & ~core_reset;
  assign ai_ready = unit_ai_ready & ~core_reset;
  assign rx_ready = unit_rx_ready & ~core_reset;
  assign pd_valid = unit_pd_valid & ~core_reset;
  assign ao_valid = unit_ao_valid & ~core_reset;

  // ==========================================================================
  // Transmit side wires
  // ==========================================================================

  logic         tx_init_done;
  logic [7:0]   tx_context_busy;
  logic         tx_load_valid;
  logic [2:0]   tx_load_context;
  logic [8:0]   tx_load_send_slot;
  logic [1:0]   tx_load_generation;
  logic [23:0]  tx_load_queue_pair;
  logic [15:0]  tx_load_message;
  logic [51:0]  tx_load_address;
  logic [11:0]  tx_load_last_packet;
  logic [11:0]  tx_load_last_length;
  logic [10:0]  tx_load_path_group;
  logic         tx_table_read_request;
  logic [8:0]   tx_table_read_slot;
  logic         tx_table_read_grant;
  logic         tx_table_read_valid;
  logic [127:0] tx_table_read_data;
  logic [1:0]   tx_table_read_generation;
  logic [511:0] tx_slot_outstanding;
  logic [511:0] tx_slot_generation_low;
  logic         tx_base_valid;
  logic [8:0]   tx_base_slot;
  logic [11:0]  tx_base_offset;
  logic         tx_release_valid;
  logic [8:0]   tx_release_slot;
  logic         tx_age_clear_valid;
  logic [8:0]   tx_age_clear_slot;
  logic         tx_nack_valid;
  logic [8:0]   tx_nack_slot;
  logic [11:0]  tx_nack_offset;
  logic [31:0]  tx_nack_mask;
  logic         tx_nack_ready;
  logic         tx_strip_valid;
  logic [7:0]   tx_strip_path;
  logic         tx_strip_ready;
  logic         tx_probe_valid;
  logic [8:0]   tx_probe_slot;
  logic         tx_probe_ready;
  logic         tx_segment_valid;
  logic [161:0] tx_segment_request;
  logic         tx_segment_ready;
  logic         tx_retransmit_valid;
  logic [161:0] tx_retransmit_request;
  logic         tx_retransmit_ready;
  logic         tx_request_valid;
  logic [31:0]  tx_request_group_select;
  logic         tx_request_credit;
  logic         tx_pick_fire;
  logic [7:0]   tx_result_path;
  logic [31:0]  tx_result_sequence;
  sar_events_t  tx_events;
  logic         event_send_accepted;
  logic         event_send_completed;
  logic         event_tx_packet;
  logic         event_tx_retransmit;
  logic         event_tx_probe;
  logic         event_path_stripped;

  // ==========================================================================
  // Transmit side units
  // ==========================================================================

  sar_send_intake u_send_intake (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .scan_en               (scan_en),
    .tx_enable             (sar_config.tx_enable),
    .init_done             (tx_init_done),
    .sweep_interval        (sar_config.sweep_interval),
    .probe_intervals       (sar_config.probe_intervals),
    .sd_valid              (sd_valid),
    .sd_data               (sd_data),
    .sd_ready              (unit_sd_ready),
    .context_busy          (tx_context_busy),
    .load_valid            (tx_load_valid),
    .load_context          (tx_load_context),
    .load_send_slot        (tx_load_send_slot),
    .load_generation       (tx_load_generation),
    .load_queue_pair       (tx_load_queue_pair),
    .load_message          (tx_load_message),
    .load_address          (tx_load_address),
    .load_last_packet      (tx_load_last_packet),
    .load_last_length      (tx_load_last_length),
    .load_path_group       (tx_load_path_group),
    .table_read_request    (tx_table_read_request),
    .table_read_slot       (tx_table_read_slot),
    .table_read_grant      (tx_table_read_grant),
    .table_read_valid      (tx_table_read_valid),
    .table_read_data       (tx_table_read_data),
    .table_read_generation (tx_table_read_generation),
    .slot_outstanding      (tx_slot_outstanding),
    .slot_generation_low   (tx_slot_generation_low),
    .release_valid         (tx_release_valid),
    .release_slot          (tx_release_slot),
    .age_clear_valid       (tx_age_clear_valid),
    .age_clear_slot        (tx_age_clear_slot),
    .probe_valid           (tx_probe_valid),
    .probe_slot            (tx_probe_slot),
    .probe_ready           (tx_probe_ready),
    .event_send_accepted   (event_send_accepted),
    .event_send_completed  (event_send_completed)
  );

  sar_segmenter u_segmenter (
    .clk              (core_clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .load_valid       (tx_load_valid),
    .load_context     (tx_load_context),
    .load_send_slot   (tx_load_send_slot),
    .load_generation  (tx_load_generation),
    .load_queue_pair  (tx_load_queue_pair),
    .load_message     (tx_load_message),
    .load_address     (tx_load_address),
    .load_last_packet (tx_load_last_packet),
    .load_last_length (tx_load_last_length),
    .load_path_group  (tx_load_path_group),
    .context_busy     (tx_context_busy),
    .base_valid       (tx_base_valid),
    .base_slot        (tx_base_slot),
    .base_offset      (tx_base_offset),
    .release_valid    (tx_release_valid),
    .release_slot     (tx_release_slot),
    .segment_valid    (tx_segment_valid),
    .segment_request  (tx_segment_request),
    .segment_ready    (tx_segment_ready)
  );

  sar_retransmit u_retransmit (
    .clk                   (core_clk),
    .reset                 (core_reset),
    .nack_valid            (tx_nack_valid),
    .nack_slot             (tx_nack_slot),
    .nack_offset           (tx_nack_offset),
    .nack_mask             (tx_nack_mask),
    .nack_ready            (tx_nack_ready),
    .probe_valid           (tx_probe_valid),
    .probe_slot            (tx_probe_slot),
    .probe_ready           (tx_probe_ready),
    .table_read_request    (tx_table_read_request),
    .table_read_slot       (tx_table_read_slot),
    .table_read_grant      (tx_table_read_grant),
    .table_read_valid      (tx_table_read_valid),
    .table_read_data       (tx_table_read_data),
    .table_read_generation (tx_table_read_generation),
    .retransmit_valid      (tx_retransmit_valid),
    .retransmit_request    (tx_retransmit_request),
    .retransmit_ready      (tx_retransmit_ready),
    .event_tx_probe        (event_tx_probe)
  );

  sar_path_picker u_path_picker (
    .clk                  (core_clk),
    .reset                (core_reset),
    .token_max            (sar_config.token_max),
    .refill_interval      (sar_config.refill_interval),
    .path_enable          (sar_config.path_enable),
    .request_valid        (tx_request_valid),
    .request_group_select (tx_request_group_select),
    .request_credit       (tx_request_credit),
    .pick_fire            (tx_pick_fire),
    .result_path          (tx_result_path),
    .result_sequence      (tx_result_sequence),
    .strip_valid          (tx_strip_valid),
    .strip_path           (tx_strip_path),
    .strip_ready          (tx_strip_ready),
    .init_done            (tx_init_done),
    .event_path_stripped  (event_path_stripped)
  );

  sar_tx_output u_tx_output (
    .clk                  (core_clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .retransmit_valid     (tx_retransmit_valid),
    .retransmit_request   (tx_retransmit_request),
    .retransmit_ready     (tx_retransmit_ready),
    .segment_valid        (tx_segment_valid),
    .segment_request      (tx_segment_request),
    .segment_ready        (tx_segment_ready),
    .request_valid        (tx_request_valid),
    .request_group_select (tx_request_group_select),
    .request_credit       (tx_request_credit),
    .pick_fire            (tx_pick_fire),
    .result_path          (tx_result_path),
    .result_sequence      (tx_result_sequence),
    .pd_valid             (unit_pd_valid),
    .pd_data              (pd_data),
    .pd_ready             (pd_ready),
    .event_tx_packet      (event_tx_packet),
    .event_tx_retransmit  (event_tx_retransmit)
  );

  sar_ack_in_queue u_ack_in_queue (
    .clk                 (core_clk),
    .reset               (core_reset),
    .init_done           (tx_init_done),
    .ai_valid            (ai_valid),
    .ai_data             (ai_data),
    .ai_ready            (unit_ai_ready),
    .slot_outstanding    (tx_slot_outstanding),
    .slot_generation_low (tx_slot_generation_low),
    .base_valid          (tx_base_valid),
    .base_slot           (tx_base_slot),
    .base_offset         (tx_base_offset),
    .release_valid       (tx_release_valid),
    .release_slot        (tx_release_slot),
    .age_clear_valid     (tx_age_clear_valid),
    .age_clear_slot      (tx_age_clear_slot),
    .nack_valid          (tx_nack_valid),
    .nack_slot           (tx_nack_slot),
    .nack_offset         (tx_nack_offset),
    .nack_mask           (tx_nack_mask),
    .nack_ready          (tx_nack_ready),
    .strip_valid         (tx_strip_valid),
    .strip_path          (tx_strip_path),
    .strip_ready         (tx_strip_ready)
  );

  // ==========================================================================
  // Transmit events
  // ==========================================================================

  assign tx_events.rx_packet      = 1'b0;
  assign tx_events.rx_dropped     = 1'b0;
  assign tx_events.rx_duplicate   = 1'b0;
  assign tx_events.gap_detected   = 1'b0;
  assign tx_events.ack_sent       = 1'b0;
  assign tx_events.nack_sent      = 1'b0;
  assign tx_events.send_accepted  = event_send_accepted;
  assign tx_events.send_completed = event_send_completed;
  assign tx_events.tx_packet      = event_tx_packet;
  assign tx_events.tx_retransmit  = event_tx_retransmit;
  assign tx_events.tx_probe       = event_tx_probe;
  assign tx_events.path_stripped  = event_path_stripped;

  // ==========================================================================
  // Receive side
  // ==========================================================================

  logic                       rx_init_done;
  sar_events_t                rx_events;

  logic                       loss_lookup_valid;
  logic [7:0]                 loss_lookup_path;
  logic [31:0]                loss_lookup_sequence;
  logic                       loss_gap;
  logic                       loss_init_done;

  logic [NUM_BANKS-1:0]       bank_header_valid;
  logic [NUM_BANKS-1:0][7:0]  bank_header_row;
  logic [NUM_BANKS-1:0][11:0] bank_header_packet;
  logic [NUM_BANKS-1:0][11:0] bank_header_last;
  logic [NUM_BANKS-1:0][8:0]  bank_header_slot;
  logic [NUM_BANKS-1:0][1:0]  bank_header_generation;
  logic [NUM_BANKS-1:0][7:0]  bank_header_path;
  logic [NUM_BANKS-1:0]       bank_header_gap;
  logic [NUM_BANKS-1:0]       bank_header_stray;
  logic [NUM_BANKS-1:0]       bank_header_take;

  logic [NUM_BANKS-1:0]           bank_record_valid;
  logic [NUM_BANKS-1:0]           bank_record_nack;
  logic [NUM_BANKS-1:0]           bank_record_lossy;
  logic [NUM_BANKS-1:0][3:0]      bank_record_blocks;
  logic [NUM_BANKS-1:0][127:0]    bank_record_masks;
  logic [NUM_BANKS-1:0][3:0][6:0] bank_record_block_high;
  logic [NUM_BANKS-1:0][4:0]      bank_record_offset_low;
  logic [NUM_BANKS-1:0]           bank_record_ack;
  logic [NUM_BANKS-1:0]           bank_record_final;
  logic [NUM_BANKS-1:0][11:0]     bank_record_ack_offset;
  logic [NUM_BANKS-1:0][8:0]      bank_record_slot;
  logic [NUM_BANKS-1:0]           bank_record_generation;
  logic [NUM_BANKS-1:0][7:0]      bank_record_path;
  logic [NUM_BANKS-1:0]           bank_record_pop;
  logic [NUM_BANKS-1:0]           bank_init_done;
  logic [NUM_BANKS-1:0]           bank_dropped;
  logic [NUM_BANKS-1:0]           bank_duplicate;

  logic                       ack_entry_valid;
  logic [63:0]                ack_entry_data;
  logic                       ack_entry_ready;

  logic                       steering_rx_packet;
  logic                       steering_rx_dropped;
  logic                       loss_gap_detected;
  logic                       generator_rx_dropped;
  logic                       generator_rx_duplicate;
  logic                       queue_ack_sent;
  logic                       queue_nack_sent;

  assign rx_init_done = loss_init_done & (&bank_init_done);

  // Steering and loss inference
  sar_rx_steering #(
    .NUM_BANKS (NUM_BANKS)
  ) u_rx_steering (
    .clk               (core_clk),
    .reset             (core_reset),
    .rx_valid          (rx_valid),
    .rx_data           (rx_data),
    .rx_ready          (unit_rx_ready),
    .rx_enable         (sar_config.rx_enable),
    .init_done         (rx_init_done),
    .lookup_valid      (loss_lookup_valid),
    .lookup_path       (loss_lookup_path),
    .lookup_sequence   (loss_lookup_sequence),
    .gap               (loss_gap),
    .header_valid      (bank_header_valid),
    .header_row        (bank_header_row),
    .header_packet     (bank_header_packet),
    .header_last       (bank_header_last),
    .header_slot       (bank_header_slot),
    .header_generation (bank_header_generation),
    .header_path       (bank_header_path),
    .header_gap        (bank_header_gap),
    .header_stray      (bank_header_stray),
    .header_take       (bank_header_take),
    .event_rx_packet   (steering_rx_packet),
    .event_rx_dropped  (steering_rx_dropped)
  );

  sar_loss_inference u_loss_inference (
    .clk                (core_clk),
    .reset              (core_reset),
    .lookup_valid       (loss_lookup_valid),
    .lookup_path        (loss_lookup_path),
    .lookup_sequence    (loss_lookup_sequence),
    .gap                (loss_gap),
    .init_done          (loss_init_done),
    .event_gap_detected (loss_gap_detected)
  );

  // Reassembly banks
  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    sar_reassembly_bank u_bank (
      .clk               (core_clk),
      .reset             (core_reset),
      .scan_en           (scan_en),
      .sweep_interval    (sar_config.sweep_interval),
      .header_valid      (bank_header_valid[b]),
      .header_row        (bank_header_row[b]),
      .header_packet     (bank_header_packet[b]),
      .header_last       (bank_header_last[b]),
      .header_slot       (bank_header_slot[b]),
      .header_generation (bank_header_generation[b]),
      .header_path       (bank_header_path[b]),
      .header_gap        (bank_header_gap[b]),
      .header_stray      (bank_header_stray[b]),
      .header_take       (bank_header_take[b]),
      .record_valid      (bank_record_valid[b]),
      .record_nack       (bank_record_nack[b]),
      .record_lossy      (bank_record_lossy[b]),
      .record_blocks     (bank_record_blocks[b]),
      .record_masks      (bank_record_masks[b]),
      .record_block_high (bank_record_block_high[b]),
      .record_offset_low (bank_record_offset_low[b]),
      .record_ack        (bank_record_ack[b]),
      .record_final      (bank_record_final[b]),
      .record_ack_offset (bank_record_ack_offset[b]),
      .record_slot       (bank_record_slot[b]),
      .record_generation (bank_record_generation[b]),
      .record_path       (bank_record_path[b]),
      .record_pop        (bank_record_pop[b]),
      .init_done         (bank_init_done[b]),
      .event_dropped     (bank_dropped[b]),
      .event_duplicate   (bank_duplicate[b])
    );
  end

  // ACK/NACK generation and out queue
  sar_ack_generator #(
    .NUM_BANKS (NUM_BANKS)
  ) u_ack_generator (
    .clk                (core_clk),
    .reset              (core_reset),
    .record_valid       (bank_record_valid),
    .record_nack        (bank_record_nack),
    .record_lossy       (bank_record_lossy),
    .record_blocks      (bank_record_blocks),
    .record_masks       (bank_record_masks),
    .record_block_high  (bank_record_block_high),
    .record_offset_low  (bank_record_offset_low),
    .record_ack         (bank_record_ack),
    .record_final       (bank_record_final),
    .record_ack_offset  (bank_record_ack_offset),
    .record_slot        (bank_record_slot),
    .record_generation  (bank_record_generation),
    .record_path        (bank_record_path),
    .record_pop         (bank_record_pop),
    .entry_valid        (ack_entry_valid),
    .entry_data         (ack_entry_data),
    .entry_ready        (ack_entry_ready),
    .steering_dropped   (steering_rx_dropped),
    .bank_dropped       (bank_dropped),
    .bank_duplicate     (bank_duplicate),
    .event_rx_dropped   (generator_rx_dropped),
    .event_rx_duplicate (generator_rx_duplicate)
  );

  sar_ack_out_queue u_ack_out_queue (
    .clk             (core_clk),
    .reset           (core_reset),
    .entry_valid     (ack_entry_valid),
    .entry_data      (ack_entry_data),
    .entry_ready     (ack_entry_ready),
    .ao_valid        (unit_ao_valid),
    .ao_data         (ao_data),
    .ao_ready        (ao_ready),
    .event_ack_sent  (queue_ack_sent),
    .event_nack_sent (queue_nack_sent)
  );

  // Receive events
  always_comb begin
    rx_events              = '0;
    rx_events.rx_packet    = steering_rx_packet;
    rx_events.rx_dropped   = generator_rx_dropped;
    rx_events.rx_duplicate = generator_rx_duplicate;
    rx_events.gap_detected = loss_gap_detected;
    rx_events.ack_sent     = queue_ack_sent;
    rx_events.nack_sent    = queue_nack_sent;
  end

  // ==========================================================================
  // Status and events
  // ==========================================================================

  assign init_done = tx_init_done & rx_init_done;
  assign events    = tx_events | rx_events;

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
