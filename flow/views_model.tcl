# Early and late Liberty models of tru at one corner and mode

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
set stage [file rootname [file tail $::env(VIEWS_LAYOUT)]]
set sdc $::env([string toupper $mode]_SDC)
set netlist [expr {[info exists ::env(VIEWS_MODEL_NETLIST)] ? $::env(VIEWS_MODEL_NETLIST) : "$views_dir/tru.v"}]
set out_dir [expr {[info exists ::env(VIEWS_MODEL_DIR)] ? $::env(VIEWS_MODEL_DIR) : $views_dir}]

# Table axes (ps, fF)
set data_slews {5 10 20 40 80 160 320}
set clock_slews {10 20 40 80 160}
set loads {1 2 4 8 16 32 64}

# An output's tables take its load as lumped at the pin. Behind a long top
# wire the real driver sees less of it, and at SS its hold then reads up to
# 3.4 ps better on the model than flat above 24 fF (the two-instance top),
# so the outputs' limit stays there, inside the tables.
set output_load_limit 24

# Ports without an arc by design: held by case analysis, or rst_n, whose
# wire has a max-delay exception of its own
set untimed [dict get {func {scan_en rst_n} shift {rst_n}} $mode]

foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_lefs
read_verilog $netlist
link_design tru
read_spef $views_dir/tru_$corner.spef

# The mode's constraints without the neighbours, port delays and
# uncertainty, which the model leaves to the top level
set left_out {set_driving_cell set_load set_input_delay set_output_delay set_clock_uncertainty}
foreach command $left_out {
    rename $command saved_$command
    proc $command {args} {}
}
set ::clock_tree_built 1
read_sdc $sdc
foreach command $left_out {
    rename $command {}
    rename saved_$command $command
}

# A planted fault of the views check: the model without the block's derates
if {[info exists ::env(VIEWS_MODEL_NO_DERATES)] && $::env(VIEWS_MODEL_NO_DERATES) eq "1"} {
    unset_timing_derate
    puts "views model: derates left out (planted fault)"
}

