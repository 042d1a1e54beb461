# ----------------------------------------------------------------------
# gatun_sar_common.toml
# Sign-off settings that both Gatun-SAR levels share
# ----------------------------------------------------------------------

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

# Both SDCs find the core's cells under CORE_PATH, empty at three banks
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]
vars = { CORE_PATH = "${core_path}" }

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]
vars = { CORE_PATH = "${core_path}" }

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
to     = ["${core_path}u_clock_reset.u_core_reset.*", "${core_path}u_clock_reset.u_fabric_reset.*", "${core_path}u_clock_reset.u_core_reset_at_fabric.*", "${core_path}u_clock_reset.u_fabric_reset_at_core.*"]
reason = "each reset pin clears a two-flop reset synchronizer in both clock domains and is released through it"

[[crossing]]
scheme = "static"
from   = ["scan_en", "scan_mode"]
reason = "test straps held by case analysis in every mode and changed only between test phases"

[[crossing]]
scheme = "synchroniser"
from   = ["${core_path}u_ahb_registers.u_slave.request"]
to     = ["${core_path}u_ahb_registers.u_request_sync.first_stage"]
reason = "register handshake request level into the core clock"

[[crossing]]
scheme = "synchroniser"
from   = ["${core_path}u_ahb_registers.u_bank.acknowledge"]
to     = ["${core_path}u_ahb_registers.u_acknowledge_sync.first_stage"]
reason = "register handshake acknowledge level into the fabric clock"

[[crossing]]
scheme = "qualified"
from   = ["${core_path}u_ahb_registers.u_slave.request_address", "${core_path}u_ahb_registers.u_slave.request_write", "${core_path}u_ahb_registers.u_slave.request_write_data"]
reason = "request payload held in fabric registers while the request level is high, and captured once its synchronized level rises"

[[crossing]]
scheme = "qualified"
from   = ["${core_path}u_ahb_registers.u_bank.read_data"]
reason = "read data held in core registers while the acknowledge level is high, and captured once its synchronized level rises"

# ======================================================================
# Power
# ======================================================================

[power]
workload = "test=workload"

# ======================================================================
# Inputs that no logic reads
# ======================================================================

[[allow]]
what   = "unread_input"
names  = ["sd_data[139]", "sd_data[140]", "sd_data[141]", "sd_data[142]", "sd_data[143]", "sd_data[144]", "sd_data[145]", "sd_data[146]", "sd_data[147]", "sd_data[148]", "sd_data[149]", "sd_data[150]", "sd_data[151]", "sd_data[152]", "sd_data[153]", "sd_data[154]", "sd_data[155]", "sd_data[156]", "sd_data[157]", "sd_data[158]", "sd_data[159]", "sd_data[160]", "sd_data[161]", "sd_data[162]", "sd_data[163]", "sd_data[164]", "sd_data[165]", "sd_data[166]", "sd_data[167]", "sd_data[168]", "sd_data[169]", "sd_data[170]", "sd_data[171]", "sd_data[172]", "sd_data[173]", "sd_data[174]", "sd_data[175]", "sd_data[176]", "sd_data[177]", "sd_data[178]", "sd_data[179]", "sd_data[180]", "sd_data[181]", "sd_data[182]", "sd_data[183]", "sd_data[184]", "sd_data[185]", "sd_data[186]", "sd_data[187]", "sd_data[188]", "sd_data[189]", "sd_data[190]", "sd_data[191]", "sd_data[192]", "sd_data[193]", "sd_data[194]", "sd_data[195]", "sd_data[196]", "sd_data[197]", "sd_data[198]", "sd_data[199]", "sd_data[200]", "sd_data[201]", "sd_data[202]", "sd_data[203]", "sd_data[204]", "sd_data[205]", "sd_data[206]", "sd_data[207]", "sd_data[208]", "sd_data[209]", "sd_data[210]", "sd_data[211]", "sd_data[212]", "sd_data[213]", "sd_data[214]", "sd_data[215]", "sd_data[216]", "sd_data[217]", "sd_data[218]", "sd_data[219]", "sd_data[220]", "sd_data[221]", "sd_data[222]", "sd_data[223]", "sd_data[224]", "sd_data[225]", "sd_data[226]", "sd_data[227]", "sd_data[228]", "sd_data[229]", "sd_data[230]", "sd_data[231]", "sd_data[232]", "sd_data[233]", "sd_data[234]", "sd_data[235]", "sd_data[236]", "sd_data[237]", "sd_data[238]", "sd_data[239]", "sd_data[240]", "sd_data[241]", "sd_data[242]", "sd_data[243]", "sd_data[244]", "sd_data[245]", "sd_data[246]", "sd_data[247]", "sd_data[248]", "sd_data[249]", "sd_data[250]", "sd_data[251]", "sd_data[252]", "sd_data[253]", "sd_data[254]", "sd_data[255]",
          "sd_data[116]", "sd_data[117]", "sd_data[118]", "sd_data[119]", "sd_data[120]", "sd_data[121]", "sd_data[122]", "sd_data[123]", "sd_data[124]", "sd_data[125]", "sd_data[126]", "sd_data[127]"]
reason = "reserved send-descriptor bits: the opcode and flags byte, bits 255:147 and host-address bits 63:52 must be zero and are ignored"

[[allow]]
what   = "unread_input"
names  = ["rx_data[84]", "rx_data[85]",
          "rx_data[88]", "rx_data[89]", "rx_data[90]", "rx_data[91]", "rx_data[92]", "rx_data[93]", "rx_data[94]", "rx_data[95]", "rx_data[96]", "rx_data[97]", "rx_data[98]", "rx_data[99]", "rx_data[100]", "rx_data[101]", "rx_data[102]", "rx_data[103]", "rx_data[104]", "rx_data[105]", "rx_data[106]", "rx_data[107]", "rx_data[108]", "rx_data[109]", "rx_data[110]", "rx_data[111]", "rx_data[112]", "rx_data[113]", "rx_data[114]", "rx_data[115]", "rx_data[116]", "rx_data[117]", "rx_data[118]", "rx_data[119]", "rx_data[120]", "rx_data[121]", "rx_data[122]", "rx_data[123]", "rx_data[124]", "rx_data[125]", "rx_data[126]", "rx_data[127]"]
reason = "RX header flags, spare and reserved bits: the receiver takes no action on the retransmit and probe flags"

[[allow]]
what   = "unread_input"
names  = ["ahb_haddr[0]", "ahb_haddr[1]", "ahb_htrans[0]"]
reason = "word accesses only: the byte lanes of the address and the SEQ/NONSEQ distinction change nothing"
