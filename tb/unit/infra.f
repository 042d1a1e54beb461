rtl/sar_pkg.sv
rtl/sar_sync.sv
rtl/sar_reset_sync.sv
rtl/sar_clock_reset.sv
rtl/sar_clock_gate.sv
rtl/sar_sram_sp.sv
rtl/sar_sram_2p.sv
rtl/sar_ahb_slave.sv
rtl/sar_register_bank.sv
rtl/sar_ahb_registers.sv
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/models/fakeregfile_64x64.v
tb/models/ICGx2_ASAP7_75t_L.v
tb/models/OAI22x1_ASAP7_75t_L.v
tb/unit/tb_sar_memories.sv
tb/unit/tb_sar_clock_reset.sv
tb/unit/tb_sar_clock_gate.sv
tb/unit/tb_sar_ahb_registers.sv
