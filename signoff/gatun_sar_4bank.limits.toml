# ----------------------------------------------------------------------
# gatun_sar_4bank.limits.toml
# Sign-off limits of the four-bank Gatun-SAR derivative
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000

# ======================================================================
# Corners
# ======================================================================

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

# ======================================================================
# Power, drop and layers
# ======================================================================

[limits]
ir_drop_pct = 3.0

[power]
macro_mw = { fakeram_256x128 = 2.5, fakeram_256x64 = 1.8, fakeregfile_128x64 = 1.2, fakeregfile_64x64 = 1.2 }

[routing]
top_layer        = "M7"
top_supply_layer = "M7"

# ======================================================================
# Clocks
# ======================================================================

[timing]
max_delay_ns = 1.0

[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["fabric_clk"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.075]

# Scan shift runs every clock at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ======================================================================
# Ports
# ======================================================================

[[timing.port]]
name      = ["sd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name      = ["pd_*"]
modes     = ["func"]
input_ns  = [0.0, 0.350]
output_ns = [0.0, 0.350]

[[timing.port]]
name      = ["rx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["ai_*"]
modes     = ["func"]
input_ns  = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name      = ["ao_*"]
modes     = ["func"]
input_ns  = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.100]
output_ns = [0.0, 1.100]

[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 20.0]
output_pct = [0.0, 20.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ======================================================================
# Throughput
# ======================================================================

[[goal]]
figure = "bench_tx_packets_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_rx_packets_per_cycle"
min    = 1.0
