# Lock-detect ECO on the released database, first half: the patch logic
# goes in, is placed in free sites and stitched into the scan chains, and
# its timing is repaired. No start cell moves.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_check.tcl]

set start [clock seconds]
set start_stage $::env(LOCK_START)
set stage 9_lock_place
read_db $pnr_dir/$start_stage.odb
read_corners
set ::clock_tree_built 1
read_func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Placement estimates of the start database, for comparison. They differ
# from its extraction by tens of ps on some paths, so the patch is judged on
# the paths that it touches.
estimate_parasitics -placement
report_corners ${stage}_start

# The global router follows every edit from here on, and at the end routes
# the nets that changed, with the start database's wires as its usage
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Start cells, held in place throughout
set start_insts [dict create]
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_insts [$inst getName] [$inst getPlacementStatus]
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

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
# A register value arrives as the flip-flop's QN (inputs named *_n). The
# answer multiplexers take over the D pins of the 20 answer registers.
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
foreach stream {0 1} {
    bus kp${stream}_n 5 u_ctrl.gain_kp$stream
    bus ki${stream}_n 5 u_ctrl.gain_ki$stream
    dict set port_nets update_ready${stream}_n [register_net u_loop$stream.update_ready QN]
    dict set port_nets write_seen${stream}_n [register_net u_loop$stream.write_seen QN]
    bus kp_used${stream}_n 5 u_loop$stream.kp_used
    bus ki_used${stream}_n 5 u_loop$stream.ki_used
    bus error_value${stream}_n 16 u_loop$stream.error_value
}

set rewired {}
foreach {port width base} {answer_op 4 u_ctrl.answer_op answer_read 16 u_ctrl.answer_read} {
    for {set bit 0} {$bit < $width} {incr bit} {
        set flop [register "$base\[$bit\]"]
        set pin [$flop findITerm D]
        dict set port_nets "${port}_old\[$bit\]" [$pin getNet]
        set next [odb::dbNet_create $block [db_name "u_lock_eco.${port}_next\[$bit\]"]]
        $pin disconnect
        $pin connect $next
        dict set port_nets "${port}_next\[$bit\]" $next
        lappend rewired [$flop getName]
    }
}

# Each register input reaches the patch through one buffer of its own, so
# that the start logic sees one new load whatever the patch's fanout. Where
# the register drives repeaters, the buffer taps the most loaded net among
# them, on which one more pin weighs least, and an inverter takes the place
# of the buffer where that net has the other polarity.
set tap_master [$db findMaster BUFx2_ASAP7_75t_R]
set tap_inverter [$db findMaster INVx2_ASAP7_75t_R]
set taps [dict create]
set tap_buffers {}
set new_names [dict create]

proc tap_point {net} {
    set best [list $net 0]
    set best_loads [llength [$net getITerms]]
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
            if {![regexp {^(BUF|INV)} $master] || [dict exists $::new_names [$inst getName]]} {
                continue
            }
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} {
                continue
            }
            set out_parity [expr {$parity ^ [string match INV* $master]}]
            set loads [llength [$out getITerms]]
            if {$loads > $best_loads} {
                set best [list $out $out_parity]
                set best_loads $loads
            }
            lappend todo $out $out_parity [expr {$depth + 1}]
        }
    }
    return $best
}

proc tap_net {port} {
    if {[string match answer_*_old* $port] || [string match answer_*_next* $port]} {
        return [dict get $::port_nets $port]
    }
    if {![dict exists $::taps $port]} {
        set block [ord::get_db_block]
        lassign [tap_point [dict get $::port_nets $port]] source parity
        set master [expr {$parity ? $::tap_inverter : $::tap_master}]
        set buffer [odb::dbInst_create $block $master [db_name "u_lock_eco.tap_$port"]]
        set net [odb::dbNet_create $block [db_name "u_lock_eco.tapped_$port"]]
        [$buffer findITerm A] connect $source
        [$buffer findITerm Y] connect $net
        lappend ::new_insts $buffer
        lappend ::tap_buffers $buffer
        dict set ::taps $port $net
    }
    dict get $::taps $port
}

# Patch cells and nets
# Flip-flops become their scan twins, with SI on their own QN until they are
# stitched.
set scan_enable_pins {}
set new_flops {}
set new_insts {}
set channel [open $::env(LOCK_PATCH)]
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

