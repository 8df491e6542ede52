# One timing session of the two-instance top, on tru's models or flat

source [file join [file dirname [info script]] .. .. flow views_common.tcl]

set view $::env(PAIR_TIMING_VIEW)
set mode $::env(PAIR_TIMING_MODE)
set corner $::env(PAIR_TIMING_CORNER)
set head "pair timing $view $mode $corner:"

proc stop {message} {
    puts "$::head FAIL, $message"
    exit 1
}

# Design
# Flat, both instances' cells are in one netlist (u_polN_ before each name)
# and each port net's wire is joined to the top's in one SPEF
# (tests/pair/pair_flatten.py), since the timer does not join a block's
# SPEF to the top's across the hierarchy.
foreach lib [corner_libs $corner] {
    read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
    read_lef $lef
}
if {$view eq "model"} {
    read_liberty -max $::env(PAIR_MODEL_LATE)
    read_liberty -min $::env(PAIR_MODEL_EARLY)
    read_lef $::env(PAIR_LEF)
    read_verilog $::env(PAIR_NETLIST)
    link_design pair_top
    read_spef $::env(PAIR_TOP_SPEF)
} elseif {$view eq "flat"} {
    read_verilog $::env(PAIR_FLAT_NETLIST)
    link_design pair_top
    read_spef $::env(PAIR_FLAT_SPEF)
} else {
    stop "unknown view $view"
}

# Constraints
read_sdc $::env(PAIR_SDC)
if {$view eq "model"} {
    set model_cells [get_lib_cells -quiet tru_${mode}_${corner}_*/tru]
    if {[llength $model_cells] != 2} {
        stop "[llength $model_cells] cells tru in libraries tru_${mode}_${corner}_*, not 2"
    }
    foreach kind {-cell_delay -cell_check} {
        set_timing_derate $kind -early 1.0 $model_cells
        set_timing_derate $kind -late 1.0 $model_cells
    }
}

# Top clock at the instances
if {[info exists ::env(PAIR_CLOCK_ARRIVALS)]} {
    set lines {}
    foreach instance {u_pol0 u_pol1} {
        with_output_to_variable text [list report_arrival -digits 3 [get_pins $instance/clk]]
        if {![regexp {\(clk \^\) r (\S+):(\S+)} $text -> early late]
            || ![string is double -strict $early] || ![string is double -strict $late]} {
            stop "no rising clock arrives at $instance/clk"
        }
        lappend lines "$instance $early $late"
        puts "$head clock at $instance/clk $early ps early, $late ps late"
    }
    set channel [open $::env(PAIR_CLOCK_ARRIVALS) w]
    puts $channel [join $lines "\n"]
    close $channel
    exit 0
}

proc wire_capacitance {net} {
    with_output_to_variable text [list report_net -digits 3 $net]
    if {![regexp {Wire capacitance: ([0-9.]+)(?:-([0-9.]+))?} $text -> low high]} {
        stop "report_net gives no wire capacitance for $net"
    }
    expr {$high eq "" ? $low : $high}
}

# The wire delay into a pin on the worst path through it
proc wire_delay {pin} {
    with_output_to_variable text [list report_checks -through [get_pins $pin] -fields input_pin -digits 2]
    foreach line [split $text "\n"] {
        set words [regexp -all -inline {\S+} $line]
        if {[llength $words] >= 4 && [lindex $words 3] eq $pin} {
            return [lindex $words 0]
        }
    }
    stop "no path report through $pin"
}

proc leaf_loads {net} {
    set loads {}
    foreach pin [get_pins -quiet -of_objects [get_nets $net]] {
        if {[get_property $pin direction] eq "input"} {
            lappend loads $pin
        }
    }
    return $loads
}

# Checks of the flat view
# A net that lost its parasitics still times, so the hop's joined wire and
# a net inside each instance are looked at before any slack counts.
proc instance_loads {net instance} {
    set loads {}
    foreach pin [leaf_loads $net] {
        if {[string match "${instance}_*" [get_full_name [get_cells -of_objects $pin]]]} {
            lappend loads $pin
        }
    }
    return $loads
}

if {$view eq "flat"} {
    set loads [instance_loads {scan_link[0]} u_pol1]
    set drivers [get_pins -quiet -of_objects [get_nets {scan_link[0]}] -filter "direction == output"]
    if {[llength $loads] == 0 || [llength $drivers] == 0} {
        stop "the hop net scan_link\[0\] has no driver or no load in u_pol1"
    }

    foreach pin [list [lindex $drivers 0] [lindex $loads 0]] {
        set cell [get_cells -of_objects $pin]
        set direction [expr {[get_property $pin direction] eq "output" ? "input" : "output"}]
        set net [get_full_name [get_nets -of_objects [lindex [get_pins -of_objects $cell -filter "direction == $direction"] 0]]]
        set capacitance [wire_capacitance $net]
        if {$capacitance <= 0} {
            stop "the block net $net has no parasitics"
        }
        puts "$head block net $net $capacitance fF"
    }

    set load [get_full_name [lindex $loads 0]]
    set hop_wire [wire_capacitance {scan_link[0]}]
    set hop_delay [wire_delay $load]
    if {$hop_wire < 1.0 || ![string is double -strict $hop_delay] || $hop_delay <= 0} {
        stop "the top wire scan_link\[0\] is not timed ($hop_wire fF, $hop_delay ps into $load)"
    }
    puts "$head top wire scan_link\[0\] $hop_wire fF, $hop_delay ps into $load"
}

