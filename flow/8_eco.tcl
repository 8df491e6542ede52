# Vt recovery ECO on the closed database: LVT and SLVT cells go to a higher
# threshold in place, wherever the paths through them keep their margin

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_check.tcl]

set start [clock seconds]
set start_stage $::env(ECO_START)
set eco_stage 8_eco
read_db $pnr_dir/$start_stage.odb
read_corners
set ::clock_tree_built 1
read_func_sdc

# The swaps change no wire, so the start database's extraction holds for
# every round. A fresh extraction at the end confirms it.
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/$start_stage.spef
}
report_corners ${eco_stage}_before

# Margins (ps), over both corners. A swap stands only if the worst setup
# slack through the cell stays at or above the setup margin, and its hold
# slack stays at or above the smaller of the hold margin and its own slack
# before the swap.
set setup_margin 30.0
set hold_margin 10.0

set block [ord::get_db_block]
set db [ord::get_db]

proc flavour {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}

proc twin {master_name vt} {
    regsub {_ASAP7_75t_(SL|L|R)$} $master_name "_ASAP7_75t_$vt" name
    [ord::get_db] findMaster $name
}

# Worst setup and hold slack over the cell's pins and both corners
proc cell_slacks {inst} {
    set setup 1e30
    set hold 1e30
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        set direction [get_property $pin direction]
        if {$direction ni {input output}} {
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

# Clock tree cells keep their flavour: the tree's insertion and skew were
# balanced with them, and the frozen clock tree must not change.
proc on_clock_tree {inst} {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        return 1
    }
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            return 1
        }
    }
    return 0
}

proc logic_cell {inst} {
    set master [$inst getMaster]
    set type [$master getType]
    expr {![$master isBlock] && [string match CORE* $type] && $type ni {CORE_WELLTAP CORE_SPACER}
          && ![regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]}
}

proc count_flavours {} {
    set counts [dict create R 0 L 0 SL 0]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[logic_cell $inst]} {
            dict incr counts [flavour [[$inst getMaster] getName]]
        }
    }
    return $counts
}

proc report_flavours {label} {
    set counts [count_flavours]
    set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
    puts [format "%s: RVT %d (%.2f%%), LVT %d (%.2f%%), SLVT %d (%.2f%%) of %d cells" $label \
        [dict get $counts R] [expr {100.0 * [dict get $counts R] / $total}] \
        [dict get $counts L] [expr {100.0 * [dict get $counts L] / $total}] \
        [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $total}] $total]
}

# Candidates of one flavour, most setup slack first
proc candidates {vt} {
    set list {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![logic_cell $inst] || [flavour [[$inst getMaster] getName]] ne $vt || [on_clock_tree $inst]} {
            continue
        }
        lassign [cell_slacks $inst] setup hold
        lappend list [list $inst $setup $hold]
    }
    lsort -real -decreasing -index 1 $list
}

proc swap {inst master} {
    replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$master getName]] 0]
}

# One round: each candidate tries the flavours in order and keeps the first
# that holds the margins, else goes back
proc round {name vt targets} {
    set tried 0
    set kept [dict create]
    set skipped 0
    foreach entry [candidates $vt] {
        lassign $entry inst setup hold
        set original [$inst getMaster]
        if {$setup < $::setup_margin} {
            incr skipped
            continue
        }
        incr tried
        set hold_floor [expr {min($::hold_margin, $hold)}]
        foreach target $targets {
            set master [twin [$original getName] $target]
            if {$master eq "NULL"} {
                continue
            }
            swap $inst $master
            lassign [cell_slacks $inst] new_setup new_hold
            if {$new_setup >= $::setup_margin && $new_hold >= $hold_floor} {
                dict incr kept $target
                if {![dict exists $::original_master [$inst getName]]} {
                    dict set ::original_master [$inst getName] $original
                }
                break
            }
            swap $inst $original
        }
    }
    set summary [lmap target $targets {string cat "$target " [expr {[dict exists $kept $target] ? [dict get $kept $target] : 0}]}]
    puts "$name: $vt cells tried $tried, below the setup margin $skipped, swapped to [join $summary {, }]"
    report_corners $name
    report_flavours $name
}

# A swap also changes its input pins' load on the driver, which moves paths
# through the driver's other loads that the cell's own pins do not show.
# Where that took a path below the margin, the swapped cells on the worst
# path go back, until no path is below it.
proc restore_margin {name} {
    set restored 0
    for {set pass 0} {$pass < 500} {incr pass} {
        set path_end [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
        if {$path_end eq "" || [get_property $path_end slack] >= $::setup_margin} {
            break
        }
        set count 0
        foreach point [get_property $path_end points] {
            set inst_name [get_full_name [get_cells -of_objects [get_property $point pin]]]
            if {[dict exists $::original_master $inst_name]} {
                set inst [[ord::get_db_block] findInst $inst_name]
                swap $inst [dict get $::original_master $inst_name]
                dict unset ::original_master $inst_name
                incr count
            }
        }
        if {$count == 0} {
            break
        }
        incr restored $count
    }
    puts "$name: $restored cells restored to keep the setup margin"
    report_corners $name
    report_flavours $name
}

set original_master [dict create]
report_flavours ${eco_stage}_start
round ${eco_stage}_round1 SL {R L}
round ${eco_stage}_round2 L {R}
restore_margin ${eco_stage}_restore

# Fillers follow the cell on their left, else the one on their right, so
# that no implant changes inside a gap
proc row_fillers {} {
    set rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x $inst]
    }
    return $rows
}

set refilled 0
dict for {y entries} [row_fillers] {
    set entries [lsort -integer -index 0 $entries]
    set count [llength $entries]
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $entries $index 1]
        set name [[$inst getMaster] getName]
        if {![string match FILLER* $name]} {
            continue
        }
        set neighbour ""
        for {set left [expr {$index - 1}]} {$left >= 0} {incr left -1} {
            set other [[lindex $entries $left 1] getMaster]
            if {![string match FILLER* [$other getName]]} {
                set neighbour [flavour [$other getName]]
                break
            }
        }
        if {$neighbour eq ""} {
            for {set right [expr {$index + 1}]} {$right < $count} {incr right} {
                set other [[lindex $entries $right 1] getMaster]
                if {![string match FILLER* [$other getName]]} {
                    set neighbour [flavour [$other getName]]
                    break
                }
            }
        }
        if {$neighbour eq "" || $neighbour eq [flavour $name]} {
            continue
        }
        $inst swapMaster [twin $name $neighbour]
        incr refilled
    }
}
puts "${eco_stage}: $refilled fillers take their neighbour's flavour"

check_placement
write_db $pnr_dir/$eco_stage.odb
write_def $pnr_dir/$eco_stage.def
write_verilog -remove_cells {FILLER* TAPCELL*} $pnr_dir/$eco_stage.v

# Fresh extraction and the final timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/$eco_stage.spef
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/$eco_stage.spef
}
check_clocks $eco_stage
report_corners $eco_stage
report_flavours $eco_stage
puts "$eco_stage: [expr {[clock seconds] - $start}] s"
