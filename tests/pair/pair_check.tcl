# Routing, connectivity and supply check of the routed two-instance top

read_db $::env(PAIR_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set supply_columns $::env(PAIR_SUPPLY_COLUMNS)
set failures 0

proc result {item passed text} {
    if {!$passed} {
        incr ::failures
    }
    puts "pair check: $item: [expr {$passed ? {pass} : {FAIL}}], $text"
}

# Runs one item, so that an error in it fails the item instead of ending the check
proc check_item {item body} {
    if {[catch {uplevel 1 $body} message]} {
        result $item 0 "could not be evaluated: [lindex [split $message \n] 0]"
    }
}

# Router violations
check_item "router violations" {
    set report $::env(PAIR_DRC_REPORT)
    if {![file exists $report]} {
        error "no report $report"
    }
    set channel [open $report]
    set lines [split [read $channel] "\n"]
    close $channel
    set violations {}
    foreach line $lines {
        set line [string trim $line]
        if {[regexp {^violation type: (.*)$} $line -> type]} {
            lappend violations $type
        } elseif {[regexp {^srcs: (.*)$} $line -> sources]} {
            lset violations end [concat [lindex $violations end] $sources]
        } elseif {[regexp {^bbox = (.*)$} $line -> where]} {
            lset violations end "[lindex $violations end], $where"
        } elseif {$line ne ""} {
            error "unparsed line in $report: $line"
        }
    }
    foreach violation $violations {
        puts "pair check: violation: $violation"
    }
    result "router violations" [expr {[llength $violations] == 0}] \
        "[llength $violations] in $report[expr {[llength $violations] ? ", first: [lindex $violations 0]" : ""}]"
}

# Shapes of a net as {layer x0 y0 x1 y1 group}, where shapes of one via
# share a group
proc box_list {box layer} {
    list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc wire_shapes {net} {
    set shapes {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $shapes
    }
    set shape [odb::dbShape]
    set iterator [odb::dbWireShapeItr]
    $iterator begin $wire
    set via_count 0
    while {[$iterator next $shape]} {
        if {![$shape isVia]} {
            lappend shapes [concat [box_list $shape [[$shape getTechLayer] getName]] [list wire]]
            continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
            set via [$shape getVia]
        }
        set boxes [$via getBoxes]
        set via_x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
        set via_y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
        set dx [expr {[$shape xMin] - $via_x0}]
        set dy [expr {[$shape yMin] - $via_y0}]
        incr via_count
        foreach box $boxes {
            lappend shapes [list [[$box getTechLayer] getName] [expr {[$box xMin] + $dx}] [expr {[$box yMin] + $dy}] \
                [expr {[$box xMax] + $dx}] [expr {[$box yMax] + $dy}] via$via_count]
        }
    }
    return $shapes
}

# Pin shapes of an instance terminal in top coordinates (R0 only)
proc iterm_shapes {iterm} {
    set inst [$iterm getInst]
    if {[$inst getOrient] ne "R0"} {
        error "[$inst getName] is placed [$inst getOrient], only R0 is handled"
    }
    set x [[$inst getBBox] xMin]
    set y [[$inst getBBox] yMin]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL"} {
                lappend shapes [list [$layer getName] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
                    [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]]
            }
        }
    }
    return $shapes
}

proc bterm_shapes {bterm} {
    set shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend shapes [box_list $box [[$box getTechLayer] getName]]
        }
    }
    return $shapes
}

proc touches {a b} {
    lassign $a layer_a ax0 ay0 ax1 ay1
    lassign $b layer_b bx0 by0 bx1 by1
    expr {$layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}
}

proc find_root {parents index} {
    while {[lindex $parents $index] != $index} {
        set index [lindex $parents $index]
    }
    return $index
}

