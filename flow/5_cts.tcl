# Clock tree: trunk from the pin to the core centre, tree below its tap

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_check.tcl]

set start [clock seconds]
read_db $pnr_dir/4_dpl.odb
read_corners
read_func_sdc

set block [ord::get_db_block]

proc microns {value} {
    expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Macro clock pins
# The tree builder puts the SRAMs on a macro tree of their own, which then
# runs ahead of the registers. They are taken off here and hung on a leaf
# of the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"] {
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lappend macro_clocks [list $iterm [$iterm getNet]]
        $iterm disconnect
    }
}

# Trunk
# An L from the clock pin east along its row, then north to the centre of
# the core, with a buffer every trunk_spacing um. The last buffer drives the
# tap net, from which the tree builder takes over.
set trunk_spacing 60.0
set trunk_cell BUFx12f_ASAP7_75t_L

set port [$block findBTerm clk]
set pin_box [[lindex [$port getBPins] 0] getBBox]
set pin_x [microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set pin_y [microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set centre_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set centre_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]

set east [expr {$centre_x - $core_x0}]
set length [expr {$east + abs($centre_y - $pin_y)}]
set segments [expr {max(1, int(ceil($length / $trunk_spacing)))}]
set trunk_buffers {}
set trunk_net [$port getNet]
for {set index 0} {$index <= $segments} {incr index} {
    set along [expr {$length * $index / $segments}]
    if {$along <= $east} {
        set location [list [expr {$core_x0 + $along}] $pin_y]
    } else {
        set location [list $centre_x [expr {$pin_y + ($along - $east) * ($centre_y > $pin_y ? 1 : -1)}]]
    }
    set buffer [insert_buffer -buffer_cell $trunk_cell -net [get_nets [$trunk_net getName]] \
        -location $location -buffer_name clock_trunk_$index -net_name clock_trunk_$index]
    set inst [$block findInst [get_full_name $buffer]]
    lappend trunk_buffers $inst
    set trunk_net [[$inst findITerm Y] getNet]
}
set tap_net $trunk_net
detailed_placement
foreach inst $trunk_buffers {
    $inst setPlacementStatus FIRM
}
set_dont_touch [lmap inst $trunk_buffers {$inst getName}]
set clock_trunk_nets {}
foreach inst $trunk_buffers {
    set net [[$inst findITerm A] getNet]
    $net setSigType CLOCK
    lappend clock_trunk_nets [$net getName]
}
set_dont_touch $clock_trunk_nets
puts "clock trunk: [llength $trunk_buffers] x $trunk_cell over [format %.1f $length] um, tap net [$tap_net getName]"

# Gated nets, and how many gates lie above each
proc gate_depth {gate} {
    foreach iterm [[[$gate findITerm CLK] getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match ICG* [[$driver getMaster] getName]]} {
            return [expr {[gate_depth $driver] + 1}]
        }
    }
    return 1
}

set gated_nets {}
set gated_depths {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm GCLK] getNet]
        if {$net ne "NULL"} {
            lappend gated_nets [$net getName]
            lappend gated_depths [gate_depth $inst]
        }
    }
}

if {[info exists ::env(PRE_CTS_TCL)] && $::env(PRE_CTS_TCL) ne ""} {
    source $::env(PRE_CTS_TCL)
}

# Tree
# The tree builder builds only on the nets it is given and leaves the nets
# behind them as they are. Given the tap alone, the gated nets get no tree,
# and given with the tap, they are not balanced against it. So the gated
# nets are built first, and the tree from the tap then balances the whole
# clock against them. Where a gate lies behind another gate, the nets
# behind the deepest gates are built first, so that each level balances
# against the trees below it.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
for {set depth [tcl::mathfunc::max 0 {*}$gated_depths]} {$depth >= 1} {incr depth -1} {
    set nets {}
    foreach net $gated_nets net_depth $gated_depths {
        if {$net_depth == $depth} {
            lappend nets $net
        }
    }
    puts "clock tree: [llength $nets] gated nets behind $depth gates"
    clock_tree_synthesis -clk_nets $nets {*}$cts_args
}
clock_tree_synthesis -clk_nets [$tap_net getName] {*}$cts_args

# A net that still drives registers straight from its gate or the tap gets
# one buffer, so that every sink hangs on a tree.
set mended 0
foreach name [concat [$tap_net getName] $gated_nets] {
    set net [$block findNet $name]
    set registers 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm isInputSignal] && [$master isSequential] && ![string match ICG* [$master getName]]} {
            incr registers
        }
    }
    if {$registers} {
        insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net [get_nets $name] \
            -buffer_name clock_leaf_$name -net_name clock_leaf_$name
        puts "clock tree: $registers registers on $name, given a buffer"
        incr mended
    }
}
puts "clock tree: [llength $gated_nets] gated nets and the tap, $mended given a buffer after the tree"

# Macros on the register tree
# Each macro gets a leaf buffer of its own beside its clock pin, driven from
# the branch above the leaf nearest to the pin among the leaves under the
# macro's own net, so that it sits at the depth of the registers there.
set macro_clock_cell BUFx12f_ASAP7_75t_L

proc leaf_nets {root} {
    set leaves {}
    set nets [list $root]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            if {[$master isSequential] && ![string match ICG* [$master getName]]} {
                set leaf 1
            } elseif {[string match BUF* [$master getName]]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
        if {$leaf} {
            lappend leaves $net
        }
    }
    return $leaves
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

set index 0
foreach macro_clock $macro_clocks {
    lassign $macro_clock iterm root
    if {$root eq [$port getNet]} {
        set root $tap_net
    }
    set macro [$iterm getInst]
    set box [$iterm getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best NULL
    foreach net [leaf_nets $root] {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [$driver getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "NULL" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    if {$best eq "NULL"} {
        error "no leaf of the clock tree under [$root getName] for [$macro getName]"
    }

    set driver [net_driver $best]
    set branch $best
    if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]]} {
        set branch [[$driver findITerm A] getNet]
    }
    $iterm connect $branch

    set macro_box [$macro getBBox]
    set side [expr {$pin_x > ([$macro_box xMin] + [$macro_box xMax]) / 2 ? 1 : -1}]
    set location [list [expr {[microns $pin_x] + 3.0 * $side}] [microns $pin_y]]
    insert_buffer -buffer_cell $macro_clock_cell -load_pins [get_pins [$macro getName]/[[$iterm getMTerm] getName]] \
        -location $location -buffer_name clock_macro_$index -net_name clock_macro_$index
    puts [format "clock tree: %s on a leaf of its own under %s, beside %s (%.1f um)" \
        [$macro getName] [$branch getName] [$best getName] [microns $best_distance]]
    incr index
}

detailed_placement
check_placement

# Results
estimate_parasitics -placement
check_clocks 5_cts
report_corners 5_cts
write_db $pnr_dir/5_cts.odb
write_def $pnr_dir/5_cts.def
puts "5_cts: [expr {[clock seconds] - $start}] s"
