// ============================================================================
// bench.f
// Gatun-SAR testbench file list
// ============================================================================

tb/models/ICGx2_ASAP7_75t_L.v
tb/models/OAI22x1_ASAP7_75t_L.v
tb/models/fakeram_256x128.v
tb/models/fakeram_256x64.v
tb/models/fakeregfile_128x64.v
tb/models/fakeregfile_64x64.v
tb/sar_tb_pkg.sv
tb/gatun_sar_tb.sv
