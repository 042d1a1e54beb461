# ----------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints for Gatun-SAR
# ----------------------------------------------------------------------

# Units are the library's: ps and fF.

# ======================================================================
# Clocks
# ======================================================================

# The tester shifts every chain at 100 MHz on both clock pins
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [get_clocks {core_clk fabric_clk}]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# The flow sources this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# Scan shift: every flop takes its scan input and every clock gate is open.
# Both resets are held inactive, and the reset bypass passes the pins through.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports core_rst_n]
set_case_analysis 1 [get_ports fabric_rst_n]

# ======================================================================
# Drive, load and derates
# ======================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views exist only at the typical corner, so their delays and checks
# carry 10% at every corner in place of the 5% above.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -early -cell_check 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells {*/fakeram_* */fakeregfile_*}]

# ======================================================================
# Core clock ports
# ======================================================================

# Every port gets 20% of the shift period. Budgets count from the mean clock
# arrival at the registers once the tree is built, and from the clock edge
# before.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

set core_inputs  {scan_en scan_mode sd_valid sd_data[*] ai_valid ai_data[*] rx_valid rx_data[*] ao_ready pd_ready}
set core_outputs {sd_ready ai_ready rx_ready ao_valid ao_data[*] pd_valid pd_data[*]}

# Chains 0 to 14 hold the core clock's flops and chain 15 the fabric clock's
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  lappend core_inputs  "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core_arrival -max 2000 [get_ports $core_inputs]
set_input_delay  {*}$core_arrival -min 0    [get_ports $core_inputs]
set_output_delay {*}$core_arrival -max 2000 [get_ports $core_outputs]
set_output_delay {*}$core_arrival -min 0    [get_ports $core_outputs]

# ======================================================================
# Fabric clock ports
# ======================================================================

set fabric_arrival [at_mean_arrival fabric_clk]

set fabric_inputs  {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready scan_in[15]}
set fabric_outputs {ahb_hreadyout ahb_hresp ahb_hrdata[*] scan_out[15]}

set_input_delay  {*}$fabric_arrival -max 2000 [get_ports $fabric_inputs]
set_input_delay  {*}$fabric_arrival -min 0    [get_ports $fabric_inputs]
set_output_delay {*}$fabric_arrival -max 2000 [get_ports $fabric_outputs]
set_output_delay {*}$fabric_arrival -min 0    [get_ports $fabric_outputs]

# ======================================================================
# Register handshake crossings
# ======================================================================

# No chain mixes the clocks, so shift itself never crosses. The functional
# crossings still hang on the flops' data pins, and keep the bound of the
# functional mode with their hold checks cut.

# The register file sits under the core's instance path, which is empty at
# three banks and u_core. in the four-bank derivative's wrapper
set core_path [expr {[info exists ::env(CORE_PATH)] ? $::env(CORE_PATH) : ""}]
set registers ${core_path}u_ahb_registers

# ----------------------------------------------------------------------
# Request into the core
# ----------------------------------------------------------------------

set request_first_stage [get_cells $registers.u_request_sync.first_stage*]
set request_payload     [get_cells "$registers.u_slave.request_address* $registers.u_slave.request_write*"]

# Level synchronizer, the first stage may go metastable by design
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to $request_first_stage
set_false_path -hold -from [get_clocks fabric_clk] -to $request_first_stage

# Payload held in fabric registers while the request level is in flight
set_max_delay 1000 -ignore_clock_latency -from $request_payload -to [get_clocks core_clk]
set_false_path -hold -from $request_payload -to [get_clocks core_clk]

# ----------------------------------------------------------------------
# Acknowledge into the fabric
# ----------------------------------------------------------------------

set acknowledge_first_stage [get_cells $registers.u_acknowledge_sync.first_stage*]
set read_data               [get_cells $registers.u_bank.read_data*]

# Level synchronizer, the first stage may go metastable by design
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_first_stage
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_first_stage

# Read data held in core registers while the acknowledge level is in flight
set_max_delay 1000 -ignore_clock_latency -from $read_data -to [get_clocks fabric_clk]
set_false_path -hold -from $read_data -to [get_clocks fabric_clk]
