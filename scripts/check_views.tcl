# tru's LEF and Liberty views as the modem top reads them, against the block's own timing

source [file join [file dirname [info script]] .. flow views_common.tcl]

set corner $::env(VIEWS_CORNER)
set block_timing $::env(VIEWS_BLOCK_TIMING)

# Port budgets of the specification (ps), counted from the mean clock
# arrival at the block's registers. The scan ports take the spectra's budget.
set budgets {
    smp0_* 425 smp1_* 425
    dec_* 470
    cfg_valid 515 cfg_data* 515 sts_ready 515
    spec_* 470
    cfg_ready 515 sts_valid 515 sts_data* 515
    scan_in* 470 scan_out* 470
}
if {[info exists ::env(VIEWS_PORT_BUDGETS)] && $::env(VIEWS_PORT_BUDGETS) ne ""} {
    set budgets $::env(VIEWS_PORT_BUDGETS)
}

# The clock, rst_n with its own max-delay exception and scan_en, a constant
# in operation, are only checked for presence.
set unbudgeted {clk rst_n scan_en}

# The model lists the supplies as plain inputs
set supplies {VDD VSS}

# Environment of tru_common.sdc
set clock_period 941
if {[info exists ::env(VIEWS_CLOCK_PERIOD)] && $::env(VIEWS_CLOCK_PERIOD) ne ""} {
    set clock_period $::env(VIEWS_CLOCK_PERIOD)
}
set setup_uncertainty 28
set hold_uncertainty 8
set driver BUFx4_ASAP7_75t_R
set output_load 4

proc budget {port} {
    dict for {pattern value} $::budgets {
        if {[string match $pattern $port]} {
            return $value
        }
    }
    return ""
}

# Early and late arrival of the rising clock at a pin
proc rise_arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 3 [get_pins $pin]]
    if {![regexp {\(\S+ \^\) r (\S+):(\S+)} $text -> early late]
        || ![string is double -strict $early] || ![string is double -strict $late]} {
        error "check views: no clock arrives at $pin"
    }
    list $early $late
}

# Reference pin of each port's delays, as the constraints resolved it
proc reference_pins {} {
    set file [file tempfile name]
    close $file
    write_sdc -no_timestamp $name
    set channel [open $name]
    set text [read $channel]
    close $channel
    file delete $name
    set references {}
    foreach line [split $text "\n"] {
        if {![regexp {^set_(?:input|output)_delay\s.*\[get_ports \{([^\}]+)\}\]$} $line -> port]} {
            continue
        }
        set pin ""
        regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> pin
        if {[dict exists $references $port] && [dict get $references $port] ne $pin} {
            error "check views: $port has delays against two references"
        }
        dict set references $port $pin
    }
    return $references
}

# Block timing
# The views' netlist and parasitics with the func constraints, then without
# their derates, which write_timing_model sets aside while it measures. One
# line a port: name, direction, setup and hold slack, the same without
# derates, and the clock arrival (early, late) that its budget counts from.
if {$::env(VIEWS_CHECK_PART) eq "block"} {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_lefs
    read_verilog $views_dir/tru.v
    link_design tru
    read_spef $views_dir/tru_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env(FUNC_SDC)

    set references [reference_pins]
    set slacks {}
    foreach port [get_ports *] {
        dict set slacks [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
    }
    set derated [list [sta::worst_slack -max] [sta::worst_slack -min]]

    unset_timing_derate
    set arrivals {}
    set lines {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set early 0
        set late 0
        if {![dict exists $references $name]} {
            set early -
            set late -
        } elseif {[set pin [dict get $references $name]] ne ""} {
            if {![dict exists $arrivals $pin]} {
                dict set arrivals $pin [rise_arrivals $pin]
            }
            lassign [dict get $arrivals $pin] early late
        }
        lappend lines [join [list $name [get_property $port direction] {*}[dict get $slacks $name] \
            [get_property $port slack_max] [get_property $port slack_min] $early $late] "\t"]
    }
    set channel [open $block_timing w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [format "block timing %s: %d ports, setup WNS %.1f ps, hold WNS %.1f ps, without derates %.1f ps and %.1f ps, reference %s" \
        $corner [llength $lines] {*}$derated [sta::worst_slack -max] [sta::worst_slack -min] [dict keys $arrivals]]
    exit 0
}

# Modem top
set ports {}
set channel [open $block_timing]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line "\t"] name direction setup hold nominal_setup nominal_hold early late
    dict set ports $name [dict create direction $direction setup $setup hold $hold \
        nominal_setup $nominal_setup nominal_hold $nominal_hold early $early late $late]
}
close $channel

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty $::env(VIEWS_LIB)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(VIEWS_LEF)

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check views $::corner: FAIL, $message"
}

