# Spare groups placed with the design, ahead of detailed placement
#
# The groups and their grid are the spare bases' (flow/settings_spare.tcl):
# a point inside a macro's halo moves in x to the nearer side of the halos
# around it. Each group's cells start in one row at its point, and detailed
# placement then legalizes them with everything else. Every input, clock
# pins included, is tied to the group's TIELO.

source [file join [file dirname [info script]] settings_spare.tcl]

set spare_db [ord::get_db]
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDefUnits]
set spare_core [$spare_block getCoreArea]

# Keepouts
set spare_halo [expr {round($macro_halo * $spare_dbu)}]
set spare_keepouts {}
foreach inst [$spare_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend spare_keepouts [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
            [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
    }
}

proc spare_grid_point {column row} {
    global spare_core spare_columns spare_rows spare_keepouts
    set x [expr {round([$spare_core xMin] + ($column + 0.5) * [$spare_core dx] / double($spare_columns))}]
    set y [expr {round([$spare_core yMin] + ($row + 0.5) * [$spare_core dy] / double($spare_rows))}]
    set left $x
    set right $x
    set inside 0
    set grown 1
    while {$grown} {
        set grown 0
        foreach box $spare_keepouts {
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

# Rows
set spare_row_list {}
foreach row [$spare_block getRows] {
    lassign [$row getOrigin] x y
    lappend spare_row_list [list $y $x [$row getOrient] [[$row getSite] getWidth] [[$row getSite] getHeight]]
}

# Groups
set spare_count 0
set spare_groups [dict create]
for {set row 0} {$row < $spare_rows} {incr row} {
    for {set column 0} {$column < $spare_columns} {incr column} {
        set group [format "g%d%d" $row $column]
        lassign [spare_grid_point $column $row] px py
        dict set spare_groups $group [list $px $py]

        set masters {}
        set width 0
        foreach {cell count} $spare_group {
            set master [$spare_db findMaster ${cell}_ASAP7_75t_$spare_flavour]
            for {set index 0} {$index < $count} {incr index} {
                lappend masters [list $cell $index $master]
                incr width [$master getWidth]
            }
        }

        set best ""
        foreach entry $spare_row_list {
            lassign $entry y origin orient site_width site_height
            set distance [expr {abs($y + $site_height / 2 - $py)}]
            if {$best eq "" || $distance < [lindex $best 0]} {
                set best [list $distance $y $origin $orient $site_width]
            }
        }
        lassign $best distance y origin orient site_width
        set x [expr {$origin + round(double($px - $width / 2 - $origin) / $site_width) * $site_width}]

        set tie_net [odb::dbNet_create $spare_block spare_${group}_tie]
        set group_cells {}
        foreach entry $masters {
            lassign $entry cell index master
            set inst [odb::dbInst_create $spare_block $master spare_${group}_[string tolower $cell]_$index]
            $inst setOrient $orient
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            incr x [$master getWidth]
            lappend group_cells $inst
            incr spare_count
        }

        # Ties
        foreach inst $group_cells {
            set is_tie [expr {[[$inst getMaster] getName] eq "${spare_tie}_ASAP7_75t_$spare_flavour"}]
            foreach term [$inst getITerms] {
                set mterm [$term getMTerm]
                if {$is_tie && [$mterm getSigType] eq "SIGNAL"} {
                    $term connect $tie_net
                } elseif {!$is_tie && [$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq "INPUT"} {
                    $term connect $tie_net
                }
            }
        }
    }
}
set_dont_touch [get_nets spare_*_tie]
puts "spares: $spare_count spare cells in [dict size $spare_groups] groups"
dict for {group point} $spare_groups {
    puts [format "spares: group %s at %.3f %.3f um" $group {*}[lmap value $point {expr {$value / double($spare_dbu)}}]]
}

# Farthest cell of each group from its point, once placement is legal
proc report_spare_spread {} {
    global spare_block spare_groups spare_dbu
    set worst 0.0
    dict for {group point} $spare_groups {
        lassign $point px py
        set farthest 0.0
        foreach inst [$spare_block getInsts] {
            if {![string match spare_${group}_* [$inst getName]]} {
                continue
            }
            set box [$inst getBBox]
            set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $px, ([$box yMin] + [$box yMax]) / 2.0 - $py) / $spare_dbu}]
            set farthest [expr {max($farthest, $distance)}]
        }
        set worst [expr {max($worst, $farthest)}]
    }
    puts [format "spares: farthest cell %.1f um from its group point" $worst]
}
