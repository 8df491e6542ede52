# Repair after the stitch, then detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage 4_stitch

# Port buffers
# Every port that switches gets a buffer of its own at its pin, so the
# register behind it sees one small load from the outside.
buffer_ports

# buffer_ports leaves out rst_n, which reaches only the clear pins of the
# reset synchronizer, so it gets its buffer here, at its pin.
set reset_box [[[ord::get_db_block] findBTerm rst_n] getBBox]
set reset_location [list [ord::dbu_to_microns [$reset_box xCenter]] [ord::dbu_to_microns [$reset_box yCenter]]]
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets rst_n] -location $reset_location \
    -buffer_name rst_n_buffer -net_name rst_n_buffered
set_dont_touch [get_cells rst_n_buffer*]

# Repair
# Pin swaps rebuild logic cones, which slows the equivalence proof of the
# placed netlist, so timing is repaired by sizing and buffering alone.
estimate_parasitics -placement
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization -skip_pin_swap
global_connect

# Spare groups, where the grade's settings place them with the design
set with_spares [expr {[info exists spares_in_placement] && $spares_in_placement}]
if {$with_spares} {
    source [file join [file dirname [info script]] place_spares.tcl]
}

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose
if {$with_spares} {
    report_spare_spread
}

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
write_stage 4_dpl
