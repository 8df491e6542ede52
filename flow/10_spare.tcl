# Spare cells on a handed-over database: groups on a grid over the core, in
# free sites, inputs tied low, tie nets routed. No start cell moves.

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] settings_spare.tcl]
source [file join [file dirname [info script]] .. scripts clock_check.tcl]

set start [clock seconds]
set start_stage $::env(SPARE_START)
set stage 10_spare
read_db $pnr_dir/$start_stage.odb
read_corners
set ::clock_tree_built 1
read_func_sdc

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]

set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# Start cells
set start_places [dict create]
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}

# Rows and their free runs
# A free site is one that a filler covers. Runs of them are kept per row, as
# spans in database units.
set row_orient [dict create]
set row_x0 [dict create]
set site_width 0
foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    dict set row_orient $y [$row getOrient]
    dict set row_x0 $y $x
    set site_width [[$row getSite] getWidth]
}
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

proc is_filler {inst} {
    string match FILLER* [[$inst getMaster] getName]
}

set fillers [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        set box [$inst getBBox]
        dict lappend fillers [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}

set runs [dict create]
dict for {y spans} $fillers {
    set spans [lsort -integer -index 0 $spans]
    set merged {}
    foreach span $spans {
        lassign $span x0 x1
        if {[llength $merged] > 0 && [lindex $merged end 1] == $x0} {
            lset merged end 1 $x1
        } else {
            lappend merged [list $x0 $x1]
        }
    }
    dict set runs $y $merged
}

# Grid points
# A point inside a macro's halo moves in x to the nearer side of the halos
# around it, which are merged where they touch.
set core [$block getCoreArea]
set halo [expr {round($macro_halo * $dbu)}]
set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}

proc grid_point {column row} {
    global core spare_columns spare_rows keepouts
    set x [expr {round([$core xMin] + ($column + 0.5) * [$core dx] / double($spare_columns))}]
    set y [expr {round([$core yMin] + ($row + 0.5) * [$core dy] / double($spare_rows))}]
    set left $x
    set right $x
    set inside 0
    set grown 1
    while {$grown} {
        set grown 0
        foreach box $keepouts {
            lassign $box x0 y0 x1 y1
            if {$y > $y0 && $y < $y1 && $x1 > $left && $x0 < $right + 1 && ($x0 < $left || $x1 > $right)} {
                set left [expr {min($left, $x0)}]
                set right [expr {max($right, $x1)}]
                set inside 1
                set grown 1
            }
        }
    }
    if {$inside} {
        set x [expr {$x - $left <= $right - $x ? $left : $right}]
    }
    list $x $y
}

# Nearest run with room for a cell, and the cell's place in it
proc place_in_runs {width px py} {
    global runs row_x0 row_height site_width spare_search dbu
    set reach [expr {$spare_search * $dbu}]
    set best {}
    dict for {y spans} $runs {
        set dy [expr {abs($y + $row_height / 2 - $py)}]
        if {$dy > $reach} {
            continue
        }
        set index 0
        foreach span $spans {
            lassign $span x0 x1
            if {$x1 - $x0 >= $width} {
                set origin [dict get $row_x0 $y]
                set x [expr {$px - $width / 2}]
                set x [expr {$origin + round(double($x - $origin) / $site_width) * $site_width}]
                set x [expr {max($x0, min($x, $x1 - $width))}]
                set distance [expr {hypot($x + $width / 2 - $px, $dy)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $y $index $x]
                }
            }
            incr index
        }
    }
    if {$best eq ""} {
        error "no free run of [expr {$width / $site_width}] sites within $spare_search um of ($px, $py)"
    }
    lassign $best distance y index x
    lassign [lindex [dict get $runs $y] $index] x0 x1
    set pieces {}
    if {$x > $x0} {
        lappend pieces [list $x0 $x]
    }
    if {$x1 > $x + $width} {
        lappend pieces [list [expr {$x + $width}] $x1]
    }
    dict set runs $y [lreplace [dict get $runs $y] $index $index {*}$pieces]
    list $x $y
}

