rtl/sar_pkg.sv
rtl/sar_sync.sv
rtl/sar_reset_sync.sv
rtl/sar_clock_reset.sv
rtl/sar_ahb_slave.sv
rtl/sar_register_bank.sv
rtl/sar_ahb_registers.sv
tb/models/OAI22x1_ASAP7_75t_L.v
tb/unit/tb_sar_reset_crossing.sv
