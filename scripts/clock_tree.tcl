# ----------------------------------------------------------------------
# clock_tree.tcl
# Clock arrival at every register, one corner
# ----------------------------------------------------------------------

# Each register clock pin gives a line 'sink CLOCK LATENCY KIND PIN', in
# the time unit that the closing 'units' line states. KIND is port for a
# register on a port path, else register or macro.

set out [open $::env(CLOCK_TREE_OUT) w]

# ======================================================================
# Design
# ======================================================================

foreach lef $::env(CLOCK_TREE_LEFS) {
  read_lef $lef
}
foreach lib $::env(CLOCK_TREE_LIBS) {
  read_liberty $lib
}
read_def $::env(CLOCK_TREE_DEF)

# The committed constraints, read as after the tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_TREE_SDC)
set_propagated_clock [all_clocks]

if {$::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
  puts $out "parasitics spef"
} else {
  source $::env(CLOCK_TREE_RC)
  estimate_parasitics -placement
  puts $out "parasitics placement"
}

# ======================================================================
# Registers on port paths
# ======================================================================

set port_cells {}
foreach pattern $::env(CLOCK_TREE_PORTS) {
  set inputs  [get_ports -quiet -filter "direction == input" $pattern]
  set outputs [get_ports -quiet -filter "direction == output" $pattern]
  set ends {}
  if {[llength $inputs]} {
    set ends [get_fanout -from $inputs -endpoints_only -flat]
  }
  if {[llength $outputs]} {
    lappend ends {*}[get_fanin -to $outputs -startpoints_only -flat]
  }
  foreach object $ends {
    if {[$object is_top_level_port]} {
      continue
    }
    dict set port_cells [get_full_name [get_cells -of_objects $object]] 1
  }
}

# ======================================================================
# Clock arrivals
# ======================================================================

proc macro_master {master} {
  foreach pattern $::env(CLOCK_TREE_MACROS) {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# Latency is taken midway between the early and the late arrival, so that
# the derates in the constraints do not count as skew.
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $out "clock $name [get_property $clock period]"
  foreach pin [all_registers -rise_clock $name -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {$early eq "" || $late eq ""} {
      puts $out "unclocked $name [get_full_name $pin]"
      continue
    }
    set cell [get_cells -of_objects $pin]
    set kind register
    set master [get_property $cell ref_name]
    if {[macro_master $master]} {
      set kind macro
    } elseif {[dict exists $port_cells [get_full_name $cell]]} {
      set kind port
    }
    puts $out "sink $name [expr {($early + $late) / 2.0}] $kind [get_full_name $pin]"
  }
}

puts $out "units [sta::unit_scale time]"
puts $out "end"
close $out
