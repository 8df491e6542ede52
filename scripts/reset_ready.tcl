# rst_n to cfg_ready through the reset synchronizer's clear, on a stage's layout

source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(TIMING_STAGE)
set mode func
set sdc $::env(TIMING_SDC)
set corner $::env(TIMING_CORNER)
set tag "$stage $mode $corner"

# Libraries of the corner
# The macros have one typical view, which serves both corners.
switch $corner {
    ss { set libs $slow_libs }
    ff { set libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "reset ready $tag: no corner $corner (ss or ff)" }
}

read_db $pnr_dir/$stage.odb
foreach lib $libs {
    read_liberty $lib
}

# Parasitics go in ahead of the SDC, because the port budgets are set
# against the mean clock arrival at the moment the SDC is read.
set spef $pnr_dir/$stage.spef
if {![file exists $spef]} {
    error "reset ready $tag: no parasitics $spef"
}
read_spef $spef

# Every driven net must be annotated. Outputs that drive nothing (unused
# carries of the adders, a spare macro bit) have no wire, so they are skipped.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "reset ready $tag: no annotation report"
}
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
        continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
        + [llength [get_ports -quiet -of_objects $net]] > 0} {
        lappend unannotated $name
    }
}
if {[llength $unannotated]} {
    error "reset ready $tag: [llength $unannotated] loaded nets without parasitics in $spef, first [lindex $unannotated 0]"
}

set ::clock_tree_built 1

# Timing analysis leaves the flip-flops' clear arcs out unless told, and
# only this path needs them: cfg_ready falls with rst_n through
# u_reset_sync's clear and the port's gate, held by the max delay on rst_n
# less the status port's output budget.
set sta_preset_clear_arcs_enabled 1
read_sdc $sdc

set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports cfg_ready] -path_delay max -group_path_count 1]
if {![llength $paths]} {
    error "reset ready $tag: no path from rst_n to cfg_ready"
}
set path [lindex $paths 0]
set slack [get_property $path slack]
set arrival [get_property $path arrival]
if {![string is double -strict $slack] || abs($slack) > 1e20} {
    error "reset ready $tag: the path from rst_n to cfg_ready is not constrained"
}
set through [lsearch -inline -all [lmap point [get_property $path points] { get_full_name [get_property $point pin] }] u_reset_sync*]
if {![llength $through]} {
    error "reset ready $tag: the path from rst_n to cfg_ready does not pass the reset synchronizer"
}
report_checks -from [get_ports rst_n] -to [get_ports cfg_ready] -path_delay max -fields {cap slew} -digits 1
set verdict [expr {$slack >= 0 ? "pass" : "FAIL"}]
puts [format "reset ready %s: rst_n to cfg_ready %.1f ps, slack %.1f ps through %s: %s" \
    $tag $arrival $slack [lindex $through 0] $verdict]
if {$slack < 0} {
    exit 1
}
