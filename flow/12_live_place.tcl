# Averaged lock detector ECO on the metal fix, first half: the patch logic
# goes in, is placed in free sites and stitched into the scan chains, and
# its timing is repaired. No start cell moves, spares included.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_check.tcl]

set start [clock seconds]
set start_stage $::env(LIVE_START)
set stage 12_live_place
read_db $pnr_dir/$start_stage.odb
read_corners
set ::clock_tree_built 1
read_func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

estimate_parasitics -placement
report_corners ${stage}_start

set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Start cells, held in place throughout
set start_insts [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

# Spares and their nets, which must come out as they went in
proc is_spare {inst} {
    string match spare_* [$inst getName]
}

proc spare_nets {} {
    set nets [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_spare $inst]} {
            continue
        }
        foreach term [$inst getITerms] {
            set net [$term getNet]
            dict set nets [$inst getName]/[[$term getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
        }
    }
    return $nets
}
set start_spare_nets [spare_nets]

set start_nets [dict create]
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}

# Cells with a signal output and no load on any of them
proc unloaded_cells {} {
    set cells [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set outputs 0
        set loaded 0
        foreach term [$inst getITerms] {
            if {![$term isOutputSignal]} {
                continue
            }
            incr outputs
            set net [$term getNet]
            if {$net eq "NULL"} {
                continue
            }
            if {[llength [$net getBTerms]] > 0} {
                set loaded 1
            }
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    set loaded 1
                }
            }
        }
        if {$outputs > 0 && !$loaded} {
            dict set cells [$inst getName] 1
        }
    }
    return $cells
}
set start_unloaded [unloaded_cells]

# Clock leaves for the new flip-flops
# Candidates are the leaf nets of the ungated tree that clock registers
# alone, because leaves that also clock a gate or a macro arrive early by
# design. A leaf whose sinks have under 15 ps of hold or launch paths with
# under 30 ps of setup is left out, because the new pins and their wire
# delay its clock by up to 5 ps. Spare flip-flops have their clock pins
# tied, so they are on no leaf.
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ungated {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]] > 0} {
            return 1
        }
        set driver ""
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                set driver [$pin getInst]
            }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
            return 0
        }
        set input [$driver findITerm A]
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            return 0
        }
        set net [$input getNet]
    }
    return 0
}

proc register_leaf {net} {
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        set master [$inst getMaster]
        if {[$pin isInputSignal] == 0 && [$pin isOutputSignal] == 0} {
            continue
        }
        if {[$master isBlock] || [string match ICG* [$master getName]] || [is_spare $inst]} {
            return 0
        }
    }
    return 1
}

# Worst hold slack into the leaf's registers and setup slack out of them
proc leaf_slacks {net} {
    set hold 1e30
    set setup 1e30
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        foreach term [$inst getITerms] {
            if {![$term isInputSignal] && ![$term isOutputSignal] || [$term getNet] eq $net} {
                continue
            }
            set sta_pin [get_pins "[$inst getName]/[[$term getMTerm] getName]"]
            if {[$term isInputSignal]} {
                set slack [get_property $sta_pin slack_min]
                if {[string is double -strict $slack]} {
                    set hold [expr {min($hold, $slack)}]
                }
            } else {
                set slack [get_property $sta_pin slack_max]
                if {[string is double -strict $slack]} {
                    set setup [expr {min($setup, $slack)}]
                }
            }
        }
    }
    list $hold $setup
}

# Leaves under one buffer share its load, so a leaf whose siblings launch
# paths with under 20 ps of setup is left out too
proc net_driver {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            return [$pin getInst]
        }
    }
    return ""
}

proc parent_name {net} {
    set driver [net_driver $net]
    if {$driver eq "" || [$driver findITerm A] eq "NULL" || [[$driver findITerm A] getNet] eq "NULL"} {
        return ""
    }
    [[$driver findITerm A] getNet] getName
}

set leaf_hold_guard 15.0
set leaf_setup_guard 30.0
set sibling_setup_guard 20.0
set leaf_slack [dict create]
set parent_setup [dict create]
foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]]} {
        lassign [leaf_slacks $net] hold setup
        dict set leaf_slack [$net getName] [list $hold $setup]
        set parent [parent_name $net]
        if {![dict exists $parent_setup $parent] || [dict get $parent_setup $parent] > $setup} {
            dict set parent_setup $parent $setup
        }
    }
}

