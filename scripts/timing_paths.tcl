# Worst paths and slacks of one mode at one corner on a stage's layout

source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(TIMING_STAGE)
set mode $::env(TIMING_MODE)
set sdc $::env(TIMING_SDC)
set corner $::env(TIMING_CORNER)
set tag "$stage $mode $corner"

# Libraries of the corner
# The macros have one typical view, which serves both corners.
switch $corner {
    ss { set libs $slow_libs }
    ff { set libs [string map {_SS_ _FF_} $slow_libs] }
    default { error "timing paths $tag: no corner $corner (ss or ff)" }
}

read_db $pnr_dir/$stage.odb
foreach lib $libs {
    read_liberty $lib
}

# Parasitics go in ahead of the SDC, because the port budgets are set
# against the mean clock arrival at the moment the SDC is read.
set spef $pnr_dir/$stage.spef
if {![file exists $spef]} {
    error "timing paths $tag: no parasitics $spef"
}
read_spef $spef

# Every driven net must be annotated. Outputs that drive nothing (unused
# carries of the adders, a spare macro bit) have no wire, so they are skipped.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
if {![regexp {Found \d+ unannotated drivers} $annotation]} {
    error "timing paths $tag: no annotation report"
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
    error "timing paths $tag: [llength $unannotated] loaded nets without parasitics in $spef, first [lindex $unannotated 0]"
}

set ::clock_tree_built 1
read_sdc $sdc

# Worst paths, one per end point
set path_count 5
proc worst_paths {side count} {
    set paths [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set rows {}
    foreach path $paths {
        set start [get_full_name [get_property $path startpoint]]
        set end [get_full_name [get_property $path endpoint]]
        lappend rows [list [get_property $path slack] $start $end]
    }
    lrange [lsort -real -index 0 $rows] 0 [expr {$count - 1}]
}

set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
if {![string is double -strict $worst_setup] || ![string is double -strict $worst_hold]
    || abs($worst_setup) > 1e20 || abs($worst_hold) > 1e20} {
    error "timing paths $tag: no constrained path"
}
puts [format "timing paths %s: setup WNS %.1f ps, hold WNS %.1f ps" $tag $worst_setup $worst_hold]

if {$corner eq "ss"} {
    foreach {side check} {max setup min hold} {
        set rank 0
        foreach row [worst_paths $side $path_count] {
            lassign $row slack start end
            puts [format "timing paths %s %s %d: %.1f ps, %s to %s" $tag $check [incr rank] $slack $start $end]
        }
        if {$rank < $path_count} {
            error "timing paths $tag: $rank $check paths, $path_count wanted"
        }
    }

    # Full reports of the worst path of each group
    report_checks -path_delay max -format full_clock_expanded -fields {fanout cap slew} -digits 1
    report_checks -path_delay min -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

# Scan enable
# Only shift mode times scan_en. Its tree reaches the SE pin of every scan
# flip-flop and the test enable of every clock gate through buffers and
# inverters, whose longest string is the repeater depth.
if {$mode eq "shift"} {
    set port [get_ports scan_en]
    set ends {}
    set depth 0
    set level [list [get_nets -of_objects $port]]
    while {[llength $level]} {
        set next {}
        foreach net $level {
            foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
                set cell [get_property [get_property $pin instance] ref_name]
                if {[regexp {^(BUF|INV|HB)} $cell]} {
                    lappend next [get_nets -of_objects [get_pins -of_objects [get_cells -of_objects $pin] \
                        -filter "direction == output"]]
                } else {
                    lappend ends $pin
                }
            }
        }
        if {[llength $next]} {
            incr depth
        }
        set level $next
    }
    if {![llength $ends]} {
        error "timing paths $tag: scan_en reaches no pin"
    }
    set kinds [lsort -unique [lmap pin $ends { get_property [get_property $pin liberty_port] name }]]
    if {$kinds ne {SE}} {
        error "timing paths $tag: scan_en reaches pins other than SE: $kinds"
    }

    set latest 0
    set latest_pin ""
    foreach pin $ends {
        set arrival [get_property $pin arrival_max]
        if {$arrival > $latest} {
            set latest $arrival
            set latest_pin [get_full_name $pin]
        }
    }

    foreach {side check} {max setup min hold} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1]
        if {![llength $paths]} {
            error "timing paths $tag: no scan_en $check path"
        }
        set path [lindex $paths 0]
        puts [format "timing paths %s scan_en %s: %.1f ps to %s" $tag $check [get_property $path slack] \
            [get_full_name [get_property $path endpoint]]]
    }
    set gates [llength [lsearch -all [lmap pin $ends { get_property [get_property $pin instance] ref_name }] ICG*]]
    set entry [get_property $port arrival_max]
    puts [format "timing paths %s scan_en tree: %d flip-flops and %d clock gates, repeater depth %d" \
        $tag [expr {[llength $ends] - $gates}] $gates $depth]
    puts [format "timing paths %s scan_en latest SE arrival: %.1f ps, %.1f ps after the port, at %s" \
        $tag $latest [expr {$latest - $entry}] $latest_pin]
    report_checks -from $port -path_delay max -format full -fields {fanout cap slew} -digits 1
    report_checks -from $port -path_delay min -format full -fields {fanout cap slew} -digits 1
}
