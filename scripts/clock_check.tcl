# Clock insertion, skew and clock-path slew at the SS and FF corners, and the
# corner set-up that the back-end stages share

if {[info procs read_lefs] eq ""} {
    source [file join [file dirname [info script]] .. flow common.tcl]
}

set clock_insertion_limit 350.0
set clock_skew_limit 80.0
set corners {ss ff}

# Slow and fast corners
# The macros have one typical view, which serves both corners.
proc read_corners {} {
    define_corners {*}$::corners
    foreach lib $::slow_libs {
        read_liberty -corner ss $lib
        read_liberty -corner ff [string map {_SS_ _FF_} $lib]
    }
    source $::platform_dir/setRC.tcl
    # The platform prices clock wires at 51 ohm/um, which is M2. The tree is
    # routed on M4 to M7, so it is estimated as M5 (19 ohm/um).
    set_wire_rc -clock -layer M5
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::dont_use_cells
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

proc drives_clock {inst} {
    foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc is_clock_gate {inst} {
    string match ICG* [get_property $inst ref_name]
}

# A clock pin held by a tie cell on a register that loads nothing, as on a
# spare flip-flop. A working register with a tied clock stays a sink, so
# that it fails as unclocked.
proc tied {pin} {
    set inst [$pin instance]
    foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        foreach net [get_nets -quiet -of_objects $output] {
            if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
                || [llength [get_ports -quiet -of_objects $net]]} {
                return 0
            }
        }
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        if {[string match TIE* [get_property [$driver instance] ref_name]]} {
            return 1
        }
    }
    return 0
}

# Register and macro clock pins; clock gates belong to the tree
proc clock_sinks {} {
    set sinks {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        if {![is_clock_gate [$pin instance]] && ![tied $pin]} {
            lappend sinks $pin
        }
    }
    return $sinks
}

# Late arrival of the rising clock edge, empty where no clock arrives
proc rise_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {[regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late] && [string is double -strict $late]} {
        return $late
    }
    return ""
}

proc late_slew {pin corner} {
    with_output_to_variable text {report_slews -scenes $corner -digits 3 $pin}
    if {[regexp {\^ \S+:(\S+) v \S+:(\S+)} $text -> rise fall]
        && [string is double -strict $rise] && [string is double -strict $fall]} {
        return [expr {max($rise, $fall)}]
    }
    return ""
}

# The tightest set_max_transition -clock_path of the constraints as read
proc clock_path_slew_limit {} {
    set file [file tempfile name]
    close $file
    write_sdc -no_timestamp $name
    set channel [open $name]
    set text [read $channel]
    close $channel
    file delete $name
    set limit ""
    foreach line [split $text "\n"] {
        if {[regexp {^set_max_transition\s.*-clock_path\s+(\S+)} $line -> value]} {
            if {$limit eq "" || $value < $limit} {
                set limit $value
            }
        }
    }
    return $limit
}

# Every pin from the clock source to the sinks
proc clock_tree_pins {} {
    set pins {}
    set nets {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend nets {*}[get_nets -quiet -of_objects $source]
        }
    }
    set seen [dict create]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [get_full_name $net]]} {
            continue
        }
        dict set seen [get_full_name $net] 1
        foreach pin [get_pins -quiet -of_objects $net] {
            lappend pins $pin
            set inst [$pin instance]
            if {[get_property $pin direction] ne "input" || ![drives_clock $inst]} {
                continue
            }
            foreach output [get_pins -of_objects $inst -filter "direction == output"] {
                if {[sta::is_clock $output]} {
                    lappend nets {*}[get_nets -quiet -of_objects $output]
                }
            }
        }
    }
    return $pins
}

