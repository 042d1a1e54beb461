# ----------------------------------------------------------------------
# handoff_sdc.tcl
# Plain hand-off SDC of one mode, from the routed block
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] backend_config.tcl]

set mode        [setting VIEW_MODE func]
set mode_sdc    [setting VIEW_MODE_SDC constraints/$mode.sdc]
set handoff_sdc [setting VIEW_HANDOFF_SDC $view_dir/${design}_$mode.sdc]
set origin      [setting VIEW_ORIGIN "the working tree"]

# Sign-off times each corner in a session of its own and picks the
# reference register there. The hand-off file takes the slow corner's.
set reference_corner [setting VIEW_REFERENCE_CORNER SS]

# ======================================================================
# Routed block at every corner
# ======================================================================

# All corners are loaded together, for the arrival table of each
# reference register
set_thread_count $threads
read_lef $tech_lef
foreach lef [cell_views lef] {
    read_lef $lef
}
foreach master $macro_masters {
    read_lef $platform_dir/lef/$master.lef
}
define_corners {*}$view_corners
foreach corner $view_corners {
    foreach lib [concat [corner_libraries $corner] [macro_libraries]] {
        read_liberty -corner $corner $lib
    }
}
read_db $build_dir/final.odb
source $kit_dir/setRC.tcl
foreach corner $view_corners {
    read_spef -corner $corner $build_dir/final.spef
}
set ::clock_tree_built 1

# ======================================================================
# Words and values
# ======================================================================

# Splits a complete command into its words as written
proc command_words {command} {
    set words {}
    set length [string length $command]
    set index 0
    while {$index < $length} {
        while {$index < $length && [string is space [string index $command $index]]} {
            incr index
        }
        if {$index >= $length} {
            break
        }
        if {[string index $command $index] eq "\\" && [string index $command $index+1] eq "\n"} {
            incr index 2
            continue
        }
        set start $index
        set braces 0
        set brackets 0
        set quoted 0
        if {[string range $command $index $index+2] eq "\{*\}"} {
            incr index 3
        }
        set first [string index $command $index]
        if {$first eq "\{"} {
            while {$index < $length} {
                set char [string index $command $index]
                if {$char eq "\\"} {
                    incr index 2
                    continue
                }
                if {$char eq "\{"} {
                    incr braces
                } elseif {$char eq "\}"} {
                    incr braces -1
                    if {$braces == 0} {
                        incr index
                        break
                    }
                }
                incr index
            }
        } else {
            if {$first eq "\""} {
                set quoted 1
                incr index
            }
            while {$index < $length} {
                set char [string index $command $index]
                if {$char eq "\\"} {
                    incr index 2
                    continue
                }
                if {$char eq "\["} {
                    incr brackets
                } elseif {$char eq "\]"} {
                    incr brackets -1
                } elseif {$brackets > 0 && $char eq "\{"} {
                    incr braces
                } elseif {$brackets > 0 && $char eq "\}"} {
                    incr braces -1
                } elseif {$quoted && $brackets == 0 && $char eq "\""} {
                    incr index
                    break
                } elseif {!$quoted && $brackets == 0 && [string is space $char]} {
                    break
                }
                incr index
            }
        }
        lappend words [string range $command $start $index-1]
    }
    return $words
}

# Design objects as the get_ command that names them
proc object_text {objects} {
    set names {}
    foreach object $objects {
        if {![regexp {^_[0-9a-f]+_p_(\w+)$} $object -> type]} {
            return ""
        }
        dict lappend names $type [get_full_name $object]
    }
    set commands {Port get_ports Pin get_pins Instance get_cells Clock get_clocks
                  LibertyCell get_lib_cells Net get_nets}
    set parts {}
    dict for {type list} $names {
        if {![dict exists $commands $type]} {
            error "handoff_sdc: no SDC command names a $type"
        }
        set list [lsort -unique -dictionary $list]
        lappend parts "\[[dict get $commands $type] [list [join $list " "]]\]"
    }
    return [join $parts " "]
}

# Names in braces, without the inner braces that list quoting adds
proc list_text {value} {
    if {[regexp {[\s\{\}\\]} [join $value ""]]} {
        return [list $value]
    }
    return "\{[join $value " "]\}"
}

