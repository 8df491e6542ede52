# Synthesis of tru for the func clock at the slow corner
set out_dir $env(SYNTH_OUT)
set_thread_count 4

# Standard cells of each Vt at the slow corner, then the macros
foreach lib $env(SYNTH_LIBS) {
    read_liberty $lib
}

# Cells the flow cannot use
# Every flop needs an SDFH scan twin, so DFFHQx4 and the falling-edge and
# latch cells go. Scan flops are swapped in after the floorplan, and ICGx1 is
# the one clock gate. The asynchronous-reset flop stays for the reset
# synchroniser, which is kept off the chains.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}
unset_dont_use {ICGx1_ASAP7_75t_R}

# Registers keep their names and polarity, so that the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Register-level clock gates
# Only on the free clock, never behind the RTL's own gates, unless
# SYNTH_GATES_BEHIND is 1 (the power revision), and never on the registers
# that SYNTH_GATES_EXCEPT names. A set of enables is split
# where the gate would drive too much, and without a ceiling of 32 some
# halves fell below the eight registers a gate must serve.
set gating [list -cells ICGx1_ASAP7_75t_R -min_bits 8 -max_bits 32]
if {![info exists ::env(SYNTH_GATES_BEHIND)] || $::env(SYNTH_GATES_BEHIND) != 1} {
    lappend gating -not_behind_gates
}
if {[info exists ::env(SYNTH_GATES_EXCEPT)] && $::env(SYNTH_GATES_EXCEPT) ne ""} {
    lappend gating -except $::env(SYNTH_GATES_EXCEPT)
}
set_clock_gating {*}$gating

# Cells keep their unit's name in the flat netlist
set_keep_hierarchy -all -across

read_slang -top tru {*}$env(RTL_FILES)
read_sdc -read_dir /opt/signoff $env(FUNC_SDC)

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/tru.v
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
write_register_record $out_dir/registers.tsv

# Cells by unit
set counts [dict create]
set areas [dict create]
foreach cell [get_cells *] {
    if {![regexp {^(u_[^./]+)[./]} [get_full_name $cell] -> unit]} {
        set unit tru
    }
    dict incr counts $unit
    set area [get_property $cell area]
    dict set areas $unit [expr {[dict exists $areas $unit] ? [dict get $areas $unit] + $area : $area}]
}
set report [open $out_dir/cells_by_unit.txt w]
puts $report [format "%-16s %8s %12s" unit cells area_um2]
set total_cells 0
set total_area 0.0
foreach unit [lsort [dict keys $counts]] {
    puts $report [format "%-16s %8d %12.2f" $unit [dict get $counts $unit] [dict get $areas $unit]]
    incr total_cells [dict get $counts $unit]
    set total_area [expr {$total_area + [dict get $areas $unit]}]
}
puts $report [format "%-16s %8d %12.2f" total $total_cells $total_area]
close $report
