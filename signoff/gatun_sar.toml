# ----------------------------------------------------------------------
# gatun_sar.toml
# Sign-off configuration of the Gatun-SAR block
# ----------------------------------------------------------------------

include  = ["signoff/gatun_sar.limits.toml", "signoff/gatun_sar_common.toml"]
design   = "design.json"
patience = 3

# The released level is the core itself
[vars]
core_path = ""

# ======================================================================
# Build products
# ======================================================================

[files]
synth = "build/gatun_sar/synth.v"
def   = "build/gatun_sar/final.def"
gds   = "build/gatun_sar/final.gds"