# Groups
set cells {}
set spare_count 0
set groups [dict create]
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set group [format "g%d%d" $row $column]
        lassign [grid_point $column $row] px py
        dict set groups $group [list $px $py]
        foreach {cell count} $spare_group {
            set master [$db findMaster ${cell}_ASAP7_75t_$spare_flavour]
            for {set index 0} {$index < $count} {incr index} {
                lassign [place_in_runs [$master getWidth] $px $py] x y
                set name spare_${group}_[string tolower $cell]_$index
                set inst [odb::dbInst_create $block $master $name]
                $inst setOrient [dict get $row_orient $y]
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
                lappend cells [list $group $inst]
                incr spare_count
            }
        }
    }
}
puts "$stage: $spare_count spare cells in [dict size $groups] groups"
dict for {group point} $groups {
    puts [format "%s: group %s at %.3f %.3f um" $stage $group {*}[lmap value $point {expr {$value / double($dbu)}}]]
}

# Fillers under the spares go, and the sites that they covered beyond a
# spare are filled again
set covered 0
foreach entry $cells {
    set box [[lindex $entry 1] getBBox]
    set y [$box yMin]
    set kept {}
    foreach span [dict get $fillers $y] {
        lassign $span x0 x1 filler
        if {$x1 > [$box xMin] && $x0 < [$box xMax]} {
            odb::dbInst_destroy $filler
            incr covered
        } else {
            lappend kept $span
        }
    }
    dict set fillers $y $kept
}

set fillers_before [dict create]
foreach inst [$block getInsts] {
    if {[is_filler $inst]} {
        dict set fillers_before [$inst getName] 1
    }
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

# New fillers take the flavour of the cell on their left, else on their
# right, as in the fill stage
proc flavour {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}

set rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x $inst]
    }
}
set added_fillers 0
dict for {y entries} $rows {
    set entries [lsort -integer -index 0 $entries]
    set count [llength $entries]
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $entries $index 1]
        set name [[$inst getMaster] getName]
        if {![string match FILLER* $name] || [dict exists $fillers_before [$inst getName]]} {
            continue
        }
        incr added_fillers
        set neighbour ""
        foreach direction {-1 1} {
            for {set other [expr {$index + $direction}]} {$other >= 0 && $other < $count} {incr other $direction} {
                set other_master [[lindex $entries $other 1] getMaster]
                if {![string match FILLER* [$other_master getName]]} {
                    set neighbour [flavour [$other_master getName]]
                    break
                }
            }
            if {$neighbour ne ""} {
                break
            }
        }
        if {$neighbour ne "" && $neighbour ne [flavour $name]} {
            regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$neighbour" twin
            $inst swapMaster [$db findMaster $twin]
        }
    }
}
puts "$stage: $covered fillers under spares removed, $added_fillers fillers added around them"

# Ties
# Each group's TIELO drives every input of the group, clock pins included,
# so that no spare loads the clock tree or the scan enable.
set tie_nets 0
dict for {group point} $groups {
    set tie [$block findInst spare_${group}_[string tolower $spare_tie]_0]
    set net [odb::dbNet_create $block spare_${group}_tie]
    foreach term [$tie getITerms] {
        if {[[$term getMTerm] getSigType] eq "SIGNAL"} {
            $term connect $net
        }
    }
    foreach entry $cells {
        lassign $entry entry_group inst
        if {$entry_group ne $group} {
            continue
        }
        foreach term [$inst getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                $term connect $net
            }
        }
    }
    incr tie_nets
}
puts "$stage: $tie_nets tie nets"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Start cells have not moved
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name] && [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]] ne [dict get $start_places $name]} {
        incr moved
    }
}
puts "$stage: $moved start cells moved"
if {$moved > 0} {
    error "$stage: start cells moved"
}
check_placement

# Largest distance from a register to the nearest group
set farthest 0.0
set farthest_name ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || [[$inst getMaster] isBlock]} {
        continue
    }
    if {[$inst findITerm CLK] eq "NULL" || [string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest 1e12
    dict for {group point} $groups {
        lassign $point px py
        set nearest [expr {min($nearest, hypot($x - $px, $y - $py))}]
    }
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
}
puts [format "%s: largest distance from a register to a group point %.1f um (%s)" $stage [expr {$farthest / $dbu}] $farthest_name]

# Routing of the tie nets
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

# Extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/$stage.spef
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/$stage.spef
}
check_clocks $stage
report_corners $stage
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "$stage: [expr {[clock seconds] - $start}] s"
