# Metal-only fix on a spare base: each gate of the synthesized patch goes
# onto the nearest free spare of its type, and only wires and vias change

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_check.tcl]

set start [clock seconds]
set stage 11_metal
read_db $pnr_dir/$::env(METAL_START).odb
read_corners
set ::clock_tree_built 1
read_func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Every cell as it starts: master, place, orientation and status
set start_cells [dict create]
foreach inst [$block getInsts] {
    dict set start_cells [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Registers by their name ahead of the type suffix, brackets unescaped
set registers [dict create]
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first {$} $name] > 0} {
        dict set registers [lindex [split $name {$}] 0] $inst
    }
}

proc register {base} {
    if {![dict exists $::registers $base]} {
        error "$::stage: no register $base in the start database"
    }
    dict get $::registers $base
}

# Worst setup at SS and hold at FF over the D pins of the registers whose
# next state the patch changes
proc report_changed {label} {
    set pins {}
    foreach gate $::gates {
        dict for {pin net_name} [lindex $gate 2] {
            if {[regexp {^next_new\[(\d+)\]$} $net_name -> bit]} {
                lappend pins [get_pins [[register "$::register_base\[$bit\]"] getName]/D]
            }
        }
    }
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner ss -to $pins] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner ff -to $pins] 0] slack]
    puts [format "%s: changed registers' worst setup at SS %.1f ps, hold at FF %.1f ps (%d D pins)" \
        $label $setup $hold [llength $pins]]
    return $pins
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Patch gates
set gates {}
set channel [open $::env(METAL_PATCH)]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    set fields [split $line "\t"]
    set pins [dict create]
    foreach field [lrange $fields 2 end] {
        lassign [split $field =] pin net
        dict set pins $pin $net
    }
    lappend gates [list [lindex $fields 0] [lindex $fields 1] $pins]
}
close $channel
puts "$stage: [llength $gates] patch gates"

# Patch ports on the spare base's nets
# next_old[k] is the net on the D pin of bit k of the changed register, which
# next_new[k] takes over, and rst the synchronized reset.
set register_base $::env(METAL_REGISTER)

# The start's timing at the changed registers, in a run of its own, because
# the router takes the parasitics that are loaded into account
if {[info exists ::env(METAL_START_TIMING)]} {
    foreach corner $corners {
        read_spef -corner $corner $pnr_dir/$::env(METAL_START).spef
    }
    report_changed ${stage}_start
    exit
}
set port_nets [dict create]
set port_places [dict create]
set touched [dict create]
foreach gate $gates {
    dict for {pin net} [lindex $gate 2] {
        if {[regexp {^next_(old|new)\[(\d+)\]$} $net -> kind bit]} {
            set flop [register "$register_base\[$bit\]"]
            dict set port_places $net [center $flop]
            if {$kind eq "old"} {
                set d_net [[$flop findITerm D] getNet]
                dict set port_nets $net $d_net
                dict set touched [$d_net getName] $d_net
            }
        }
    }
}

# The reset tree: nets behind u_reset_sync.stage2's QN through buffers and
# inverters, each with its polarity. Only its leaf nets, which drive logic
# alone, are tapped, so that neither the synchronizer's output nor a trunk
# takes a new load.
set reset_root [[[register u_reset_sync.stage2] findITerm QN] getNet]
set reset_leaves {}
set todo [list $reset_root 0]
set tree_nets 0
while {[llength $todo] > 0} {
    set todo [lassign $todo net parity]
    incr tree_nets
    set repeaters 0
    foreach term [$net getITerms] {
        set inst [$term getInst]
        set master [[$inst getMaster] getName]
        if {![$term isInputSignal] || ![regexp {^(BUF|INV)} $master]} {
            continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
            incr repeaters
            lappend todo $out [expr {$parity ^ [string match INV* $master]}]
        }
    }
    if {$repeaters == 0 && $net ne $reset_root} {
        lappend reset_leaves [list $net $parity]
    }
}
puts "$stage: reset tree of $tree_nets nets, [llength $reset_leaves] leaves"

# The leaf with rst's polarity whose nearest pin lies closest to a place
proc reset_tap {place} {
    set best ""
    set best_distance 1e30
    foreach entry $::reset_leaves {
        lassign $entry net parity
        if {$parity != 0} {
            continue
        }
        foreach term [$net getITerms] {
            set reach [distance [center [$term getInst]] $place]
            if {$reach < $best_distance} {
                set best $net
                set best_distance $reach
            }
        }
    }
    if {$best eq ""} {
        error "$::stage: the reset tree has no leaf with rst's polarity"
    }
    list $best $best_distance
}

# Free spares by type
# A spare is free while every input is on its group's tie net.
proc spare_free {inst} {
    foreach term [$inst getITerms] {
        set mterm [$term getMTerm]
        if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
            set net [$term getNet]
            if {$net eq "NULL" || ![string match spare_*_tie [$net getName]]} {
                return 0
            }
        }
        if {[$mterm getIoType] eq "OUTPUT" && [$term getNet] ne "NULL"} {
            return 0
        }
    }
    return 1
}

