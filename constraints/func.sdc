# ----------------------------------------------------------------------
# func.sdc
# Functional mode constraints for Gatun-SAR
# ----------------------------------------------------------------------

# Units are the library's: ps and fF.

# ======================================================================
# Clocks
# ======================================================================

create_clock -name core_clk   -period 1000 [get_ports core_clk]
create_clock -name fabric_clk -period 2500 [get_ports fabric_clk]

set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -setup 75 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# The flow sources this file again once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ======================================================================
# Mode
# ======================================================================

# Functional operation: scan shift and the reset bypass are both off
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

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
# Core clock interfaces
# ======================================================================

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the clock edge before.
source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival core_clk]

# ----------------------------------------------------------------------
# Send descriptors in
# ----------------------------------------------------------------------

set_input_delay  {*}$core_arrival -max 400 [get_ports {sd_valid sd_data[*]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {sd_valid sd_data[*]}]
set_output_delay {*}$core_arrival -max 400 [get_ports sd_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports sd_ready]

# ----------------------------------------------------------------------
# ACK/NACK in
# ----------------------------------------------------------------------

set_input_delay  {*}$core_arrival -max 450 [get_ports {ai_valid ai_data[*]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {ai_valid ai_data[*]}]
set_output_delay {*}$core_arrival -max 450 [get_ports ai_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports ai_ready]

# ----------------------------------------------------------------------
# RX headers in
# ----------------------------------------------------------------------

set_input_delay  {*}$core_arrival -max 500 [get_ports {rx_valid rx_data[*]}]
set_input_delay  {*}$core_arrival -min 0   [get_ports {rx_valid rx_data[*]}]
set_output_delay {*}$core_arrival -max 500 [get_ports rx_ready]
set_output_delay {*}$core_arrival -min 0   [get_ports rx_ready]

# ----------------------------------------------------------------------
# ACK/NACK out
# ----------------------------------------------------------------------

set_output_delay {*}$core_arrival -max 500 [get_ports {ao_valid ao_data[*]}]
set_output_delay {*}$core_arrival -min 0   [get_ports {ao_valid ao_data[*]}]
set_input_delay  {*}$core_arrival -max 500 [get_ports ao_ready]
set_input_delay  {*}$core_arrival -min 0   [get_ports ao_ready]

# ----------------------------------------------------------------------
# Packet descriptors out
# ----------------------------------------------------------------------

set_output_delay {*}$core_arrival -max 350 [get_ports {pd_valid pd_data[*]}]
set_output_delay {*}$core_arrival -min 0   [get_ports {pd_valid pd_data[*]}]
set_input_delay  {*}$core_arrival -max 350 [get_ports pd_ready]
set_input_delay  {*}$core_arrival -min 0   [get_ports pd_ready]

# ----------------------------------------------------------------------
# Scan on the core clock
# ----------------------------------------------------------------------

# Chains 0 to 14 hold the core clock's flops and chain 15 the fabric clock's.
# The straps get a budget too, for the flow's runs that leave them free.
set core_scan_in  {scan_en scan_mode}
set core_scan_out {}
foreach chain {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_arrival -max 200 [get_ports $core_scan_in]
set_input_delay  {*}$core_arrival -min 0   [get_ports $core_scan_in]
set_output_delay {*}$core_arrival -max 200 [get_ports $core_scan_out]
set_output_delay {*}$core_arrival -min 0   [get_ports $core_scan_out]

# ======================================================================
# Fabric clock interfaces
# ======================================================================

set fabric_arrival [at_mean_arrival fabric_clk]

# ----------------------------------------------------------------------
# AHB-Lite
# ----------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata[*]}]

set_input_delay  {*}$fabric_arrival -max 1100 $ahb_inputs
set_input_delay  {*}$fabric_arrival -min 0    $ahb_inputs
set_output_delay {*}$fabric_arrival -max 1100 $ahb_outputs
set_output_delay {*}$fabric_arrival -min 0    $ahb_outputs

# ----------------------------------------------------------------------
# Scan on the fabric clock
# ----------------------------------------------------------------------

set_input_delay  {*}$fabric_arrival -max 500 [get_ports {scan_in[15]}]
set_input_delay  {*}$fabric_arrival -min 0   [get_ports {scan_in[15]}]
set_output_delay {*}$fabric_arrival -max 500 [get_ports {scan_out[15]}]
set_output_delay {*}$fabric_arrival -min 0   [get_ports {scan_out[15]}]

# ======================================================================
# Resets
# ======================================================================

# Each reset pin reaches only the asynchronous clear of its synchronizers, one
# in each clock domain. Recovery is bounded to one core period from the pin,
# and removal is cut because the synchronizer takes the release.
set_max_delay 1000 -ignore_clock_latency -from [get_ports {core_rst_n fabric_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n fabric_rst_n}]

# ======================================================================
# Register handshake crossings
# ======================================================================

# The two clocks stay timed together, so any crossing that is not listed here
# shows up as a failing path. Each listed crossing is bounded to one core period
# without clock latency, and its hold check is cut.

# The register file sits under the core's instance path, which is empty at
# three banks and u_core. in the four-bank derivative's wrapper
set core_path [expr {[info exists ::env(CORE_PATH)] ? $::env(CORE_PATH) : ""}]
set registers ${core_path}u_ahb_registers

# ----------------------------------------------------------------------
# Request level into the core
# ----------------------------------------------------------------------

set request_first_stage [get_cells $registers.u_request_sync.first_stage*]

# Level synchronizer, the first stage may go metastable by design
set_max_delay 1000 -ignore_clock_latency -from [get_clocks fabric_clk] -to $request_first_stage
set_false_path -hold -from [get_clocks fabric_clk] -to $request_first_stage

# ----------------------------------------------------------------------
# Request payload into the core
# ----------------------------------------------------------------------

set request_payload [get_cells "$registers.u_slave.request_address* $registers.u_slave.request_write*"]

# Address, write flag and write data are loaded on the edge that raises the
# request and held until the next access. The core captures them on its third
# edge after the request rises, behind the two synchronizer stages.
set_max_delay 1000 -ignore_clock_latency -from $request_payload -to [get_clocks core_clk]
set_false_path -hold -from $request_payload -to [get_clocks core_clk]

# ----------------------------------------------------------------------
# Acknowledge level into the fabric
# ----------------------------------------------------------------------

set acknowledge_first_stage [get_cells $registers.u_acknowledge_sync.first_stage*]

# Level synchronizer, the first stage may go metastable by design
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to $acknowledge_first_stage
set_false_path -hold -from [get_clocks core_clk] -to $acknowledge_first_stage

# ----------------------------------------------------------------------
# Read data into the fabric
# ----------------------------------------------------------------------

set read_data [get_cells $registers.u_bank.read_data*]

# Read data is loaded on the edge that raises the acknowledge and held until
# the next access. The fabric captures it on its third edge after the
# acknowledge rises, behind the two synchronizer stages.
set_max_delay 1000 -ignore_clock_latency -from $read_data -to [get_clocks fabric_clk]
set_false_path -hold -from $read_data -to [get_clocks fabric_clk]
