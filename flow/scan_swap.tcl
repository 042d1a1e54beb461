# ----------------------------------------------------------------------
# scan_swap.tcl
# Flops swapped for their scan twins
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] config.tcl]

open_stage 2_5_grid $threads_small
set block [ord::get_db_block]
set db    [ord::get_db]

# ======================================================================
# Swap
# ======================================================================

# SDFH keeps the DFFHQN's pins and adds SE and SI. swapMaster refuses a
# master with more pins, so each flop is made anew under its own name. The
# reset synchronizers' flops (DFFASRHQN) have no scan twin and stay out of
# the chains.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_swap $master]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_swap $master]]
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$flop findITerm $pin] connect $net
        }
    }
    [$flop findITerm SE] connect $scan_enable
    incr swapped
}
puts "scan_swap: $swapped flops swapped"

global_connect
save_stage 2_6_scan_swap 1