# Ports of each view
set lef_pins {}
set lef_supplies {}
set master [[ord::get_db] findMaster tru]
if {$master eq "NULL"} {
    fail "the LEF has no macro tru"
} else {
    foreach mterm [$master getMTerms] {
        if {![llength [$mterm getMPins]]} {
            continue
        }
        if {[$mterm getSigType] in {POWER GROUND}} {
            lappend lef_supplies [$mterm getName]
        } else {
            lappend lef_pins [$mterm getName]
        }
    }
}
foreach name $supplies {
    if {$name ni $lef_supplies} {
        fail "supply $name is missing from the LEF"
    }
}
set lib_pins {}
set cell [get_lib_cells -quiet */tru]
if {[llength $cell] != 1} {
    fail "the Liberty views hold [llength $cell] cells named tru"
} else {
    foreach pin [get_lib_pins -quiet [get_full_name $cell]/*] {
        if {![$pin is_bus] && [get_name $pin] ni $supplies} {
            lappend lib_pins [get_name $pin]
        }
    }
}
foreach name [dict keys $ports] {
    if {$name ni $lef_pins} {
        fail "$name is missing from the LEF"
    }
    if {$name ni $lib_pins} {
        fail "$name is missing from the Liberty model"
    }
    if {$name ni $unbudgeted && [budget $name] eq ""} {
        fail "$name has no budget"
    }
}
foreach name [lsort -unique [concat $lef_pins $lib_pins]] {
    if {![dict exists $ports $name]} {
        fail "$name of the views is no port of the block"
    }
}
if {[llength $failures]} {
    puts "check views $corner: FAIL, [llength $failures] port faults, so the top level is not timed"
    exit 1
}

read_verilog $::env(VIEWS_TOP)
link_design modem_top
foreach name [dict keys $ports] {
    if {![llength [get_ports -quiet $name]]} {
        fail "modem_top has no port $name"
    }
}
if {[llength $failures]} {
    puts "check views $corner: FAIL, modem_top does not wire out every port"
    exit 1
}

create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load $output_load [all_outputs]
set_case_analysis 0 [get_ports scan_en]

# write_timing_model measures the block without its derates, so the top
# level adds none. Each budget counts from the block's reference pin, at the
# late clock arrival for setup and the early one for hold, both without
# derates.
dict for {name port} $ports {
    set value [budget $name]
    if {$value eq "" || $name in $unbudgeted} {
        continue
    }
    set late [dict get $port late]
    set early [dict get $port early]
    if {[dict get $port direction] eq "input"} {
        set_input_delay -clock clk -max [expr {$value + $late}] [get_ports $name]
        set_input_delay -clock clk -min $early [get_ports $name]
    } else {
        set_output_delay -clock clk -max [expr {$value - $late}] [get_ports $name]
        set_output_delay -clock clk -min [expr {-$early}] [get_ports $name]
    }
}

# Port slacks
# Setup of every port and hold of every input are held to the block's slack
# without derates. An output has a single arc, the late clock-to-output,
# which serves hold as well, so output hold is only reported.
set tolerance $::env(VIEWS_TOLERANCE)
set timed 0
set worst_difference {0.0 ""}
set worst_derate {0.0 ""}
set worst_output_hold {0.0 ""}
dict for {name port} $ports {
    if {[budget $name] eq "" || $name in $unbudgeted} {
        continue
    }
    incr timed
    set direction [dict get $port direction]
    foreach check {setup hold} property {slack_max slack_min} {
        set block [dict get $port $check]
        set nominal [dict get $port nominal_$check]
        set top [get_property [get_ports $name] $property]
        if {![string is double -strict $top]} {
            fail "$name has no $check arc in the model"
            continue
        }
        if {![string is double -strict $block] || ![string is double -strict $nominal]} {
            fail "$name has no $check path in the block"
            continue
        }
        if {$block < 0} {
            fail [format "%s %s slack %.1f ps in the block" $name $check $block]
        }
        if {$top < 0} {
            fail [format "%s %s slack %.1f ps at the top level" $name $check $top]
        }
        set difference [expr {$top - $nominal}]
        if {$direction eq "output" && $check eq "hold"} {
            if {$difference > [lindex $worst_output_hold 0]} {
                set worst_output_hold [list $difference $name]
            }
            continue
        }
        if {abs($difference) > abs([lindex $worst_difference 0])} {
            set worst_difference [list $difference "$name $check"]
        }
        if {$direction eq "input" && $nominal - $block > [lindex $worst_derate 0]} {
            set worst_derate [list [expr {$nominal - $block}] "$name $check"]
        }
        if {abs($difference) > $tolerance} {
            fail [format "%s %s slack %.1f ps against the block's %.1f ps without derates (%+.1f ps, tolerance %s ps)" \
                $name $check $top $nominal $difference $tolerance]
        }
    }
}

set verdict [expr {[llength $failures] ? "FAIL" : "pass"}]
puts [format "check views %s: %s, %d ports timed, worst difference %+.1f ps (%s), tolerance %s ps, derates left out of the inputs up to %.1f ps (%s), output hold read up to %.1f ps better (%s)" \
    $corner $verdict $timed {*}$worst_difference $tolerance {*}$worst_derate {*}$worst_output_hold]
exit [expr {[llength $failures] > 0}]
