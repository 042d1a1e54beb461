rtl/sar_pkg.sv
rtl/sar_clock_gate.sv
rtl/sar_sram_sp.sv
rtl/sar_sram_2p.sv
tb/models/ICGx2_ASAP7_75t_L.v
tb/models/fakeram_256x128.v
tb/models/fakeregfile_128x64.v
tb/models/fakeregfile_64x64.v
rtl/sar_send_intake.sv
rtl/sar_segmenter.sv
rtl/sar_retransmit.sv
rtl/sar_path_picker.sv
rtl/sar_tx_output.sv
rtl/sar_ack_in_queue.sv
tb/unit/tx_bench.sv