# Every port from the clock edge at the pin, with no delay outside
set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk" || $name in $untimed} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $name
    } else {
        lappend outputs $name
    }
}
set_input_delay -clock clk 0 [get_ports $inputs]
set_output_delay -clock clk 0 [get_ports $outputs]
set period [get_property [get_clocks clk] period]

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Total capacitance of a port's net in the block (fF), the least for the
# early library and the most for the late one, as the block's own early and
# late timing see it
proc net_load {port side} {
    with_output_to_variable text [list report_net -digits 4 $port]
    if {![regexp {Total capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        error "views model: no capacitance on the net of $port"
    }
    if {$high eq ""} {
        set high $low
    }
    expr {$side eq "early" ? $low : $high}
}

# The timer drops a port net's wire once that port's slew or load changes,
# so every change is followed by a read of the port nets' parasitics, a
# part of the block's SPEF.
proc port_parasitics {spef names out} {
    set channel [open $spef]
    set text [read $channel]
    close $channel
    set map_start [string first "\n*NAME_MAP" $text]
    set nets_start [string first "\n*D_NET " $text]
    if {$map_start < 0 || $nets_start < 0} {
        error "views model: $spef has no name map or nets"
    }
    set wanted {}
    foreach name $names {
        dict set wanted $name 1
    }
    set indices {}
    foreach line [split [string range $text $map_start $nets_start] "\n"] {
        if {[regexp {^\*(\d+) (\S+)$} $line -> index name] && [dict exists $wanted $name]} {
            dict set indices $name $index
        }
    }
    set sections {}
    foreach name $names {
        if {![dict exists $indices $name]} {
            error "views model: FAIL, the SPEF has no net $name"
        }
        set start [string first "\n*D_NET *[dict get $indices $name] " $text $nets_start]
        set stop [string first "\n*END" $text $start]
        if {$start < 0 || $stop < 0} {
            error "views model: FAIL, the SPEF has no wire for net $name"
        }
        lappend sections [string range $text [expr {$start + 1}] [expr {$stop + 5}]]
    }
    set used {}
    foreach index [regexp -all -inline {\*\d+} [join $sections]] {
        dict set used [string range $index 1 end] 1
    }
    set map {}
    foreach line [split [string range $text $map_start $nets_start] "\n"] {
        if {[regexp {^\*(\d+) } $line -> index] && [dict exists $used $index]} {
            lappend map $line
        }
    }
    set channel [open $out w]
    puts $channel [string range $text 0 $map_start]
    puts $channel "*NAME_MAP\n[join $map "\n"]\n"
    puts $channel [join $sections "\n\n"]
    close $channel
}
set port_spef [file join $out_dir tru_${mode}_${corner}_ports.spef]
port_parasitics $views_dir/tru_$corner.spef [concat clk $inputs $outputs] $port_spef

# Every port needs a path, since the timer gives a port without one a slack
# of about 0, not an error
foreach name [concat $inputs $outputs] {
    set side [expr {$name in $inputs ? "-from" : "-to"}]
    foreach check {max min} {
        if {![llength [find_timing_paths $side [get_ports $name] -path_delay $check]]} {
            error "views model: FAIL, $name has no path ($check) in $mode mode"
        }
    }
}

# No input may reach an output without a register
set through [find_timing_paths -from [get_ports $inputs] -to [get_ports $outputs] -unconstrained]
if {[llength $through]} {
    error "views model: FAIL, a path runs from input [get_full_name [[lindex $through 0] startpoint]] to an output"
}

# The register that the budgets count from, the one nearest the mean clock
# arrival (the constraints' reference pin)
if {![info exists ::outside] || [lsearch -exact $::outside -reference_pin] < 0} {
    error "views model: FAIL, the constraints name no reference register"
}
set reference [lindex $::outside [expr {[lsearch -exact $::outside -reference_pin] + 1}]]

# Early and late arrival of both clock edges at the reference register,
# from the edge at the clk pin
proc reference_arrivals {pin} {
    with_output_to_variable text [list report_arrival -digits 4 $pin]
    set half [expr {$::period / 2.0}]
    if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> rise_early rise_late]
        || ![regexp {\(clk v\) r \S+ f (\S+):(\S+)} $text -> fall_early fall_late]
        || ![string is double -strict $rise_early] || ![string is double -strict $rise_late]
        || ![string is double -strict $fall_early] || ![string is double -strict $fall_late]} {
        error "views model: FAIL, no clock arrival at [get_full_name $pin]: $text"
    }
    list $rise_early $rise_late [expr {$fall_early - $half}] [expr {$fall_late - $half}]
}

# Slacks at every point of the tables
set start [clock seconds]
set points [llength $data_slews]
set values {}
foreach clock_slew $clock_slews {
    set_input_transition $clock_slew [get_ports clk]
    for {set point 0} {$point < $points} {incr point} {
        set_input_transition [lindex $data_slews $point] [get_ports $inputs]
        set_load [lindex $loads $point] [get_ports $outputs]
        read_spef $port_spef
        if {$point == 0} {
            lassign [reference_arrivals $reference] rise_early rise_late fall_early fall_late
            foreach property {tree_min_rise tree_max_rise tree_min_fall tree_max_fall} \
                    value [list $rise_early $rise_late $fall_early $fall_late] {
                dict lappend values clk,$property $value
            }
        }
        foreach name [concat $inputs $outputs] {
            set port [get_ports $name]
            set properties {slack_max_rise slack_max_fall slack_min_rise slack_min_fall}
            if {$name in $outputs} {
                lappend properties slew_max_rise slew_max_fall slew_min_rise slew_min_fall
            }
            foreach property $properties {
                set value [get_property $port $property]
                if {![finite $value]} {
                    error "views model: FAIL, $name has no path ($property $value) in $mode mode"
                }
                dict lappend values $name,$property $value
            }
        }
    }
}

puts "views model: [expr {[llength $clock_slews] * $points}] points timed in [expr {[clock seconds] - $start}] s"

