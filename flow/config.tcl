# ----------------------------------------------------------------------
# config.tcl
# Layout settings by stage
# ----------------------------------------------------------------------

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ======================================================================
# Design
# ======================================================================

set design          [setting DESIGN gatun_sar]
set build_dir       [setting BUILD_DIR build/$design]
set kit_dir         [setting KIT_DIR build/kit]
set platform_dir    [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set threads         [setting PNR_THREADS 8]
set threads_small   2
set func_sdc        [setting FUNC_SDC constraints/func.sdc]

set tech_lef        $kit_dir/asap7_tech_m7.lef
set cell_lefs       [list $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef]
set macro_masters   {fakeram_256x128 fakeram_256x64 fakeregfile_128x64 fakeregfile_64x64}
set lib_files       [setting LIB_FILES ""]
set macro_lib_files [setting MACRO_LIB_FILES ""]

set power_net       VDD
set ground_net      VSS
set site            asap7sc7p5t

# ======================================================================
# Tool hooks
# ======================================================================

# Steps that only the installed layout tool offers are kept with the tools
# and sourced, in the caller's scope, where a stage names them
set hook_dir [file normalize [file join [file dirname [info script]] .. tools hooks]]

proc run_hook {name} {
    global hook_dir
    set path [file join $hook_dir $name.tcl]
    if {![file exists $path]} {
        return 0
    }
    uplevel 1 [list source $path]
    return 1
}

# Design repair that also covers the nets of ports under case analysis,
# where the tool offers it. scan_en is held in both modes, so its buffer
# tree would otherwise keep the slews of placement once it is routed.
proc repair_all_nets {} {
    if {![uplevel 1 [list run_hook repair_case_ports]]} {
        uplevel 1 repair_design
    }
}

# ======================================================================
# Floorplan
# ======================================================================

# The outline is an L, a W by W/2 box whose north-east corner (0.4 W by
# 0.5 H) is notched for the neighbouring block
set outline_width   [setting OUTLINE_W 324]
set outline_height  [expr {$outline_width / 2.0}]
set notch_x         [expr {0.6 * $outline_width}]
set notch_y         [expr {0.5 * $outline_height}]

# The core sits one row height inside the die, so that rails and straps
# at its edge stay inside the outline that the neighbours abut
set core_margin     0.27

# ======================================================================
# Macros
# ======================================================================

set pin_keepout     14.0
set channel_min     10.0
set channel_pair    14.0
set channel_send    14.0
set corner_gap      14.0

# The context SRAM's lowest M4 pin stood 48 nm above the bitmap's M4
# obstruction when the two abutted, against 72 nm of wide-metal spacing
set column_gap      0.27

# Groups are found by master and by a pattern on the instance name
set macro_groups {
    send_table  fakeram_256x128     {*send*}
    bitmap      fakeram_256x128     {*bitmap*}
    context     fakeram_256x64      {*context*}
    path_table  fakeregfile_128x64  {*path*}
    loss_table  fakeregfile_128x64  {*loss*}
    in_queue    fakeregfile_64x64   {*in_queue*}
    out_queue   fakeregfile_64x64   {*out_queue*}
}

# ======================================================================
# Pins
# ======================================================================

# Edges run west to east or south to north. The notch edge is the notch's
# south side, over the south-east leg. Each group is spread evenly over its
# span, packed at its pitch from one end of the edge, or centred on
# pin_centre.
set pin_corner      10.0
set pin_layer_h     M5
set pin_layer_v     M4
set pin_track       0.048
set pin_groups {
    west   spread  0       {ai_* sd_*}
    north  centre  0.144   {core_clk}
    north  start   0.144   {core_rst_n fabric_clk fabric_rst_n scan_* ahb_*}
    south  start   0.336   {rx_*}
    south  end     0.288   {ao_*}
    notch  spread  0       {pd_*}
}

# The core clock enters above the centroid of its registers (x = 130 um at
# placement), so the trunk runs straight down to the tree's first branch
# and the insertion delay loses the run along the north edge.
set pin_centre      130.0

# Ports of each group in edge order, bus bits by index
proc pin_group_ports {block patterns} {
    set ports {}
    foreach pattern $patterns {
        set found {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $pattern $name] && $name ni $ports} {
                lappend found $name
            }
        }
        lappend ports {*}[lsort -dictionary $found]
    }
    return $ports
}

