# tru's LEF and Liberty models as the modem top reads them, against the block's own timing

source [file join [file dirname [info script]] .. flow views_common.tcl]

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set block_timing $::env(VIEWS_BLOCK_TIMING)

# Port budgets of the specification (ps), counted from the mean clock
# arrival at the block's registers. The scan ports take the spectra's budget
# in func mode and 2 ns in shift mode, like scan_en there.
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
if {$mode eq "shift"} {
    foreach pattern {scan_en scan_in* scan_out*} {
        dict set budgets $pattern 2000
    }
}

# The clock and the ports held by case analysis, and in func mode rst_n
# with its own max-delay exception, are only checked for presence.
set unbudgeted [dict get {func {clk rst_n scan_en} shift {clk rst_n}} $mode]

# The model lists the supplies as plain inputs
set supplies {VDD VSS}

# Environment of the mode's constraints
set clock_period 941
if {[info exists ::env(VIEWS_CLOCK_PERIOD)] && $::env(VIEWS_CLOCK_PERIOD) ne ""} {
    set clock_period $::env(VIEWS_CLOCK_PERIOD)
}
if {$mode eq "shift"} {
    set clock_period 10000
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

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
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
# The views' netlist and parasitics with the mode's constraints, the
# session whose worst slacks are sign-off's. One line a port: name,
# direction, setup and hold slack, and the clock arrival (early, late) at
# the register that its budget counts from.
if {$::env(VIEWS_CHECK_PART) eq "block"} {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_lefs
    read_verilog $views_dir/tru.v
    link_design tru
    read_spef $views_dir/tru_$corner.spef
    set ::clock_tree_built 1
    read_sdc $::env([string toupper $mode]_SDC)

    set references [reference_pins]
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
        set slacks [lmap property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {get_property $port $property}]
        set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
        if {![llength [find_timing_paths $side $port -path_delay min_max]]} {
            set slacks {INF INF INF INF}
        }
        lappend lines [join [list $name [get_property $port direction] {*}$slacks $early $late] "\t"]
    }
    set channel [open $block_timing w]
    puts $channel [join $lines "\n"]
    close $channel
    puts [format "block timing %s %s: %d ports, setup WNS %.1f ps, hold WNS %.1f ps, reference %s" \
        $mode $corner [llength $lines] [sta::worst_slack -max] [sta::worst_slack -min] [dict keys $arrivals]]
    exit 0
}

# Modem top
set ports {}
set channel [open $block_timing]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign [split $line "\t"] name direction setup_rise setup_fall hold_rise hold_fall early late
    dict set ports $name [dict create direction $direction setup_rise $setup_rise setup_fall $setup_fall \
        hold_rise $hold_rise hold_fall $hold_fall early $early late $late]
}
close $channel

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_liberty -max $::env(VIEWS_LIB_LATE)
read_liberty -min $::env(VIEWS_LIB_EARLY)
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(VIEWS_LEF)

set failures {}
proc fail {message} {
    lappend ::failures $message
    puts "check views $::mode $::corner: FAIL, $message"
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
set library_pins {}
foreach side {early late} {
    set cells [get_lib_cells -quiet tru_${mode}_${corner}_$side/tru]
    if {[llength $cells] != 1} {
        fail "the $side model holds no cell tru in a library tru_${mode}_${corner}_$side"
        continue
    }
    set pins {}
    foreach pin [get_lib_pins -quiet [get_full_name $cells]/*] {
        if {![$pin is_bus] && [get_name $pin] ni $supplies} {
            lappend pins [get_name $pin]
        }
    }
    dict set library_pins $side [lsort $pins]
}
if {[dict size $library_pins] == 2 && [dict get $library_pins early] ne [dict get $library_pins late]} {
    fail "the early and late models have different pins"
}
set lib_pins [lsort -unique [concat {*}[dict values $library_pins]]]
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
    puts "check views $mode $corner: FAIL, [llength $failures] port faults, so the top level is not timed"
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
    puts "check views $mode $corner: FAIL, modem_top does not wire out every port"
    exit 1
}

# The mode's clock and neighbours
create_clock -name clk -period $clock_period [get_ports clk]
set_propagated_clock [get_clocks clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks clk]
set_clock_uncertainty -hold $hold_uncertainty [get_clocks clk]
set_driving_cell -lib_cell $driver -pin Y [all_inputs]
set_load $output_load [all_outputs]
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
} else {
    set_case_analysis 1 [get_ports rst_n]
}

# The top derates its own cells and wires. The model holds the block's.
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set model_cells [get_lib_cells tru_${mode}_${corner}_*/tru]
foreach kind {-cell_delay -cell_check} {
    set_timing_derate $kind -early 1.0 $model_cells
    set_timing_derate $kind -late 1.0 $model_cells
}

# Each budget counts from the block's reference register, at its late clock
# arrival for setup and its early one for hold.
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
# Setup and hold of every port, rising and falling, lie at most the tolerance below the block's
# and at most the optimism bound above it.
set tolerance $::env(VIEWS_TOLERANCE)
set optimism $::env(VIEWS_OPTIMISM)
set timed 0
set worst_low {0.0 ""}
set worst_high {0.0 ""}
dict for {name port} $ports {
    if {[budget $name] eq "" || $name in $unbudgeted} {
        continue
    }
    incr timed
    foreach check {setup_rise setup_fall hold_rise hold_fall} \
            property {slack_max_rise slack_max_fall slack_min_rise slack_min_fall} {
        set block [dict get $port $check]
        set top [get_property [get_ports $name] $property]
        if {![finite $top]} {
            fail "$name has no [lindex [split $check _] 0] arc in the model ($check)"
            continue
        }
        if {![finite $block]} {
            fail "$name has no $check path in the block"
            continue
        }
        if {$block < 0} {
            fail [format "%s %s slack %.1f ps in the block" $name $check $block]
        }
        if {$top < 0} {
            fail [format "%s %s slack %.1f ps at the top level" $name $check $top]
        }
        set difference [expr {$top - $block}]
        if {$difference < [lindex $worst_low 0]} {
            set worst_low [list $difference "$name $check"]
        }
        if {$difference > [lindex $worst_high 0]} {
            set worst_high [list $difference "$name $check"]
        }
        if {$difference < -$tolerance || $difference > $optimism} {
            fail [format "%s %s slack %.1f ps against the block's %.1f ps (%+.1f ps, bounds -%s and +%s ps)" \
                $name $check $top $block $difference $tolerance $optimism]
        }
    }
}

set verdict [expr {[llength $failures] ? "FAIL" : "pass"}]
puts [format "check views %s %s: %s, %d ports timed, model against block from %+.1f ps (%s) to %+.1f ps (%s), bounds -%s and +%s ps, setup WNS %.1f ps, hold WNS %.1f ps" \
    $mode $corner $verdict $timed {*}$worst_low {*}$worst_high $tolerance $optimism [sta::worst_slack -max] [sta::worst_slack -min]]
exit [expr {[llength $failures] > 0}]