# Tables, one row a clock slew for the outputs and one row a data slew for
# the inputs' constraints
proc rows {name property transform transpose} {
    set flat [dict get $::values $name,$property]
    set count [llength $::data_slews]
    set rows {}
    if {$transpose} {
        for {set point 0} {$point < $count} {incr point} {
            set row {}
            for {set clock 0} {$clock < [llength $::clock_slews]} {incr clock} {
                lappend row [format %.4f [apply $transform [lindex $flat [expr {$clock * $count + $point}]]]]
            }
            lappend rows "\"[join $row {, }]\""
        }
    } else {
        for {set clock 0} {$clock < [llength $::clock_slews]} {incr clock} {
            set row {}
            for {set point 0} {$point < $count} {incr point} {
                lappend row [format %.4f [apply $transform [lindex $flat [expr {$clock * $count + $point}]]]]
            }
            lappend rows "\"[join $row {, }]\""
        }
    }
    return "values([join $rows {, }]);"
}

set setup_of [list value "expr {$period - \$value}"]
set hold_of {value {expr {-$value}}}
set late_delay_of [list value "expr {$period - \$value}"]
set early_delay_of {value {expr {$value}}}
set same {value {expr {$value}}}

# Pins grouped into buses
set buses {}
foreach name [concat $inputs $outputs clk $untimed] {
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
        dict lappend buses $bus $bit
    }
}

# rst_n's wire against its one-period exception
set reset_note ""
if {"rst_n" in $untimed && $mode eq "func"} {
    set slack [get_property [get_ports rst_n] slack_max]
    if {![finite $slack]} {
        error "views model: FAIL, rst_n has no max-delay path in func mode"
    }
    set reset_note [format "rst_n reaches the reset synchronizer with %.1f ps of the %.0f ps max delay to spare" $slack $period]
}

proc pin_text {name side} {
    global inputs outputs untimed setup_of hold_of late_delay_of early_delay_of same
    set lines {}
    if {$name eq "clk"} {
        lappend lines "    pin(\"$name\") {" "      direction : input;" "      clock : true;" \
            [format "      capacitance : %.4f;" [net_load $name $side]] "      max_transition : [lindex $::clock_slews end];" \
            "      min_period : $::period;"
        foreach type {min_clock_tree_path max_clock_tree_path} check {min max} {
            lappend lines "      timing() {" "        timing_type : $type;" "        timing_sense : positive_unate;"
            foreach edge {rise fall} {
                set row [lmap value [dict get $::values clk,tree_${check}_$edge] {format %.4f $value}]
                lappend lines "        cell_$edge\(clock_template) {" "          values(\"[join $row {, }]\");" "        }"
            }
            lappend lines "      }"
        }
        lappend lines "    }"
        return $lines
    }
    if {$name in $untimed} {
        lappend lines "    pin(\"$name\") {" "      direction : input;" \
            [format "      capacitance : %.4f;" [net_load $name $side]] "    }"
        return $lines
    }
    if {$name in $inputs} {
        lappend lines "    pin(\"$name\") {" "      direction : input;" \
            [format "      capacitance : %.4f;" [net_load $name $side]] "      max_transition : [lindex $::data_slews end];"
        foreach type {setup_rising hold_rising} transform [list $setup_of $hold_of] check {max min} {
            lappend lines "      timing() {" "        related_pin : \"clk\";" "        timing_type : $type;"
            foreach edge {rise fall} {
                lappend lines "        ${edge}_constraint(constraint_template) {" \
                    "          [rows $name slack_${check}_$edge $transform 1]" "        }"
            }
            lappend lines "      }"
        }
        lappend lines "    }"
        return $lines
    }
    set delay_of [expr {$side eq "late" ? $late_delay_of : $early_delay_of}]
    set check [expr {$side eq "late" ? "max" : "min"}]
    lappend lines "    pin(\"$name\") {" "      direction : output;" "      capacitance : 0;" \
        "      max_capacitance : $::output_load_limit;" "      timing() {" "        related_pin : \"clk\";" \
        "        timing_type : rising_edge;" "        timing_sense : non_unate;"
    foreach edge {rise fall} {
        lappend lines "        cell_$edge\(delay_template) {" "          [rows $name slack_${check}_$edge $delay_of 0]" "        }" \
            "        ${edge}_transition(delay_template) {" "          [rows $name slew_${check}_$edge $same 0]" "        }"
    }
    lappend lines "      }" "    }"
    return $lines
}