# A new flip-flop takes the nearest open leaf within 70 um, else the
# nearest leaf of all, guarded or not, because a longer clock wire took the
# clock pin's slew at TT over sign-off's 60 ps in trials
set leaf_reach [expr {70 * $dbu}]
set leaves {}
set guarded 0
foreach net [$block getNets] {
    if {![string match clknet_leaf_* [$net getName]] || ![ungated $net] || ![register_leaf $net]} {
        continue
    }
    lassign [dict get $leaf_slack [$net getName]] hold setup
    set guard 0
    if {$hold < $leaf_hold_guard || $setup < $leaf_setup_guard
        || [dict get $parent_setup [parent_name $net]] < $sibling_setup_guard} {
        incr guarded
        set guard 1
    }
    lappend leaves [list $net {*}[inst_center [net_driver $net]] $guard]
}
puts "$stage: [llength $leaves] ungated leaf nets of registers alone, $guarded of them guarded for their sinks' slack"

proc nearest_leaf {entries x y} {
    set best ""
    set best_distance 1e30
    foreach entry $entries {
        lassign $entry net ex ey guard
        set distance [expr {abs($ex - $x) + abs($ey - $y)}]
        if {$guard || $distance > $::leaf_reach} {
            set distance [expr {$distance + 1e9}]
        }
        if {$distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

proc nearest {entries x y} {
    set best ""
    set best_distance 1e30
    foreach entry $entries {
        lassign $entry object ex ey
        set distance [expr {abs($ex - $x) + abs($ey - $y)}]
        if {$distance < $best_distance} {
            set best $object
            set best_distance $distance
        }
    }
    return $best
}

# Critical start logic
# The 5 um bins that hold a start cell with under 25 ps of setup slack are
# blocked while the patch logic is placed globally, so that it keeps off
# the critical start nets where it can.
set critical_guard 25.0
set bin_size [expr {5 * $dbu}]
set critical_bins [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || [is_spare $inst]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal] || [$term getNet] eq "NULL"} {
            continue
        }
        set slack [get_property [get_pins "[$inst getName]/[[$term getMTerm] getName]"] slack_max]
        if {[string is double -strict $slack] && $slack < $critical_guard} {
            lassign [inst_center $inst] x y
            dict set critical_bins [list [expr {$x / $bin_size}] [expr {$y / $bin_size}]] 1
            break
        }
    }
}
puts "$stage: [dict size $critical_bins] bins of 5 um hold critical start cells"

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

proc register_net {base pin} {
    set net [[[register $base] findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "$::stage: $base has no net on $pin"
    }
    return $net
}

proc db_name {name} {
    string map {[ \\[ ] \\]} $name
}

# Patch ports on the start database's nets
# A register value arrives as the flip-flop's QN (inputs named *_n).
set port_nets [dict create]
proc bus {port width base {offset 0}} {
    for {set bit 0} {$bit < $width} {incr bit} {
        dict set ::port_nets "$port\[$bit\]" [register_net "$base\[[expr {$bit + $offset}]\]" QN]
    }
}
dict set port_nets rst [register_net u_reset_sync.stage2 QN]
dict set port_nets command_valid_n [register_net u_ctrl.command_valid QN]
bus command_op_n 4 u_ctrl.command 28
bus command_address_n 8 u_ctrl.command 16
bus command_data_n 16 u_ctrl.command 0
bus enable_n 2 u_ctrl.control
bus config_value_n 16 u_ctrl.u_lock_regs.config_value
foreach stream {0 1} {
    bus kp${stream}_n 5 u_ctrl.gain_kp$stream
    bus ki${stream}_n 5 u_ctrl.gain_ki$stream
    dict set port_nets update_ready${stream}_n [register_net u_loop$stream.update_ready QN]
    dict set port_nets write_seen${stream}_n [register_net u_loop$stream.write_seen QN]
    bus kp_used${stream}_n 5 u_loop$stream.kp_used
    bus ki_used${stream}_n 5 u_loop$stream.ki_used
    bus error_value${stream}_n 16 u_loop$stream.error_value
    bus run${stream}_n 4 u_lock$stream.run
    dict set port_nets locked${stream}_n [register_net u_lock$stream.locked QN]
}

# The patch's outputs take over the D pins of 28 registers. Their old next
# state logic stays in place without loads.
set rewired {}
set old_d_nets [dict create]
foreach {port width base} {
    run0_next 4 u_lock0.run run1_next 4 u_lock1.run locked0_next 0 u_lock0.locked locked1_next 0 u_lock1.locked
    loss_seen_next 2 u_ctrl.u_lock_regs.loss_seen config_value_next 16 u_ctrl.u_lock_regs.config_value
} {
    set bits [expr {$width == 0 ? {{}} : {}}]
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "\[$bit\]"
    }
    foreach bit $bits {
        set flop [register "$base$bit"]
        set pin [$flop findITerm D]
        set old [$pin getNet]
        dict set old_d_nets [$old getName] $old
        set next [odb::dbNet_create $block [db_name "u_live_eco.$port$bit"]]
        $pin disconnect
        $pin connect $next
        dict set port_nets "$port$bit" $next
        lappend rewired [$flop getName]
    }
}

