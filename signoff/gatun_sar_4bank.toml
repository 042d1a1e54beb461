# ----------------------------------------------------------------------
# gatun_sar_4bank.toml
# Sign-off configuration of the four-bank derivative
# ----------------------------------------------------------------------

include  = ["signoff/gatun_sar_4bank.limits.toml", "signoff/gatun_sar_common.toml"]
design   = "designs/gatun_sar_4bank.json"
patience = 3

# The wrapper names the core u_core, in front of every cell
[vars]
core_path = "u_core."

# ======================================================================
# Build products
# ======================================================================

[files]
synth = "build/gatun_sar_4bank/synth.v"
def   = "build/gatun_sar_4bank/final.def"
gds   = "build/gatun_sar_4bank/final.gds"

# ======================================================================
# Outline
# ======================================================================

# W = 349.92 um, H = 174.96 um: the 2:1 box whose L holds the placed
# derivative at 52% utilization (61,222.0 um2)
[[goal]]
figure = "die_area_um2"
max    = 61222.01