proc nearest_spare {master place} {
    set best ""
    set best_distance 1e30
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
            || [dict exists $::mapped [$inst getName]] || ![spare_free $inst]} {
            continue
        }
        set reach [distance [center $inst] $place]
        if {$reach < $best_distance} {
            set best $inst
            set best_distance $reach
        }
    }
    if {$best eq ""} {
        error "$::stage: no free spare $master"
    }
    list $best $best_distance
}

# Gates onto spares
# A gate that drives a register goes to the spare nearest to the register,
# the others to the spare nearest to the middle of their loads' spares.
set mapped [dict create]
set spare_of [dict create]
set pending $gates
while {[llength $pending] > 0} {
    set left {}
    foreach gate $pending {
        lassign $gate name master pins
        set place ""
        set output [dict get $pins Y]
        if {[dict exists $port_places $output]} {
            set place [dict get $port_places $output]
        } else {
            set places {}
            set ready 1
            foreach other $gates {
                lassign $other other_name other_master other_pins
                dict for {pin net} $other_pins {
                    if {$pin ne "Y" && $net eq $output} {
                        if {![dict exists $spare_of $other_name]} {
                            set ready 0
                        } else {
                            lappend places [center [dict get $spare_of $other_name]]
                        }
                    }
                }
            }
            if {!$ready} {
                lappend left $gate
                continue
            }
            set place [list [expr {round([::tcl::mathop::+ {*}[lmap p $places {lindex $p 0}]] / double([llength $places]))}] \
                [expr {round([::tcl::mathop::+ {*}[lmap p $places {lindex $p 1}]] / double([llength $places]))}]]
        }
        lassign [nearest_spare $master $place] spare reach
        dict set mapped [$spare getName] $name
        dict set spare_of $name $spare
        puts [format "%s: gate %s (%s) on %s, %.1f um from its target" $stage $name $master [$spare getName] [expr {$reach / $dbu}]]
    }
    if {[llength $left] == [llength $pending]} {
        error "$stage: the patch's gates form a loop"
    }
    set pending $left
}

# Rewiring
# Patch nets that no port names are new nets. The spares' inputs leave the
# tie net, and each changed register's D pin moves to the patch's output.
proc patch_net {name place} {
    global port_nets block touched
    if {![dict exists $port_nets $name]} {
        if {$name eq "rst"} {
            lassign [reset_tap $place] net reach
            puts [format "%s: rst tapped on %s, %.1f um away" $::stage [$net getName] [expr {$reach / $::dbu}]]
            return $net
        }
        set clean [string map {[ _ ] {}} $name]
        dict set port_nets $name [odb::dbNet_create $block metal_fix_$clean]
    }
    dict get $port_nets $name
}

foreach gate $gates {
    lassign $gate name master pins
    set spare [dict get $spare_of $name]
    set place [center $spare]
    dict for {pin net_name} $pins {
        set term [$spare findITerm $pin]
        set old [$term getNet]
        if {$old ne "NULL"} {
            dict set touched [$old getName] $old
            $term disconnect
        }
        if {[regexp {^next_new\[(\d+)\]$} $net_name -> bit]} {
            set net [patch_net $net_name $place]
            set flop [register "$register_base\[$bit\]"]
            set d_pin [$flop findITerm D]
            $d_pin disconnect
            $d_pin connect $net
        } else {
            set net [patch_net $net_name $place]
        }
        $term connect $net
        dict set touched [$net getName] $net
    }
}

# Touched nets lose their wires and are routed again
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "$stage: [dict size $touched] nets touched: [lsort [dict keys $touched]]"

# No cell added, removed, moved or resized
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_cells $name]
        || [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $start_cells $name]} {
        incr changed
    }
}
set removed [expr {[dict size $start_cells] - [llength [$block getInsts]]}]
puts "$stage: $changed cells added, moved or resized, $removed removed"
if {$changed > 0 || $removed != 0} {
    error "$stage: the base layers changed"
}

global_route -end_incremental -congestion_report_file $pnr_dir/${stage}_congestion.rpt
set drc_report $pnr_dir/${stage}_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set violations 0
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach line [split [read $channel] "\n"] {
        if {[string match "violation type:*" [string trim $line]]} {
            incr violations
        }
    }
    close $channel
}
puts "$stage: router violations $violations"
set antennas [check_antennas]
puts "$stage: antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
    write_db $pnr_dir/${stage}_failed.odb
    error "$stage: $violations router violations, $antennas antenna violations, see $drc_report"
}

write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def
write_verilog -remove_cells {FILLER* TAPCELL*} $pnr_dir/$stage.v

# Extracted timing, and the changed registers' own slack
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/$stage.spef
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/$stage.spef
}
check_clocks $stage
report_corners $stage
set d_pins [report_changed $stage]
report_checks -path_delay max -corner ss -to $d_pins -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -to $d_pins -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "$stage: [expr {[clock seconds] - $start}] s"