# Insertion and skew over the sinks at each corner, and the slew limit if
# the constraints set one. Returns the number of failures.
proc check_clocks {stage} {
    set failures 0
    if {![llength [all_clocks]]} {
        puts "clock check $stage: FAIL, no clock is defined"
        return 1
    }
    foreach clock [all_clocks] {
        if {![get_property $clock is_propagated]} {
            puts "clock check $stage: FAIL, clock [get_name $clock] is ideal"
            incr failures
        }
    }
    set sinks [clock_sinks]
    if {![llength $sinks]} {
        puts "clock check $stage: FAIL, no register or macro clock pin found"
        incr failures
    }

    foreach corner $::corners {
        set latest -1e30
        set earliest 1e30
        set latest_pin ""
        set earliest_pin ""
        set unclocked {}
        foreach pin $sinks {
            set arrival [rise_arrival $pin $corner]
            if {$arrival eq ""} {
                lappend unclocked [get_full_name $pin]
                continue
            }
            if {$arrival > $latest} {
                set latest $arrival
                set latest_pin [get_full_name $pin]
            }
            if {$arrival < $earliest} {
                set earliest $arrival
                set earliest_pin [get_full_name $pin]
            }
        }
        if {[llength $unclocked]} {
            puts "clock check $stage $corner: FAIL, [llength $unclocked] of [llength $sinks] sinks get no clock, first [lindex $unclocked 0]"
            incr failures
            continue
        }
        set skew [expr {$latest - $earliest}]
        set verdict "pass"
        if {$latest > $::clock_insertion_limit || $skew > $::clock_skew_limit} {
            set verdict "FAIL"
            incr failures
        }
        puts [format "clock check %s %s: %s, insertion %.1f ps (limit %.0f), skew %.1f ps (limit %.0f), %d sinks, latest %s, earliest %s" \
            $stage $corner $verdict $latest $::clock_insertion_limit $skew $::clock_skew_limit \
            [llength $sinks] $latest_pin $earliest_pin]
    }

    set limit [clock_path_slew_limit]
    if {$limit eq ""} {
        puts "clock check $stage: the constraints set no clock-path max transition"
        return $failures
    }
    set tree [clock_tree_pins]
    foreach corner $::corners {
        set worst 0.0
        set worst_pin ""
        set over 0
        foreach pin $tree {
            set slew [late_slew $pin $corner]
            if {$slew eq ""} {
                continue
            }
            if {$slew > $limit} {
                incr over
            }
            if {$slew > $worst} {
                set worst $slew
                set worst_pin [get_full_name $pin]
            }
        }
        set verdict [expr {$over ? "FAIL" : "pass"}]
        if {$over} {
            incr failures
        }
        puts [format "clock check %s %s: %s, clock slew %.1f ps at %s (limit %.1f), %d of %d tree pins over" \
            $stage $corner $verdict $worst $worst_pin $limit $over [llength $tree]]
    }
    return $failures
}

# Worst and total slack at each corner
proc report_corners {stage} {
    foreach scene [get_scenes *] {
        set slacks {}
        foreach side {max min} {
            set worst [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
            set total [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
            lappend slacks $worst $total
        }
        puts [format "%s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps, TNS %.1f ps" $stage [get_name $scene] {*}$slacks]
    }
}

# Stand-alone run on a stage's layout, in one mode
if {[info exists ::env(CLOCK_CHECK_LAYOUT)]} {
    set layout $::env(CLOCK_CHECK_LAYOUT)
    if {[file extension $layout] eq ".def"} {
        read_lefs
        read_def $layout
    } else {
        read_db $layout
    }
    read_corners
    set ::clock_tree_built 1
    set sdc [expr {[info exists ::env(CLOCK_CHECK_SDC)] ? $::env(CLOCK_CHECK_SDC) : $::env(FUNC_SDC)}]
    read_sdc $sdc

    set routed 0
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            set routed 1
            break
        }
    }
    if {$routed} {
        set spef [file join [file dirname $layout] [file rootname [file tail $layout]].clock_check.spef]
        extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
        write_spef $spef
        foreach corner $corners {
            read_spef -corner $corner $spef
        }
    } else {
        estimate_parasitics -placement
    }

    set failures [check_clocks [file rootname [file tail $layout]]]
    exit [expr {$failures > 0}]
}
