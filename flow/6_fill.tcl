# Filler cells in every gap of the rows

source [file join [file dirname [info script]] common.tcl]

set start [clock seconds]
read_db $pnr_dir/6_drt.odb

# Plain fillers of every Vt, so that each gap takes its neighbours'
# implant. Decap cells placed after routing can break spacing to the wires
# over them, so none are used.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement

write_db $pnr_dir/6_fill.odb
write_def $pnr_dir/6_fill.def
puts "6_fill: [expr {[clock seconds] - $start}] s"
