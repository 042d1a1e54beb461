# ----------------------------------------------------------------------
# gatun_sar.toml
# Sign-off configuration of the Gatun-SAR block
# ----------------------------------------------------------------------

include  = "signoff/gatun_sar.limits.toml"
design   = "design.json"
patience = 3

# ======================================================================
# Build products
# ======================================================================

[files]
synth = "build/gatun_sar/synth.v"
def   = "build/gatun_sar/final.def"
gds   = "build/gatun_sar/final.gds"

# ======================================================================
# Seven-layer stack
# ======================================================================

# Technology LEF and extraction rules without M8, M9, V7 and V8, derived
# from the installed kit at build time. The cell views are the kit's own.
[platform]
lef = [
  "build/kit/asap7_tech_m7.lef",
  "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef",
]

[[corner]]
name = "SS"
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
rcx  = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
rcx  = "build/kit/rcx_patterns.rules"

# ======================================================================
# Memories
# ======================================================================

# The kit's Liberty for these is typical only. The fakeregfile models are
# the project's own, because the kit's have the wrong ports.
[[macro]]
name  = "fakeram_256x128"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name  = "fakeram_256x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x64.lib" }
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name  = "fakeregfile_128x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }
model = ["tb/models/fakeregfile_128x64.v"]

[[macro]]
name  = "fakeregfile_64x64"
lef   = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib   = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }
model = ["tb/models/fakeregfile_64x64.v"]

# ======================================================================
# Modes
# ======================================================================

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ======================================================================
# Scan
# ======================================================================

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "flops are swapped to scan cells after the floorplan and stitched into chains after the first global placement"

# ======================================================================
# Clock domain crossings
# ======================================================================

# Shift holds both reset pins inactive and the straps fixed, and takes its
# own entry ahead of the functional ones.
[[crossing]]
scheme = "static"
modes  = ["shift"]
from   = ["core_rst_n", "fabric_rst_n"]
reason = "scan shift holds both reset pins inactive by case analysis, and the reset bypass drives each domain reset from its pin"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "fabric_rst_n"]
reason = "each reset pin clears a two-flop synchronizer in both clock domains and is released through them"

[[crossing]]
scheme = "static"
from   = ["scan_en", "scan_mode"]
reason = "test straps held by case analysis in every mode and changed only between test phases"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_registers.u_slave.request"]
to     = ["u_ahb_registers.u_request_sync.first_stage"]
reason = "register handshake request level into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb_registers.u_bank.acknowledge"]
to     = ["u_ahb_registers.u_acknowledge_sync.first_stage"]
reason = "register handshake acknowledge level into the fabric clock"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers.u_slave.request_address", "u_ahb_registers.u_slave.request_write", "u_ahb_registers.u_slave.request_write_data"]
reason = "request payload held in fabric registers while the request level is high, and captured once its synchronized level rises"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers.u_bank.read_data"]
reason = "read data held in core registers while the acknowledge level is high, and captured once its synchronized level rises"

# ======================================================================
# Power
# ======================================================================

[power]
workload = "test=workload"