set scan_enable [[$block findBTerm scan_en] getNet]
foreach flop $new_flops {
    [$flop findITerm SI] connect [[$flop findITerm QN] getNet]
}
puts "$stage: [llength $new_insts] cells added, [llength $new_flops] of them flip-flops, [dict size $taps] input buffers, [llength $rewired] answer registers rewired"

# Starting places
# Each new cell starts at the mean of the cells it connects to, over a few
# passes, leaving out the clock and nets of more than 24 pins. An input
# buffer stays at its register, so that the start net gains no long wire.
proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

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
set removed_fillers [clear_fillers [list [bbox_of $new_insts $margin]]]
lock_start_cells
detailed_placement
unlock_start_cells
lassign [restore_fillers $removed_fillers [added_insts]] kept covered
incr covered [remove_covered_fillers [added_insts]]
puts "$stage: [llength $removed_fillers] fillers cleared, $kept put back, $covered covered by new cells"

# Clock and scan enable
# Each new flip-flop takes the nearest leaf net of the ungated tree, which
# the other registers of tru_ctrl and tru_loop use, and the scan enable net
# of the nearest scan flip-flop.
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

# Leaves that also clock a gate or a macro arrive early by design, so only
# leaves of registers alone are candidates.
proc register_leaf {net} {
    foreach pin [$net getITerms] {
        set master [[$pin getInst] getMaster]
        if {[$pin isInputSignal] == 0 && [$pin isOutputSignal] == 0} {
            continue
        }
        if {[$master isBlock] || [string match ICG* [$master getName]]} {
            return 0
        }
    }
    return 1
}

set leaves {}
foreach net [$block getNets] {
    if {[string match clknet_leaf_* [$net getName]] && [ungated $net] && [register_leaf $net]} {
        foreach pin [$net getITerms] {
            if {[$pin isOutputSignal]} {
                lappend leaves [list $net {*}[inst_center [$pin getInst]]]
            }
        }
    }
}
puts "$stage: [llength $leaves] ungated leaf nets"

set scan_flops {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst findITerm SE] ne "NULL"
        && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend scan_flops [list $inst {*}[inst_center $inst]]
    }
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

# A leaf takes at most 4 new clock pins, so that its slew and the skew to
# its other sinks move little.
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
    set leaf [nearest $open_leaves $x $y]
    [$flop findITerm CLK] connect $leaf
    dict incr clock_loads [$leaf getName]
    set neighbour [nearest $scan_flops $x $y]
    [$flop findITerm SE] connect [[$neighbour findITerm SE] getNet]
}
dict for {leaf count} $clock_loads {
    puts "$stage: leaf $leaf takes $count new clock pins"
}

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

set scan_buffer_distance [expr {10 * $dbu}]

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

set scan_buffers {}
set shares {8 8 7 7 7 7 8 8}
set total_share 0
foreach share $shares {
    incr total_share $share
}
if {$total_share != [llength $new_flops]} {
    error "$stage: chain shares add up to $total_share, the patch has [llength $new_flops] flip-flops"
}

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

set first 0
for {set chain 0} {$chain < 8} {incr chain} {
    set share [lindex $shares $chain]
    set run [lrange $ordered $first [expr {$first + $share - 1}]]
    incr first $share
    lassign [inst_center [lindex $run 0]] cx cy
    set links [trace_chain $chain]
    set length_before [llength $links]
    set best ""
    set best_distance 1e30
    foreach link $links {
        lassign $link flop si_net
        lassign [inst_center $flop] x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $best_distance} {
            set best $link
            set best_distance $distance
        }
    }
    lassign $best flop si_net
    set pin [$flop findITerm SI]
    $pin disconnect
    set entry_net $si_net
    set exit_net [[[lindex $run end] findITerm QN] getNet]
    # A far link goes through a scan buffer at each end, so that the long
    # wire loads neither the start flip-flop's functional net nor the new
    # flip-flop's.
    if {$best_distance > $scan_buffer_distance} {
        set entry_net [scan_buffer $si_net "u_lock_eco.scan_entry_$chain" [inst_center $flop]]
        set exit_net [scan_buffer $exit_net "u_lock_eco.scan_exit_$chain" [inst_center [lindex $run end]]]
    }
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
set chain_file [open $pnr_dir/9_lock_scan_chains.txt w]
for {set chain 0} {$chain < 8} {incr chain} {
    set links [trace_chain $chain]
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length [llength $links]"
    foreach link $links {
        puts $chain_file [string map {\\ {}} [[lindex $link 0] getName]]
    }
}
close $chain_file