# The old D nets keep no wire, because their wires end on pins that other
# nets now use
dict for {name net} $old_d_nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

# Each register input reaches the patch through one buffer of its own, so
# that the start logic sees one new load whatever the patch's fanout. The
# buffer taps the register's output or a repeater behind it, the nearest to
# the register whose driver keeps 100 ps of setup slack, else the one with
# the most slack, and an inverter takes the place of the buffer where that
# net has the other polarity. Release 1.2's own input buffers count as
# repeaters, so that a register on a critical start path, such as a loop
# gain, is read behind the buffer that release 1.2 gave it.
set tap_master [$db findMaster BUFx2_ASAP7_75t_R]
set tap_inverter [$db findMaster INVx2_ASAP7_75t_R]
set tap_slack 100.0
set taps [dict create]
set tap_buffers {}
set new_names [dict create]

proc driver_slack {net} {
    foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
            set slack [get_property [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"] slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                return $slack
            }
            return 1e20
        }
    }
    return -1e20
}

proc tap_point {net} {
    set candidates [list [list $net 0 0 [driver_slack $net]]]
    set todo [list $net 0 0]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net parity depth]
        if {$depth >= 4} {
            continue
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {![regexp {^(BUF|INV)} $master] || [dict exists $::new_names [$inst getName]] || [is_spare $inst]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} {
                continue
            }
            set out_parity [expr {$parity ^ [string match INV* $master]}]
            lappend candidates [list $out $out_parity [expr {$depth + 1}] [driver_slack $out]]
            lappend todo $out $out_parity [expr {$depth + 1}]
        }
    }
    set best ""
    foreach candidate [lsort -integer -index 2 $candidates] {
        if {[lindex $candidate 3] >= $::tap_slack} {
            set best $candidate
            break
        }
    }
    set kind near
    if {$best eq ""} {
        set best [lindex [lsort -real -decreasing -index 3 $candidates] 0]
        set kind "most slack"
    }
    list {*}$best $kind
}

proc is_output_port {port} {
    regexp {_next(\[\d+\])?$} $port
}

proc tap_net {port} {
    if {[is_output_port $port]} {
        return [dict get $::port_nets $port]
    }
    if {![dict exists $::taps $port]} {
        set block [ord::get_db_block]
        lassign [dict get $::tap_sources $port] source parity
        set master [expr {$parity ? $::tap_inverter : $::tap_master}]
        set buffer [odb::dbInst_create $block $master [db_name "u_live_eco.tap_$port"]]
        set net [odb::dbNet_create $block [db_name "u_live_eco.tapped_$port"]]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        lappend ::new_insts $buffer
        lappend ::tap_buffers $buffer
        dict set ::taps $port $net
        if {[string match u_lock_eco.tapped_* [$source getName]]} {
            incr ::taps_behind_lock
        }
    }
    dict get $::taps $port
}

# Tap points are chosen on the timing of the start logic alone, with the
# D pins already rewired
set tap_sources [dict create]
dict for {port net} $port_nets {
    if {![is_output_port $port]} {
        lassign [tap_point $net] source parity depth slack kind
        dict set tap_sources $port [list $source $parity]
        puts [format "%s: tap on %s for %s, depth %d, driver slack %.1f ps (%s)" $stage [$source getName] $port $depth $slack $kind]
    }
}

