# Global routing, repair on the routed estimates and antennas

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_check.tcl]

set start [clock seconds]
read_db $pnr_dir/5_repair.odb
read_corners
set ::clock_tree_built 1
read_func_sdc

set clock_trunk_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        lappend clock_trunk_nets [[[$inst findITerm A] getNet] getName]
    }
}
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
    source $::env(PRE_GLOBAL_ROUTE_TCL)
}

# Routing
# Routing fails on any overflow, since -allow_congestion is not given.
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $pnr_dir/6_grt_congestion.rpt -verbose
puts "6_grt: routed with no overflow"

estimate_parasitics -global_routing
report_corners 6_grt_routed

# Repair on the routed estimates
# The same margins as behind the tree, the SRAMs' hold included.
set hold_margin 5
set macro_hold_uncertainty 58
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set clock_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "is_clock == 1"]
        set_clock_uncertainty -hold $macro_hold_uncertainty $clock_pins
    }
}
global_route -start_incremental
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_utilization $repair_max_utilization
repair_timing -setup_margin $repair_setup_margin -hold_margin $hold_margin -max_utilization $repair_max_utilization
# Timing repair's new buffers get their slew checked again; one of them
# drove eight loads at 330 ps against the library's 320 ps at sign-off.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_utilization $repair_max_utilization
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $pnr_dir/6_grt_congestion_repair.rpt
estimate_parasitics -global_routing

# Antennas
# The ASAP7 LEFs state no antenna rules and the kit has no diode, so
# bridges are the only cure and none is expected. Any fault left stops here.
set antennas [check_antennas]
if {$antennas > 0} {
    repair_antennas -jumper_only -ratio_margin 30
    set antennas [check_antennas]
    if {$antennas > 0} {
        error "6_grt: $antennas antenna violations left"
    }
}
puts "6_grt: antenna violations $antennas"

check_clocks 6_grt
report_corners 6_grt
write_db $pnr_dir/6_grt.odb
write_def $pnr_dir/6_grt.def
puts "6_grt: [expr {[clock seconds] - $start}] s"