# Model pins beyond their tables
# The timer extrapolates a model's tables past their ends, so every pin
# driven beyond its max_transition or loaded beyond its max_capacitance is
# a finding, and no path through one is compared.
set beyond_pins {}
if {$view eq "model"} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set beyond {slew {} capacitance {}}
    set kind ""
    foreach line [split $text "\n"] {
        if {[regexp {^max (slew|capacitance)$} [string trim $line] -> kind]} {
            continue
        }
        if {$kind ne "" && [regexp {^(u_pol[01]/\S+)\s+([0-9.]+)\s+([0-9.]+)\s+-} $line -> pin limit value]} {
            dict lappend beyond $kind [list $pin $limit $value]
            dict set beyond_pins $pin 1
        }
    }
    set clocks [lsearch -all -inline -glob -index 0 [dict get $beyond slew] */clk]
    set data [lsearch -all -inline -not -glob -index 0 [dict get $beyond slew] */clk]
    set loads [dict get $beyond capacitance]
    if {[llength $clocks] + [llength $data] + [llength $loads]} {
        set parts {}
        if {[llength $clocks]} {
            set slews [lmap item $clocks {format "%s %.1f ps" [lindex $item 0] [lindex $item 2]}]
            lappend parts [format "clock %s against %.0f ps" [join $slews ", "] [lindex $clocks 0 1]]
        }
        foreach {items unit what} [list $data ps "data inputs" $loads fF "outputs"] {
            if {[llength $items]} {
                lassign [lindex [lsort -real -decreasing -index 2 $items] 0] pin limit value
                lappend parts [format "%d %s, worst %s %.1f %s against %.0f %s" [llength $items] $what $pin $value $unit $limit $unit]
            }
        }
        puts "pair timing $mode $corner: finding, model pins beyond their limits: [join $parts {; }]"
    }
}

# Model pins of an item, with their instance's clock pin
proc model_pins {name} {
    if {[regexp {^pol([01])_(.+)$} $name -> index port]} {
        return [list u_pol$index/$port u_pol$index/clk]
    }
    if {[regexp {^scan_in(\[\d+\])$} $name -> bit]} {
        return [list u_pol0/scan_in$bit u_pol0/clk]
    }
    if {[regexp {^scan_out(\[\d+\])$} $name -> bit]} {
        return [list u_pol1/scan_out$bit u_pol1/clk]
    }
    if {[regexp {^u_pol0/scan_out(\[\d+\]) -> u_pol1/scan_in(\[\d+\])$} $name -> out in]} {
        return [list u_pol0/scan_out$out u_pol1/scan_in$in u_pol0/clk u_pol1/clk]
    }
    return [list u_pol0/$name u_pol1/$name u_pol0/clk u_pol1/clk]
}

proc beyond_limits {name} {
    set pins {}
    foreach pin [model_pins $name] {
        if {[dict exists $::beyond_pins $pin]} {
            lappend pins $pin
        }
    }
    expr {[llength $pins] ? [join $pins ","] : "-"}
}

# Slacks
# One line an item: name, kind, setup and hold slack, the path of a
# negative slack, whose full report goes to the paths file, and the model
# pins beyond their limits.
set paths [open $::env(PAIR_PATHS) w]
proc negative_path {slack side options} {
    if {![string is double -strict $slack] || $slack >= 0} {
        return ""
    }
    set ends [find_timing_paths {*}$options -path_delay $side]
    if {[llength $ends] == 0} {
        return ""
    }
    with_output_to_variable text [list report_checks {*}$options -path_delay $side -format full_clock_expanded \
        -fields {cap slew input_pin} -digits 2]
    puts $::paths $text
    if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]} {
        stop "no path report for a negative slack ($options)"
    }
    return "$start -> $end"
}

set lines {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name eq "clk"} {
        continue
    }
    set direction [get_property $port direction]
    set options [expr {$direction eq "input" ? [list -from $port] : [list -to $port]}]
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    lappend lines [join [list $name $direction $setup $hold [negative_path $setup max $options] \
        [negative_path $hold min $options] [beyond_limits $name]] "\t"]
}

# Scan hop
# On the models the hop ends at u_pol1's scan_in pin. Flat, it ends at the
# pins inside u_pol1 that the hop's net reaches.
set hops 0
set bits {}
foreach net [get_nets -quiet scan_link*] {
    if {[regexp {^scan_link\[(\d+)\]$} [get_full_name $net] -> bit]} {
        lappend bits $bit
    }
}
foreach bit [lsort -integer $bits] {
    set name "u_pol1/scan_in\[$bit\]"
    if {$view eq "model"} {
        set pin [get_pins $name]
        set ends [list $pin]
        set options [list -to $pin]
    } else {
        set ends [instance_loads "scan_link\[$bit\]" u_pol1]
        set options [list -through $ends]
    }
    if {[llength $ends] == 0} {
        stop "$name reaches no pin inside u_pol1"
    }
    set worst {setup INF hold INF}
    foreach end $ends {
        foreach check {setup hold} property {slack_max slack_min} {
            set slack [get_property $end $property]
            if {[string is double -strict $slack] && $slack < [dict get $worst $check]} {
                dict set worst $check $slack
            }
        }
    }
    set setup [dict get $worst setup]
    set hold [dict get $worst hold]
    set item "u_pol0/scan_out\[$bit\] -> $name"
    lappend lines [join [list $item hop $setup $hold [negative_path $setup max $options] \
        [negative_path $hold min $options] [beyond_limits $item]] "\t"]
    incr hops
}
close $paths
if {$hops == 0} {
    stop "no scan hop into u_pol1"
}

set channel [open $::env(PAIR_SLACKS) w]
puts $channel [join $lines "\n"]
close $channel
puts "$head [llength $lines] items, $hops of them scan hops, setup WNS [format %.1f [sta::worst_slack -max]] ps, hold WNS [format %.1f [sta::worst_slack -min]] ps"
