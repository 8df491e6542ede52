# Repair after the stitch, then detailed placement

source [file join [file dirname [info script]] common.tcl]

load_stage 4_stitch

# Port buffers
# Every port that switches gets a buffer of its own at its pin, so the
# register behind it sees one small load from the outside.
buffer_ports

# Repair
# Pin swaps rebuild logic cones, which slows the equivalence proof of the
# placed netlist, so timing is repaired by sizing and buffering alone.
estimate_parasitics -placement
repair_design -max_utilization $repair_max_utilization
repair_timing -setup -setup_margin $repair_setup_margin -max_utilization $repair_max_utilization -skip_pin_swap
global_connect

# Legal placement
detailed_placement
optimize_mirroring
check_placement -verbose

report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1
write_stage 4_dpl