# Patch cells and nets
# Flip-flops become their scan twins, with SI on their own QN until they are
# stitched.
set new_flops {}
set new_insts {}
set taps_behind_lock 0
set channel [open $::env(LIVE_PATCH)]
foreach line [split [read $channel] "\n"] {
    set fields [split $line "\t"]
    switch -- [lindex $fields 0] {
        port {
            lassign $fields - port direction
            if {$port ne "clk" && ![dict exists $port_nets $port]} {
                error "$stage: patch port $port has no net"
            }
        }
        inst {
            lassign $fields - name master_name
            if {[regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master_name -> drive flavour]} {
                set master_name SDFHx${drive}_$flavour
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "$stage: no master $master_name"
            }
            set inst [odb::dbInst_create $block $master [db_name $name]]
            if {$inst eq "NULL"} {
                error "$stage: could not create $name"
            }
            lappend new_insts $inst
            if {[$inst findITerm SI] ne "NULL"} {
                lappend new_flops $inst
            }
        }
        pin {
            lassign $fields - name pin_name net_name
            set inst [$block findInst [db_name $name]]
            set pin [$inst findITerm $pin_name]
            if {$pin eq "NULL"} {
                error "$stage: $name has no pin $pin_name"
            }
            if {$net_name eq "port:clk"} {
                continue
            } elseif {[string match port:* $net_name]} {
                set net [tap_net [string range $net_name 5 end]]
            } else {
                set net [$block findNet [db_name $net_name]]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block [db_name $net_name]]
                }
            }
            $pin connect $net
        }
    }
}
close $channel

foreach flop $new_flops {
    [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
}
dict for {port net} $port_nets {
    if {[is_output_port $port] && [llength [$net getITerms]] < 2} {
        error "$stage: patch output $port drives nothing"
    }
}
puts "$stage: [llength $new_insts] cells added, [llength $new_flops] of them flip-flops, [dict size $taps] input buffers ($taps_behind_lock behind release 1.2's), [llength $rewired] registers rewired"

# Starting places
# Each new cell starts at the mean of the cells it connects to, over a few
# passes, leaving out the clock and nets of more than 24 pins. An input
# buffer stays at its driver, so that the start net gains no long wire.
set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}

set anchor_x 0
set anchor_y 0
set anchors 0
foreach net [dict values $port_nets] {
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {![dict exists $new_names [$inst getName]]} {
            lassign [inst_center $inst] x y
            incr anchor_x $x
            incr anchor_y $y
            incr anchors
        }
    }
}
set anchor_x [expr {$anchor_x / $anchors}]
set anchor_y [expr {$anchor_y / $anchors}]
set position [dict create]
foreach inst $new_insts {
    dict set position [$inst getName] [list $anchor_x $anchor_y]
}
set fixed_position [dict create]
foreach buffer $tap_buffers {
    set driver ""
    foreach pin [[[$buffer findITerm A] getNet] getITerms] {
        if {[$pin isOutputSignal]} {
            set driver [$pin getInst]
        }
    }
    dict set position [$buffer getName] [inst_center $driver]
    dict set fixed_position [$buffer getName] 1
}

for {set pass 0} {$pass < 20} {incr pass} {
    set next [dict create]
    foreach inst $new_insts {
        if {[dict exists $fixed_position [$inst getName]]} {
            dict set next [$inst getName] [dict get $position [$inst getName]]
            continue
        }
        set sum_x 0
        set sum_y 0
        set count 0
        foreach pin [$inst getITerms] {
            set net [$pin getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                set other_name [$other_inst getName]
                if {[dict exists $position $other_name]} {
                    lassign [dict get $position $other_name] x y
                } else {
                    lassign [inst_center $other_inst] x y
                }
                incr sum_x $x
                incr sum_y $y
                incr count
            }
        }
        if {$count > 0} {
            dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        } else {
            dict set next [$inst getName] [dict get $position [$inst getName]]
        }
    }
    set position $next
}

foreach inst $new_insts {
    lassign [dict get $position [$inst getName]] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

# Legal places
# Start cells are locked, and fillers in the patch area give way. Those that
# no new cell overlaps go back with their names and places, so that only the
# covered ones are removed.
proc bbox_of {insts margin} {
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach inst $insts {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]
}

proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

proc clear_fillers {areas} {
    set removed {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst]} {
            continue
        }
        set box [$inst getBBox]
        foreach area $areas {
            lassign $area x0 y0 x1 y1
            if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
                lappend removed [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
                odb::dbInst_destroy $inst
                break
            }
        }
    }
    return $removed
}

proc overlaps {box insts} {
    lassign $box x0 y0 x1 y1
    foreach inst $insts {
        set other [$inst getBBox]
        if {[$other xMax] > $x0 && [$other xMin] < $x1 && [$other yMax] > $y0 && [$other yMin] < $y1} {
            return 1
        }
    }
    return 0
}

