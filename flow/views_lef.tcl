# Abstract LEF of tru

source [file join [file dirname [info script]] views_common.tcl]

read_lefs
read_def $::env(VIEWS_LAYOUT)

# Every occupied layer is blocked over the whole outline, so the top level
# routes nothing across the block and reaches the pins from the edge.
set abstract $views_dir/tru.lef
write_abstract_lef -bloat_occupied_layers $abstract.full

# The supply pin layer is left unblocked. The block's metal there is the
# supply straps alone, and those are the pins, so the top's straps can land
# on them. Blocked, every top strap over a pin was a short for the router.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set pin_layer [$tech findLayer $power_pin_layer]
set highest_signal [$tech findLayer [lindex [split $signal_layers -] end]]
if {[$highest_signal getRoutingLevel] >= [$pin_layer getRoutingLevel]} {
    error "views: signals reach the supply pin layer $power_pin_layer"
}

set pin_boxes {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $pin_layer} {
                lappend pin_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box getTechLayer] eq $pin_layer
                && [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ni $pin_boxes} {
                error "views: [$net getName] has metal on $power_pin_layer that is not a pin"
            }
        }
    }
}

set input [open $abstract.full]
set output [open $abstract w]
set in_obstruction 0
set skipping 0
while {[gets $input line] >= 0} {
    set words [regexp -all -inline {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
        set in_obstruction 1
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
        set skipping [expr {[lindex $words 1] eq $power_pin_layer}]
    } elseif {$in_obstruction && [lindex $words 0] eq "END"} {
        set in_obstruction 0
        set skipping 0
    }
    if {!$skipping} {
        puts $output $line
    }
}
close $input
close $output
file delete $abstract.full