# Terminals of a net that its wiring does not join to the first one
proc unreached_terminals {net} {
    set nodes {}
    set owners {}
    set groups {}
    foreach shape [wire_shapes $net] {
        lappend nodes [lrange $shape 0 4]
        lappend owners {}
        lappend groups [lindex $shape 5]
    }
    set terminals {}
    # Top pins and then drivers come first, so that on a tie their side
    # counts as reached
    foreach bterm [$net getBTerms] {
        lappend terminals [$bterm getName]
        foreach shape [bterm_shapes $bterm] {
            lappend nodes $shape
            lappend owners [$bterm getName]
            lappend groups {}
        }
    }
    set iterms [$net getITerms]
    set drivers [lmap iterm $iterms {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    foreach iterm [concat $drivers [lmap iterm $iterms {expr {$iterm in $drivers ? [continue] : $iterm}}]] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        lappend terminals $name
        foreach shape [iterm_shapes $iterm] {
            lappend nodes $shape
            lappend owners $name
            lappend groups {}
        }
    }

    set count [llength $nodes]
    set parents {}
    for {set i 0} {$i < $count} {incr i} {
        lappend parents $i
    }
    for {set i 0} {$i < $count} {incr i} {
        for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
            set joined [expr {[lindex $groups $i] ne "" && [lindex $groups $i] eq [lindex $groups $j]}]
            if {$joined || [touches [lindex $nodes $i] [lindex $nodes $j]]} {
                set root_i [find_root $parents $i]
                set root_j [find_root $parents $j]
                if {$root_i != $root_j} {
                    lset parents $root_j $root_i
                }
            }
        }
    }

    # Each terminal takes the component of its first shape. Terminals
    # outside the component that holds most of them are unreached.
    set components [dict create]
    for {set i 0} {$i < $count} {incr i} {
        set owner [lindex $owners $i]
        if {$owner ne "" && ![dict exists $components $owner]} {
            dict set components $owner [find_root $parents $i]
        }
    }
    set sizes [dict create]
    dict for {terminal root} $components {
        dict incr sizes $root
    }
    set main_root ""
    set main_size 0
    foreach terminal $terminals {
        if {[dict exists $components $terminal]} {
            set root [dict get $components $terminal]
            if {[dict get $sizes $root] > $main_size} {
                set main_root $root
                set main_size [dict get $sizes $root]
            }
        }
    }
    set unreached {}
    foreach terminal $terminals {
        if {![dict exists $components $terminal] || [dict get $components $terminal] != $main_root} {
            lappend unreached $terminal
        }
    }
    return $unreached
}

# Signal connectivity
check_item "signal connectivity" {
    set nets 0
    set terminals 0
    set faults {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        incr nets
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        incr terminals $pins
        if {$pins < 2} {
            lappend faults "[$net getName] has $pins terminal"
        } elseif {[$net getWire] eq "NULL"} {
            lappend faults "[$net getName] is not routed"
        } else {
            foreach terminal [unreached_terminals $net] {
                lappend faults "$terminal is not reached by net [$net getName]"
            }
        }
    }
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$iterm getMTerm] getName] has no net"
            }
        }
    }
    foreach fault $faults {
        puts "pair check: open: $fault"
    }
    result "signal connectivity" [expr {[llength $faults] == 0 && $nets > 0}] \
        "$nets nets with $terminals pins, [llength $faults] open[expr {[llength $faults] ? ", first: [lindex $faults 0]" : ""}]"
}

# Supply grid
foreach supply {VDD VSS} {
    check_item "$supply grid" {
        if {[catch {check_power_grid -net $supply -error_file $::env(PAIR_DIR)/grid_$supply.rpt} connected]} {
            result "$supply grid" 0 "check_power_grid -net $supply: [lindex [split $connected \n] 0]"
        } else {
            result "$supply grid" [expr {$connected == 1}] "check_power_grid -net $supply returned $connected"
        }
    }
}

# Block supply pins under the top's straps
foreach supply {VDD VSS} {
    check_item "$supply pins under straps" {
        set net [$block findNet $supply]
        set straps {}
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    lappend straps [box_list $box [[$box getTechLayer] getName]]
                }
            }
        }
        set fed [llength [bterm_shapes [$block findBTerm $supply]]]
        set pins 0
        set covered 0
        set uncovered {}
        foreach inst [$block getInsts] {
            set iterm [$inst findITerm $supply]
            if {$iterm eq "NULL" || [$iterm getNet] ne $net} {
                lappend uncovered "[$inst getName]/$supply is not on net $supply"
                continue
            }
            foreach pin [iterm_shapes $iterm] {
                incr pins
                lassign $pin layer x0 y0 x1 y1
                set inside 0
                foreach strap $straps {
                    lassign $strap strap_layer sx0 sy0 sx1 sy1
                    if {$strap_layer eq $layer && $sx0 <= $x0 && $sx1 >= $x1 && $sy0 <= $y0 && $sy1 >= $y1} {
                        set inside 1
                        break
                    }
                }
                if {$inside} {
                    incr covered
                } else {
                    lappend uncovered [format "%s/%s pin at x %.3f to %.3f um" [$inst getName] $supply \
                        [expr {double($x0) / $dbu}] [expr {double($x1) / $dbu}]]
                }
            }
        }
        set expected [expr {[llength [$block getInsts]] * $supply_columns}]
        foreach fault $uncovered {
            puts "pair check: uncovered: $fault"
        }
        result "$supply pins under straps" [expr {$covered == $expected && $pins == $expected && $fed > 0}] \
            "$covered of $pins pins covered (expected $expected), $fed top pins[expr {[llength $uncovered] ? ", first: [lindex $uncovered 0]" : ""}]"
    }
}

puts "pair check: verdict [expr {$failures ? "FAIL, $failures items failed" : "pass"}]"
exit [expr {$failures ? 1 : 0}]