proc restore_fillers {removed insts} {
    set block [ord::get_db_block]
    set kept 0
    set covered 0
    foreach entry $removed {
        lassign $entry name master_name x y orient
        set master [[ord::get_db] findMaster $master_name]
        set box [list $x $y [expr {$x + [$master getWidth]}] [expr {$y + [$master getHeight]}]]
        if {[overlaps $box $insts]} {
            incr covered
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept
    }
    list $kept $covered
}

# Fillers outside the cleared areas that a legalized cell landed on
proc remove_covered_fillers {insts} {
    set rows [dict create]
    foreach inst $insts {
        set box [$inst getBBox]
        dict lappend rows [$box yMin] [list [$box xMin] [$box xMax]]
    }
    set removed 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![is_filler $inst]} {
            continue
        }
        set box [$inst getBBox]
        if {![dict exists $rows [$box yMin]]} {
            continue
        }
        foreach span [dict get $rows [$box yMin]] {
            lassign $span x0 x1
            if {[$box xMax] > $x0 && [$box xMin] < $x1} {
                odb::dbInst_destroy $inst
                incr removed
                break
            }
        }
    }
    return $removed
}

proc lock_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $::start_insts [$inst getName]]} {
            $inst setPlacementStatus FIRM
        }
    }
}

proc unlock_start_cells {} {
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $::start_insts $name]} {
            $inst setPlacementStatus [dict get $::start_insts $name]
        }
    }
}

proc added_insts {} {
    set list {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $::start_insts [$inst getName]]} {
            lappend list $inst
        }
    }
    return $list
}

set margin [expr {6 * $dbu}]
set area [bbox_of $new_insts $margin]
set removed_fillers [clear_fillers [list $area]]
puts [format "%s: patch area %.1f um by %.1f um" $stage [expr {([lindex $area 2] - [lindex $area 0]) / double($dbu)}] \
    [expr {([lindex $area 3] - [lindex $area 1]) / double($dbu)}]]
lock_start_cells

# Input buffers take the free sites nearest to their drivers first, so that
# the start nets gain as little wire as the free sites allow
set patch_cells {}
foreach inst $new_insts {
    if {[lsearch -exact $tap_buffers $inst] < 0} {
        lappend patch_cells $inst
        $inst setPlacementStatus NONE
    }
}
detailed_placement
foreach inst $patch_cells {
    $inst setPlacementStatus PLACED
}
foreach buffer $tap_buffers {
    $buffer setPlacementStatus FIRM
}
detailed_placement

# The patch logic spreads over the free sites by timing-driven global
# placement from the legal places, with the start cells and the input
# buffers fixed, because the mean places alone heap it up and the legalizer
# then scatters it. The new flip-flops take the leaf nearest to the patch
# for the time being, so that their paths are timed.
set provisional_leaf [nearest_leaf $leaves $anchor_x $anchor_y]
foreach flop $new_flops {
    [$flop findITerm CLK] connect $provisional_leaf
}
estimate_parasitics -placement
set_dont_touch [get_cells *]
foreach inst $new_insts {
    unset_dont_touch [get_cells [$inst getName]]
}
set blockages {}
lassign $area area_x0 area_y0 area_x1 area_y1
dict for {key -} $critical_bins {
    lassign $key bx by
    set x0 [expr {$bx * $bin_size}]
    set y0 [expr {$by * $bin_size}]
    if {$x0 + $bin_size > $area_x0 && $x0 < $area_x1 && $y0 + $bin_size > $area_y0 && $y0 < $area_y1} {
        lappend blockages [odb::dbBlockage_create $block $x0 $y0 [expr {$x0 + $bin_size}] [expr {$y0 + $bin_size}]]
    }
}
puts "$stage: [llength $blockages] critical bins lie in the patch area"
global_placement -incremental -timing_driven -density 0.7 -skip_io
foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
}
unset_dont_touch [get_cells *]
foreach flop $new_flops {
    [$flop findITerm CLK] disconnect
}
detailed_placement
foreach buffer $tap_buffers {
    $buffer setPlacementStatus PLACED
}
unlock_start_cells

# Clock and scan enable
# Each new flip-flop takes the nearest open leaf, and the scan enable net of
# the nearest working scan flip-flop. Spare flip-flops have their scan
# enable on a tie net, so they are no candidates.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]] || [is_spare $inst] || [$inst findITerm SE] eq "NULL"
        || ![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set se_net [[$inst findITerm SE] getNet]
    if {$se_net ne "NULL" && ![string match spare_* [$se_net getName]]} {
        lappend scan_flops [list $inst {*}[inst_center $inst]]
    }
}