# The abstract's outline
set channel [open $views_dir/tru.lef]
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} [read $channel] -> width height]} {
    error "views model: no SIZE in $views_dir/tru.lef"
}
close $channel
set area [format %.3f [expr {$width * $height}]]

proc axis {values} {
    return "\"[join $values {, }]\""
}

# Both libraries
foreach side {early late} {
    set library tru_${mode}_${corner}_$side
    set lines [list "/* Generated by flow/views_model.tcl from $stage at $corner, $mode mode, $side arcs */" \
        "library ($library) {" \
        "  delay_model : table_lookup;" \
        "  time_unit : \"1ps\";" \
        "  voltage_unit : \"1V\";" \
        "  current_unit : \"1mA\";" \
        "  pulling_resistance_unit : \"1kohm\";" \
        "  leakage_power_unit : \"1pW\";" \
        "  capacitive_load_unit (1, ff);" \
        "  input_threshold_pct_rise : 50;" \
        "  input_threshold_pct_fall : 50;" \
        "  output_threshold_pct_rise : 50;" \
        "  output_threshold_pct_fall : 50;" \
        "  slew_lower_threshold_pct_rise : 10;" \
        "  slew_lower_threshold_pct_fall : 10;" \
        "  slew_upper_threshold_pct_rise : 90;" \
        "  slew_upper_threshold_pct_fall : 90;" \
        "  slew_derate_from_library : 1.0;" \
        "  nom_process : 1.0;" \
        "  nom_temperature : [expr {$corner eq "ss" ? 100.0 : 0.0}];" \
        "  nom_voltage : [expr {$corner eq "ss" ? 0.63 : 0.77}];" \
        "  lu_table_template(constraint_template) {" \
        "    variable_1 : constrained_pin_transition;" \
        "    variable_2 : related_pin_transition;" \
        "    index_1([axis $data_slews]);" \
        "    index_2([axis $clock_slews]);" \
        "  }" \
        "  lu_table_template(clock_template) {" \
        "    variable_1 : input_net_transition;" \
        "    index_1([axis $clock_slews]);" \
        "  }" \
        "  lu_table_template(delay_template) {" \
        "    variable_1 : input_net_transition;" \
        "    variable_2 : total_output_net_capacitance;" \
        "    index_1([axis $clock_slews]);" \
        "    index_2([axis $loads]);" \
        "  }"]
    dict for {bus bits} $buses {
        set high [tcl::mathfunc::max {*}$bits]
        if {[llength $bits] != $high + 1} {
            error "views model: FAIL, bus $bus has bits [lsort -integer $bits]"
        }
        lappend lines "  type (${bus}_type) {" "    base_type : array;" "    data_type : bit;" \
            "    bit_width : [expr {$high + 1}];" "    bit_from : $high;" "    bit_to : 0;" "    downto : true;" "  }"
    }
    lappend lines "  cell (tru) {" "    area : $area;" "    dont_touch : true;" "    dont_use : true;"
    if {$reset_note ne ""} {
        lappend lines "    /* $reset_note */"
    }
    foreach name [lsort [concat clk $untimed $inputs $outputs]] {
        if {[regexp {^(\w+)\[(\d+)\]$} $name]} {
            continue
        }
        lappend lines {*}[pin_text $name $side]
    }
    dict for {bus bits} $buses {
        set first "${bus}\[[lindex $bits 0]\]"
        set direction [expr {$first in $outputs ? "output" : "input"}]
        lappend lines "    bus(\"$bus\") {" "      bus_type : ${bus}_type;" "      direction : $direction;"
        foreach bit [lsort -integer -decreasing $bits] {
            foreach line [pin_text "${bus}\[$bit\]" $side] {
                lappend lines "  $line"
            }
        }
        lappend lines "    }"
    }
    lappend lines "  }" "}"
    set channel [open $out_dir/$library.lib w]
    puts $channel [join $lines "\n"]
    close $channel
    puts "views model: $out_dir/$library.lib, [llength $inputs] inputs and [llength $outputs] outputs with arcs, untimed [concat clk $untimed]"
}
file delete $port_spef
if {$reset_note ne ""} {
    puts "views model: $reset_note"
}
