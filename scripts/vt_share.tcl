# SLVT, LVT and RVT share of the cells in a netlist, DEF or database
set input $::env(VT_INPUT)
set report_file $::env(VT_REPORT)
set slvt_limit $::env(VT_SLVT_MAX)
set platform $::env(FLOW_HOME)/platforms/asap7
suppress_message ORD 2011

proc read_views {} {
    read_lef $::platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $::platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach ram {fakeram7_64x21 fakeram7_128x64} {
        read_lef $::platform/lef/$ram.lef
    }
}

if {![file exists $input]} {
    puts "vt share: $input is missing"
    exit 1
}
switch -glob -- $input {
    *.odb {
        read_db $input
    }
    *.def {
        read_views
        read_def $input
    }
    *.v {
        read_views
        read_verilog $input
        link_design tru
    }
    default {
        puts "vt share: $input is no netlist, DEF or database"
        exit 1
    }
}

# Count logic cells by threshold flavour
# Taps, fillers and decaps carry no logic and are left out, as are macros.
set counts [dict create RVT 0 LVT 0 SLVT 0]
set other 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_WELLTAP CORE_SPACER} || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    switch -regexp -- $name {
        {_ASAP7_75t_SL$} { dict incr counts SLVT }
        {_ASAP7_75t_L$} { dict incr counts LVT }
        {_ASAP7_75t_R$} { dict incr counts RVT }
        default { incr other }
    }
}
set total [expr {[dict get $counts RVT] + [dict get $counts LVT] + [dict get $counts SLVT]}]
if {$total == 0} {
    puts "vt share: no standard cells in $input"
    exit 1
}

set report [open $report_file w]
puts $report [format "%-6s %8s %8s" flavour cells share]
foreach vt {RVT LVT SLVT} {
    set share [expr {100.0 * [dict get $counts $vt] / $total}]
    dict set shares $vt $share
    puts $report [format "%-6s %8d %7.2f%%" $vt [dict get $counts $vt] $share]
}
puts $report [format "%-6s %8d" total $total]
close $report

set slvt [dict get $shares SLVT]
puts [format "vt share of %s: RVT %.2f%%, LVT %.2f%%, SLVT %.2f%% of %d cells (SLVT limit %s%%)" \
    $input [dict get $shares RVT] [dict get $shares LVT] $slvt $total $slvt_limit]
if {$other > 0} {
    puts "vt share: $other cells of no known flavour"
    exit 1
}
set failed 0
if {$slvt > $slvt_limit} {
    puts "vt share: FAIL, SLVT is over $slvt_limit%"
    set failed 1
}

# The RVT floor holds after the recovery ECO only
if {[info exists ::env(VT_RVT_MIN)] && [dict get $shares RVT] < $::env(VT_RVT_MIN)} {
    puts "vt share: FAIL, RVT is under $::env(VT_RVT_MIN)%"
    set failed 1
}
exit $failed