# A leaf takes at most 4 new clock pins, so that its slew and the skew to
# its other sinks move little
set leaf_capacity 4
set clock_loads [dict create]
foreach flop $new_flops {
    lassign [inst_center $flop] x y
    set open_leaves {}
    foreach entry $leaves {
        set name [[lindex $entry 0] getName]
        if {![dict exists $clock_loads $name] || [dict get $clock_loads $name] < $leaf_capacity} {
            lappend open_leaves $entry
        }
    }
    set leaf [nearest_leaf $open_leaves $x $y]
    if {$leaf eq ""} {
        error "$stage: no open leaf is left for [$flop getName]"
    }
    [$flop findITerm CLK] connect $leaf
    dict incr clock_loads [$leaf getName]
    set neighbour [nearest $scan_flops $x $y]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
}
dict for {leaf count} $clock_loads {
    puts "$stage: leaf $leaf takes $count new clock pins"
}
puts "$stage: [dict size $clock_loads] leaves take the [llength $new_flops] new clock pins"

global_connect

# Scan stitching
# Each chain is traced from its scan input. A chain takes its share of new
# flip-flops as one run, at its link nearest to them: the scan input net of
# flip-flop B, which the run's last QN then drives instead.
proc scan_load {net} {
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[is_spare $inst]} {
                continue
            }
            set master [[$inst getMaster] getName]
            if {[[$pin getMTerm] getName] eq "SI"} {
                return [list $inst $net]
            }
            if {[regexp {^(BUF|HB|INV)} $master] && ![dict exists $::new_names [$inst getName]]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet]
                    }
                }
            }
        }
    }
    return {}
}

proc trace_chain {index} {
    set net [[[ord::get_db_block] findBTerm "scan_in\[$index\]"] getNet]
    set links {}
    while {1} {
        set load [scan_load $net]
        if {$load eq ""} {
            break
        }
        lassign $load flop si_net
        lappend links [list $flop [[$flop findITerm SI] getNet]]
        set net [[$flop findITerm QN] getNet]
    }
    return $links
}

proc scan_buffer {net name place} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $::tap_master $name]
    set out [odb::dbNet_create $block ${name}_out]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    lassign $place x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::scan_buffers $buffer
    return $out
}

# Shares
# The new flip-flops go one at a time to the shortest chain as it would
# then be, so that the chains end within one flip-flop of each other.
set chain_count 8
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    lappend lengths [llength [trace_chain $chain]]
}
set shares [lrepeat $chain_count 0]
foreach flop $new_flops {
    set shortest 0
    for {set chain 1} {$chain < $chain_count} {incr chain} {
        if {[lindex $lengths $chain] + [lindex $shares $chain] < [lindex $lengths $shortest] + [lindex $shares $shortest]} {
            set shortest $chain
        }
    }
    lset shares $shortest [expr {[lindex $shares $shortest] + 1}]
}
set finals [lmap length $lengths share $shares {expr {$length + $share}}]
puts "$stage: chains of $lengths flip-flops take $shares, to $finals"
if {[tcl::mathfunc::max {*}$finals] - [tcl::mathfunc::min {*}$finals] > 1} {
    error "$stage: the chains cannot end within one flip-flop of each other"
}

# A chain takes its run at the nearest of its 50 nearest links whose
# driver keeps 60 ps of setup slack, because the scan buffer loads that
# driver's functional net too
set link_guard 60.0