# Timing repair on the new cells only
# Start cells are dont_touch, so repair sizes and buffers new cells and new
# or changed nets. Setup repair aims at 60 ps on the placed estimate,
# because routing took up to 26 ps from the patch's paths in trials, and
# hold repair pads only paths below 0. Neither margin is held on the routed
# database, and neither this stage nor 9_lock stops on a slack figure: the
# start paths whose registers the patch loads can end below the margins
# (+6.4 ps of setup on the flow's figures in run 11, +22.7 ps at sign-off),
# and sign-off's slack check, at or above 0, is what holds the result.
set setup_margin 60.0
set hold_margin 10.0

# Hold repair pads only paths that miss. The start database has shift paths
# between 0 and 10 ps of hold at FF that sign-off passes, and padding them
# would change start nets for nothing.
estimate_parasitics -placement
report_corners ${stage}_placed

set_dont_touch [get_cells *]
foreach inst $new_insts {
    unset_dont_touch [get_cells [$inst getName]]
}
# Scan buffers stay beside their far link until they are legalized
lock_start_cells
foreach buffer $scan_buffers {
    $buffer setPlacementStatus FIRM
}
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap -skip_cell_moves
repair_timing -hold -hold_margin 0 -skip_pin_swap -skip_cell_moves
unlock_start_cells
foreach buffer $scan_buffers {
    $buffer setPlacementStatus PLACED
}
report_corners ${stage}_repaired

# New cells go back to the highest Vt at which setup keeps 30 ps and hold
# 10 ps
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
        if {$setup >= $setup_margin && $hold >= $hold_margin} {
            set kept $target
            break
        }
    }
    if {$kept eq $vt} {
        replace_cell [get_cells $name] [lindex [get_lib_cells */$master_name] 0]
    }
    dict incr recovered "$vt->$kept"
}
puts "$stage: Vt of new cells after repair: [dict get [dict create {*}$recovered]]"
report_corners ${stage}_recovered
unset_dont_touch [get_cells *]
set_dont_use $dont_use_cells

# Worst slack at the endpoints that the patch drives: new flip-flops and
# the answer registers
proc patch_endpoints {} {
    set pins {}
    foreach inst [added_insts] {
        if {[$inst findITerm D] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/D]
        }
    }
    foreach name $::rewired {
        lappend pins [get_pins $name/D]
    }
    return $pins
}

proc report_patch {label} {
    foreach scene [get_scenes *] {
        set setup 1e30
        set hold 1e30
        foreach pin [patch_endpoints] {
            set max [get_property $pin slack_max]
            set min [get_property $pin slack_min]
            if {[string is double -strict $max]} {
                set setup [expr {min($setup, $max)}]
            }
            if {[string is double -strict $min]} {
                set hold [expr {min($hold, $min)}]
            }
        }
        puts [format "%s %s: patch endpoints setup WNS %.1f ps, hold WNS %.1f ps" $label [get_name $scene] $setup $hold]
    }
}
report_patch ${stage}_recovered
report_checks -path_delay max -through [patch_endpoints] -format full_clock_expanded -fields {slew cap fanout} -digits 1 -corner ss

# Repair buffers need legal places too
set repair_insts {}
foreach inst [added_insts] {
    if {[lsearch -exact $new_insts $inst] < 0} {
        lappend repair_insts $inst
    }
}
if {[llength $repair_insts] > 0} {
    set removed_fillers [clear_fillers [lmap inst $repair_insts {bbox_of [list $inst] $margin}]]
    lock_start_cells
    foreach inst [added_insts] {
        if {[lsearch -exact $repair_insts $inst] < 0} {
            $inst setPlacementStatus FIRM
        }
    }
    detailed_placement
    unlock_start_cells
    foreach inst [added_insts] {
        $inst setPlacementStatus PLACED
    }
    lassign [restore_fillers $removed_fillers [added_insts]] kept covered
    incr covered [remove_covered_fillers [added_insts]]
    puts "$stage: [llength $repair_insts] repair cells, [llength $removed_fillers] fillers cleared, $kept put back, $covered covered"
}

# Start cells have not moved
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
puts "$stage: $moved start cells moved, $resized resized"
check_placement
global_route -end_incremental -congestion_report_file $pnr_dir/${stage}_congestion.rpt
estimate_parasitics -placement
report_corners $stage
report_patch $stage
puts "$stage: [llength [added_insts]] cells added in all, $moved start cells changed status"
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def
puts "$stage: [expr {[clock seconds] - $start}] s"
