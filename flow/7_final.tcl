# Final database, DEF, netlist and parasitics

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_check.tcl]

set start [clock seconds]
read_db $pnr_dir/6_fill.odb
read_corners
set ::clock_tree_built 1
read_func_sdc

check_placement
write_db $pnr_dir/7_final.odb
write_def $pnr_dir/7_final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $pnr_dir/7_final.v

# Router's checker on the finished layout
set drc_report $pnr_dir/7_final_drc.rpt
drt::check_drc -output_file $drc_report
set violations 0
set channel [open $drc_report]
foreach line [split [read $channel] "\n"] {
    if {[string match "violation type:*" [string trim $line]]} {
        incr violations
    }
}
close $channel
puts "7_final: router violations $violations"
if {$violations > 0} {
    error "7_final: $violations router violations, see $drc_report"
}

# Parasitics
# Extraction drops the router's patches from the database, so it runs after
# the database and the DEF are written. ASAP7 has one set of rules, read at
# both corners.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/7_final.spef
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/7_final.spef
}

check_clocks 7_final
report_corners 7_final
puts "7_final: [expr {[clock seconds] - $start}] s"