# Spans {edge low high ports} along each edge, from the outline
proc pin_spans {block} {
    global pin_groups pin_corner pin_track outline_width outline_height notch_x pin_centre
    set spans {}
    foreach {edge mode pitch patterns} $pin_groups {
        set ports [pin_group_ports $block $patterns]
        switch $edge {
            west    { set low $pin_corner; set high [expr {$outline_height - $pin_corner}] }
            north   { set low $pin_corner; set high [expr {$notch_x - $pin_corner}] }
            south   { set low $pin_corner; set high [expr {$outline_width - $pin_corner}] }
            notch   { set low [expr {$notch_x + $pin_corner}]; set high [expr {$outline_width - $pin_corner}] }
        }
        set length [expr {[llength $ports] * $pitch}]
        switch $mode {
            start   { set high [expr {$low + $length}] }
            end     { set low [expr {$high - $length}] }
            centre  {
                set low  [expr {$pin_centre - $length / 2.0}]
                set high [expr {$pin_centre + $length / 2.0}]
            }
        }
        lappend spans [list $edge $low $high $ports]
    }
    return $spans
}

# True when pins of the edge come within the margin of [low, high]
proc pins_near {block edge low high {margin 2.0}} {
    foreach span [pin_spans $block] {
        lassign $span span_edge span_low span_high
        if {$span_edge eq $edge && $span_low < $high + $margin && $span_high > $low - $margin} {
            return 1
        }
    }
    return 0
}

# ======================================================================
# Taps
# ======================================================================

set tap_cell        TAPCELL_ASAP7_75t_L
set tap_distance    25
set row_halo        1.0

# ======================================================================
# Grid
# ======================================================================

# The M7 pitch keeps every point within 4.3 um of a strap of each net. At
# 11.52 um the out queue, flush with the east edge, lay 10 um from the
# nearest VSS strap. Straps take about 16 % of the M7 tracks (limit 25 %)
# and 8 % of the M6 tracks (limit 15 %). Straps of twice this width on M6
# cut the drop a little further, but the routed clock skew rose from 41 to
# 62 ps with them.
set rail_width      0.018
set m5_width        0.12
set m5_pitch        5.4
set m5_offset       0.3
set m6_width        0.288
set m6_pitch        12.0
set m6_offset       1.0
set m7_width        0.544
set m7_pitch        8.64
set m7_offset       2.0

# V6 cuts stand 0.046 um apart at this pitch, as the deck's spacing rule
# needs. The generated default leaves them closer.
set v6_cut_pitch    {0.078 0.078}
set grid_halo       1.0

# The register files draw their current through M4 bars 0.096 um wide, so
# the drop along a bar to the next M5 strap of its net set the block's
# worst drop. Their own M5 straps stand at a fifth of the core pitch.
set regfile_masters  {fakeregfile_128x64 fakeregfile_64x64}
set regfile_m5_width 0.216
set regfile_m5_pitch 1.08
set regfile_m5_offset 0.3

# ======================================================================
# Scan
# ======================================================================

# Chains 0 to 14 take the core clock's flops and chain 15 the fabric
# clock's, so that no chain mixes domains
set scan_clock_chains {
    core_clk    {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14}
    fabric_clk  {15}
}
set sync_first_stage    {*first_stage*}
set scan_swap {
    DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
    DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
    DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
}
set scan_enable_buffer  BUFx4_ASAP7_75t_L
set scan_enable_fanout  24

# ======================================================================
# Placement
# ======================================================================

set place_density   0.60
set signal_layers   M2-M7
set clock_layers    M4-M7
set dont_use_cells  [setting DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}]

# ======================================================================
# Loading and saving
# ======================================================================

proc load_libraries {} {
    global tech_lef cell_lefs platform_dir macro_masters lib_files macro_lib_files
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    foreach lib [concat $lib_files $macro_lib_files] {
        read_liberty $lib
    }
}

proc open_stage {name {count ""}} {
    global build_dir threads
    set_thread_count [expr {$count eq "" ? $threads : $count}]
    load_libraries
    read_db $build_dir/$name.odb
}

proc save_stage {name {with_def 0}} {
    global build_dir
    write_db $build_dir/$name.odb
    if {$with_def} {
        write_def $build_dir/$name.def
    }
}

proc read_timing {} {
    global func_sdc kit_dir
    read_sdc $func_sdc
    source $kit_dir/setRC.tcl
}