# A value as SDC words: design objects by name, anything else as a list
proc value_text {value} {
    set objects [object_text $value]
    if {$objects ne ""} {
        return $objects
    }
    if {[llength $value] == 1} {
        return [lindex $value 0]
    }
    return [list_text $value]
}

# Variables whose SDC text is known, from "set NAME [get_... literal]" or
# from a reference that was evaluated here
set known_text {}

proc variable_text {name} {
    global known_text
    if {[dict exists $known_text $name]} {
        return [dict get $known_text $name]
    }
    return [value_text [set ::$name]]
}

proc word_text {word} {
    if {[string range $word 0 2] eq "\{*\}"} {
        set inner [string range $word 3 end]
        if {[regexp {^\$(\w+)$} $inner -> name]} {
            global known_text
            if {[dict exists $known_text $name]} {
                return [dict get $known_text $name]
            }
            return [join [lmap item [set ::$name] {value_text $item}] " "]
        }
        error "handoff_sdc: cannot expand $word"
    }
    if {[string index $word 0] eq "\{"} {
        return $word
    }
    if {[regexp {^\$(\w+)$} $word -> name]} {
        return [variable_text $name]
    }
    while {[regexp -indices {\$(\w+)} $word whole name_range]} {
        set name [string range $word {*}$name_range]
        set value [set ::$name]
        set text [expr {[llength $value] == 1 ? [list [lindex $value 0]] : [list_text $value]}]
        set word [string replace $word {*}$whole $text]
    }
    return $word
}

# ======================================================================
# Reference pins
# ======================================================================

# Early and late clock arrival at a pin, at one corner
proc pin_arrival {pin clock corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        return [list $early $late]
    }
    return {}
}

# The words of at_mean_arrival as a session with the reference corner
# alone gives them: the register nearest that corner's mean arrival, ties
# broken by name
proc reference_words {clock} {
    global reference_corner
    if {[info commands ::clock_arrival::sinks] eq ""} {
        error "handoff_sdc: the sourced SDC procedures give no register arrivals in this tool"
    }
    set found [::clock_arrival::sinks $clock]
    if {![dict exists $found $reference_corner]} {
        return [list $found [list -clock $clock]]
    }
    set pins [dict get $found $reference_corner]
    set mean [::clock_arrival::mean $pins]
    set ranked {}
    dict for {pin time} $pins {
        lappend ranked [list [expr {abs($time - $mean)}] [get_full_name $pin] $pin]
    }
    set pin [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0 2]
    return [list $found [list -clock $clock -reference_pin $pin]]
}

set arrival_notes {}

proc reference_note {clock found words} {
    global view_corners arrival_notes reference_corner
    set pin [lindex $words [expr {[lsearch -exact $words -reference_pin] + 1}]]
    set lines [list "" "# $clock budgets count from the clock pin of [get_full_name [$pin instance]]," \
                    "# the register nearest the mean arrival at $reference_corner. Its arrival and the mean" \
                    "# over the registers, in ps from the clock port:" \
                    "#" \
                    [format "#   %-8s %8s %8s %8s" corner early late mean]]
    foreach corner $view_corners {
        lassign [pin_arrival $pin $clock $corner] early late
        set mean [::clock_arrival::mean [dict get $found $corner]]
        lappend lines [format "#   %-8s %8.1f %8.1f %8.1f" $corner $early $late $mean]
        dict set arrival_notes $clock $corner [list $early $late $mean]
    }
    lappend lines "#" \
        "# Where -reference_pin cannot be read, count the delays below from the" \
        "# clock port instead. Add the late arrival of the corner to an input's -max" \
        "# and the early arrival to its -min. Subtract the early arrival from an" \
        "# output's -max and the late arrival from its -min."
    return $lines
}

# ======================================================================
# Constraints, command by command
# ======================================================================

set control_words {set source foreach lappend append unset if puts proc}
set lines {}
set pending {}

proc emit {text} {
    global lines pending
    lappend lines {*}$pending $text
    set pending {}
}

