# Setup and hold repair behind the tree at both corners, then legal placement

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_check.tcl]

set start [clock seconds]
read_db $pnr_dir/5_cts.odb
read_corners

# Port budgets follow the built tree
set ::clock_tree_built 1
read_func_sdc

# Hold margins
# The SRAM inputs get 50 ps of hold on top of the SDC's 8 ps, which the
# fakeram views need at every corner. Pin uncertainty replaces the clock's.
set hold_margin 5
set macro_hold_uncertainty 58
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
        set_clock_uncertainty -hold $macro_hold_uncertainty $clock_pins
    }
}

estimate_parasitics -placement
report_corners 5_repair_before

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $repair_max_utilization
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_utilization $repair_max_utilization

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
check_clocks 5_repair
report_corners 5_repair
write_db $pnr_dir/5_repair.odb
write_def $pnr_dir/5_repair.def
puts "5_repair: [expr {[clock seconds] - $start}] s"
