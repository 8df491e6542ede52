# Platform views, timing set-up and stage hand-over for every stage

source [file join [file dirname [info script]] settings.tcl]

# A speed grade's own settings replace some of these (make passes the file
# in GRADE_SETTINGS; the 1.0625 GHz grade has none)
if {[info exists ::env(GRADE_SETTINGS)] && $::env(GRADE_SETTINGS) ne ""} {
    source $::env(GRADE_SETTINGS)
}

set pnr_dir $::env(PNR_DIR)
file mkdir $pnr_dir
set_thread_count 4

# Views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [lmap vt $vt_flavours {string cat $platform_dir/lef/asap7sc7p5t_28_ ${vt} _1x_220121a.lef}]
set ram_lefs [lmap ram $ram_masters {string cat $platform_dir/lef/ $ram .lef}]

set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt $vt_flavours {
    lappend slow_libs $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    foreach group {AO INVBUF OA SIMPLE} {
        lappend slow_libs [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}VT_SS_nldm_*.lib.gz]] 0]
    }
}
foreach ram $ram_masters {
    lappend slow_libs $lib_dir/$ram.lib
}

# The func SDC holds scan_en at 0, and repair leaves constant nets alone.
# The flow frees it each time it reads the SDC, so that the scan enable tree
# is sized for slew and the shift paths get hold repair; sign-off times each
# mode with its own SDC.
proc read_func_sdc {} {
    read_sdc $::env(FUNC_SDC)
    unset_case_analysis [get_ports scan_en]
    # The func SDC gives scan_en no input delay, so its hold in shift mode
    # is repaired only where a grade's settings give it the shift SDC's.
    if {[info exists ::scan_enable_hold] && $::scan_enable_hold} {
        set_input_delay -min 0 {*}[at_mean_arrival clk] [get_ports scan_en]
    }
}

proc read_lefs {} {
    read_lef $::tech_lef
    foreach lef [concat $::cell_lefs $::ram_lefs] {
        read_lef $lef
    }
}

# Timing and parasitics at the slow corner
proc read_timing {} {
    foreach lib $::slow_libs {
        read_liberty $lib
    }
    read_func_sdc
    source $::platform_dir/setRC.tcl
    # The platform gives M8 and M9 no resistance, so the grid's own drop
    # analysis stops there. These are the extraction rules' values.
    set_layer_rc -layer M8 -resistance 8.4e-3
    set_layer_rc -layer M9 -resistance 8.9e-3
    set_dont_use $::dont_use_cells
}

proc load_stage {stage} {
    read_db $::pnr_dir/$stage.odb
    read_timing
    set_routing_layers -signal $::signal_layers -clock $::clock_layers
}

# Summary of a stage
proc design_utilization {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    set core [$block getCoreArea]
    expr {100.0 * $area / ([$core dx] * double([$core dy]))}
}

proc report_stage {stage} {
    set block [ord::get_db_block]
    set cells 0
    set taps 0
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
            incr taps
        } else {
            incr cells
        }
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    puts "$stage: cells $cells, taps $taps"
    puts [format "$stage: utilization %.2f%% (cells, taps and macros over the core)" [design_utilization]]
    set wires "placed wires"
    if {$unplaced == 0} {
        estimate_parasitics -placement
    } else {
        set wires "no wires yet"
    }
    puts [format "$stage: setup WNS %.1f ps, TNS %.1f ps (slow corner, %s)" \
        [sta::worst_slack -max] [sta::total_negative_slack -max] $wires]
}

proc write_stage {stage} {
    write_db $::pnr_dir/$stage.odb
    write_def $::pnr_dir/$stage.def
    report_stage $stage
}
