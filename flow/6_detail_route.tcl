# Detailed routing on M2 to M7

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_check.tcl]

set start [clock seconds]
read_db $pnr_dir/6_grt.odb
read_corners
set ::clock_tree_built 1
read_func_sdc

set drc_report $pnr_dir/6_drt_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

# Violations left by the router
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
puts "6_drt: router violations $violations"
set antennas [check_antennas]
puts "6_drt: antenna violations $antennas"
write_db $pnr_dir/6_drt.odb
write_def $pnr_dir/6_drt.def
if {$violations > 0 || $antennas > 0} {
    error "6_drt: $violations router violations, $antennas antenna violations, see $drc_report"
}

# Extracted timing
# Extraction drops the router's patches from the database, so it runs after
# the database is written.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/6_drt.spef
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/6_drt.spef
}
check_clocks 6_drt
report_corners 6_drt
puts "6_drt: [expr {[clock seconds] - $start}] s"