proc drop_comment_block {} {
    global pending
    while {[llength $pending] && [string match "#*" [lindex $pending end]]} {
        set pending [lrange $pending 0 end-1]
    }
}

proc handle_command {command} {
    global control_words known_text pending
    set words [command_words $command]
    set name [lindex $words 0]

    # Conditions such as the flow's tree switch are taken as evaluated, and
    # the comments above them describe the switch, not the constraint
    if {$name eq "if"} {
        drop_comment_block
        if {[llength $words] != 3} {
            error "handoff_sdc: only a plain if is taken: $command"
        }
        if {[uplevel #0 [list expr [string range [lindex $words 1] 1 end-1]]]} {
            lappend pending "# Clocks are propagated through the routed tree"
            handle_script [string trim [string range [lindex $words 2] 1 end-1]]
        }
        return
    }

    if {$name eq "set" && [llength $words] == 3} {
        set variable [lindex $words 1]
        set value [lindex $words 2]
        if {[regexp {^\[at_mean_arrival\s+(\S+)\]$} $value -> clock]} {
            lassign [reference_words $clock] found evaluated
            set ::$variable $evaluated
            dict set known_text $variable [join [lmap item $evaluated {value_text $item}] " "]
            if {"-reference_pin" in $evaluated} {
                lappend pending {*}[reference_note $clock $found $evaluated]
            }
            return
        }
        uplevel #0 $command
        if {[regexp {^\[get_\w+\s.*\]$} $value] && [string first "\$" $value] < 0} {
            dict set known_text $variable $value
        } else {
            dict unset known_text $variable
        }
        return
    }

    if {$name in $control_words} {
        if {[regexp {\m(create_\w+|set_[a-z]\w+|group_path)\M} [join [lrange $words 1 end] " "]]} {
            error "handoff_sdc: constraint inside $name: $command"
        }
        foreach {whole variable} [regexp -all -inline {\m(?:set|lappend|append|unset)\s+(\w+)} $command] {
            dict unset known_text $variable
        }
        uplevel #0 $command
        return
    }

    set text [join [lmap word $words {word_text $word}] " "]
    uplevel #0 $command
    emit $text
}

proc handle_script {script} {
    global pending
    set command ""
    foreach line [split $script "\n"] {
        if {$command eq ""} {
            set trimmed [string trim $line]
            if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
                lappend pending $trimmed
                continue
            }
        }
        append command $line "\n"
        if {[info complete $command]} {
            handle_command [string trim $command]
            set command ""
        }
    }
    if {[string trim $command] ne ""} {
        error "handoff_sdc: incomplete command at the end: $command"
    }
}

# The source's banner gives way to the hand-off file's own
set source [open $mode_sdc]
set text [read $source]
close $source
set body [regsub {^(#[^\n]*\n)+\n} $text ""]
handle_script $body
set tail $pending
set pending {}

# ======================================================================
# Hand-off file
# ======================================================================

set rule "# [string repeat - 70]"
set header [list $rule "# [file tail $handoff_sdc]" "# Plain $mode mode constraints of the routed $design" $rule "" \
    "# Generated by flow/handoff_sdc.tcl from $mode_sdc, evaluated on" \
    "# $build_dir/final.odb and its SPEF at [join $view_corners {, }]," \
    "# from $origin." \
    "# Nothing is sourced. Edit the source SDC, not this file." ""]

# Blank lines run together where the control commands were left out
set output [open $handoff_sdc w]
set previous ""
foreach line [concat $header $lines $tail] {
    if {$line eq "" && $previous eq ""} {
        continue
    }
    puts $output $line
    set previous $line
}
close $output

# Arrivals for the check of the timing models
file mkdir $view_dir/work
set arrivals [open $view_dir/work/arrival_$mode.txt w]
dict for {clock corners} $arrival_notes {
    dict for {corner figures} $corners {
        puts $arrivals [format "%s %s %.3f %.3f %.3f" $clock $corner {*}$figures]
        puts [format "views: %s %s %s reference early %.1f late %.1f, mean %.1f ps" \
            $mode $clock $corner {*}$figures]
    }
}
close $arrivals
puts "views: wrote $handoff_sdc from $mode_sdc"