# New flip-flops in a serpentine order over the patch area, cut into runs
set rows [dict create]
foreach flop $new_flops {
    lassign [$flop getLocation] x y
    dict lappend rows $y [list $x $flop]
}
set ordered {}
set flip 0
foreach y [lsort -integer [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    if {$flip} {
        set row [lreverse $row]
    }
    foreach entry $row {
        lappend ordered [lindex $entry 1]
    }
    set flip [expr {!$flip}]
}

set scan_buffers {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set share [lindex $shares $chain]
    if {$share == 0} {
        continue
    }
    set run [lrange $ordered $first [expr {$first + $share - 1}]]
    incr first $share
    lassign [inst_center [lindex $run 0]] cx cy
    set links [trace_chain $chain]
    set length_before [llength $links]
    set by_distance {}
    foreach link $links {
        lassign $link flop si_net
        lassign [inst_center $flop] x y
        lappend by_distance [list [expr {abs($x - $cx) + abs($y - $cy)}] {*}$link]
    }
    set by_distance [lsort -integer -index 0 $by_distance]
    set best [lindex $by_distance 0]
    foreach entry [lrange $by_distance 0 49] {
        if {[driver_slack [lindex $entry 2]] >= $link_guard} {
            set best $entry
            break
        }
    }
    lassign $best best_distance flop si_net
    set pin [$flop findITerm SI]
    $pin disconnect
    set entry_net $si_net
    set exit_net [[[lindex $run end] findITerm QN] getNet]
    # Every link goes through a scan buffer at each end. On a far link the
    # long wire then loads neither the start flip-flop's functional net nor
    # the new flip-flop's, and on a near one hold repair can pad the link on
    # a net of its own.
    set entry_net [scan_buffer $si_net "u_live_eco.scan_entry_$chain" [inst_center $flop]]
    set exit_net [scan_buffer $exit_net "u_live_eco.scan_exit_$chain" [inst_center [lindex $run end]]]
    [[lindex $run 0] findITerm SI] disconnect
    [[lindex $run 0] findITerm SI] connect $entry_net
    for {set index 1} {$index < $share} {incr index} {
        set previous [lindex $run [expr {$index - 1}]]
        set pin_next [[lindex $run $index] findITerm SI]
        $pin_next disconnect
        $pin_next connect [[$previous findITerm QN] getNet]
    }
    $pin connect $exit_net
    set length_after [llength [trace_chain $chain]]
    puts [format "%s: chain %d takes %d at %s (%.1f um away), %d -> %d flip-flops" $stage $chain $share \
        [$flop getName] [expr {double($best_distance) / $::dbu}] $length_before $length_after]
    if {$length_after != $length_before + $share} {
        error "$stage: chain $chain has $length_after flip-flops after stitching"
    }
}

# The chains as stitched now, for the floorplan and scan check
set chain_file [open $pnr_dir/12_live_scan_chains.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set links [trace_chain $chain]
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $links]"
    foreach link $links {
        puts $chain_file [string map {\\ {}} [[lindex $link 0] getName]]
    }
}
close $chain_file

# Timing repair on the new cells only
# Start cells and nets are dont_touch, so repair sizes and buffers new
# cells on new nets. Setup repair aims at 100 ps on the placed estimate,
# because routing took 35 to 80 ps from the patch's paths in trials. Hold
# repair aims at 10 ps, above the start database's worst hold at FF, and
# can pad only new nets, so that the start's shift paths between 0 and 10
# ps, which sign-off passes, stay as they are.
set setup_margin 100.0
set hold_margin 10.0

estimate_parasitics -placement
report_corners ${stage}_placed

set_dont_touch [get_cells *]
foreach inst $new_insts {
    unset_dont_touch [get_cells [$inst getName]]
}
set_dont_touch [get_nets *]
foreach net [$block getNets] {
    if {![dict exists $start_nets [$net getName]]} {
        unset_dont_touch [get_nets [$net getName]]
    }
}

# Worst slack at the endpoints that the patch drives: new flip-flops and
# the rewired registers
proc patch_endpoints {} {
    set pins {}
    foreach inst [added_insts] {
        foreach pin_name {D SI} {
            if {[$inst findITerm $pin_name] ne "NULL"} {
                lappend pins [get_pins [$inst getName]/$pin_name]
            }
        }
    }
    foreach name $::rewired {
        lappend pins [get_pins $name/D]
    }
    return $pins
}

proc report_patch {label} {
    set pins [patch_endpoints]
    set setup [get_property [lindex [find_timing_paths -path_delay max -corner ss -to $pins] 0] slack]
    set hold [get_property [lindex [find_timing_paths -path_delay min -corner ff -to $pins] 0] slack]
    puts [format "%s: patch endpoints setup WNS %.1f ps at SS, hold WNS %.1f ps at FF (%d pins)" $label $setup $hold [llength $pins]]
}

# Start paths that miss the setup margin on the estimate cannot be mended
# with their cells dont_touch, and setup repair gives up on them before it
# reaches the patch's own, so they leave its view for the time being
set patch_pins [dict create]
foreach pin [patch_endpoints] {
    dict set patch_pins [get_full_name $pin] 1
}
set start_ends {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin] {
    set end [get_property $path endpoint]
    if {![dict exists $patch_pins [get_full_name $end]]} {
        lappend start_ends $end
    }
}
puts "$stage: [llength $start_ends] start end points under the setup margin are left out of setup repair"

# Scan buffers stay beside their links until they are legalized
lock_start_cells
foreach buffer $scan_buffers {
    $buffer setPlacementStatus FIRM
}
repair_design
set_opt_config -effort high -area_per_period 20
set_false_path -setup -to $start_ends
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_cell_moves
unset_path_exceptions -setup -to $start_ends
repair_timing -hold -hold_margin $hold_margin -skip_pin_swap -skip_cell_moves
unlock_start_cells
foreach buffer $scan_buffers {
    $buffer setPlacementStatus PLACED
}
report_corners ${stage}_repaired

