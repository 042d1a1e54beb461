rtl/sar_pkg.sv
rtl/sar_clock_gate.sv
rtl/sar_sram_sp.sv
rtl/sar_sram_2p.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/models/fakeregfile_64x64.v
tb/models/ICGx2_ASAP7_75t_L.v
rtl/sar_prefix_or.sv
rtl/sar_rx_steering.sv
rtl/sar_loss_inference.sv
rtl/sar_reassembly_bank.sv
rtl/sar_ack_generator.sv
rtl/sar_ack_out_queue.sv
tb/unit/rx_harness.sv
tb/unit/rx_tb.sv