# New cells go back to the highest Vt at which setup keeps 120 ps and hold
# 10 ps
set recovery_margin 120.0
proc cell_slacks {name} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin direction] ni {input output}} {
            continue
        }
        set max [get_property $pin slack_max]
        set min [get_property $pin slack_min]
        if {[string is double -strict $max]} {
            set setup [expr {min($setup, $max)}]
        }
        if {[string is double -strict $min]} {
            set hold [expr {min($hold, $min)}]
        }
    }
    list $setup $hold
}

set recovered [dict create]
foreach inst [added_insts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|SL)$} $master_name -> base vt]} {
        continue
    }
    set name [$inst getName]
    set kept $vt
    foreach target [expr {$vt eq "SL" ? {R L} : {R}}] {
        replace_cell [get_cells $name] [lindex [get_lib_cells */${base}_ASAP7_75t_$target] 0]
        lassign [cell_slacks $name] setup hold
        if {$setup >= $recovery_margin && $hold >= $hold_margin} {
            set kept $target
            break
        }
    }
    if {$kept eq $vt} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
    }
    dict incr recovered "$vt->$kept"
}
puts "$stage: Vt of new cells after repair: $recovered"
report_corners ${stage}_recovered
unset_dont_touch [get_cells *]
unset_dont_touch [get_nets *]
set_dont_use $dont_use_cells

report_patch ${stage}_recovered
report_checks -path_delay max -to [patch_endpoints] -format full_clock_expanded -fields {slew cap fanout} -digits 1 -corner ss

# Legal places for the repair and scan buffers and the resized cells
# The patch area keeps no fillers until here, so that these find sites
# near their places. Outside it, fillers give way around each new cell.
# Fillers go back where no new cell covers them.
proc inside {inst area} {
    lassign $area x0 y0 x1 y1
    set box [$inst getBBox]
    expr {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1}
}
set outside {}
foreach inst [added_insts] {
    if {![is_filler $inst] && ![inside $inst $area]} {
        lappend outside [bbox_of [list $inst] $margin]
    }
}
lappend removed_fillers {*}[clear_fillers $outside]
lock_start_cells
detailed_placement
unlock_start_cells
lassign [restore_fillers $removed_fillers [added_insts]] kept covered
incr covered [remove_covered_fillers [added_insts]]
puts "$stage: [llength $removed_fillers] fillers cleared, $kept put back, $covered covered by new cells"

# Start cells have not moved, and spares are as they were
set moved 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_insts $name]} {
        continue
    }
    lassign [dict get $start_places $name] x y orient master
    if {[$inst getPlacementStatus] ne [dict get $start_insts $name] || [list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        incr moved
        if {$moved <= 5} {
            puts "$stage: start cell $name moved from $x $y $orient to [$inst getLocation] [$inst getOrient]"
        }
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
    }
}
set removed 0
dict for {name status} $start_insts {
    if {[$block findInst $name] eq "NULL" && ![string match FILLER* [lindex [dict get $start_places $name] 3]]} {
        incr removed
    }
}
set spare_changes 0
dict for {pin net} [spare_nets] {
    if {![dict exists $start_spare_nets $pin] || [dict get $start_spare_nets $pin] ne $net} {
        incr spare_changes
    }
}
puts "$stage: $moved start cells moved, $resized resized, $removed removed, $spare_changes spare pins changed"
if {$moved > 0 || $resized > 0 || $removed > 0 || $spare_changes > 0} {
    error "$stage: start cells changed"
}

# Old next state logic without loads
set now_unloaded [unloaded_cells]
set unloaded {}
dict for {name -} $now_unloaded {
    if {[dict exists $start_insts $name] && ![dict exists $start_unloaded $name]} {
        lappend unloaded $name
    }
}
set unloaded_spares [llength [lsearch -all -glob $unloaded spare_*]]
puts "$stage: [llength $unloaded] start cells left without loads, $unloaded_spares of them spares of the metal fix"
foreach name [lsort $unloaded] {
    puts "$stage: unloaded $name [[[$block findInst $name] getMaster] getName]"
}

check_placement
global_route -end_incremental -congestion_report_file $pnr_dir/${stage}_congestion.rpt
estimate_parasitics -placement
report_corners $stage
report_patch $stage

set added [dict create]
foreach inst [added_insts] {
    if {![is_filler $inst]} {
        dict incr added [[$inst getMaster] getName]
    }
}
puts "$stage: [::tcl::mathop::+ {*}[dict values $added]] cells added in all: [lsort -stride 2 -index 1 -integer -decreasing $added]"
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def
puts "$stage: [expr {[clock seconds] - $start}] s"
