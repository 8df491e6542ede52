# Averaged lock detector ECO, second half: the changed nets are routed, the
# gaps are filled again and the database is extracted and timed

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scripts clock_check.tcl]

set start [clock seconds]
set stage 12_live
read_db $pnr_dir/12_live_place.odb
read_corners
set ::clock_tree_built 1
read_func_sdc
set block [ord::get_db_block]

# Nets that the first half left without wires are the changed ones. The
# router keeps the wires of the others, apart from what it must move to
# route these.
set changed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1
        && [$net getWire] eq "NULL"} {
        incr changed
    }
}
puts "$stage: $changed nets to route"

set drc_report $pnr_dir/${stage}_drc.rpt
detailed_route -output_drc $drc_report -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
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
puts "$stage: router violations $violations"
set antennas [check_antennas]
puts "$stage: antenna violations $antennas"
if {$violations > 0 || $antennas > 0} {
    write_db $pnr_dir/${stage}_failed.odb
    error "$stage: $violations router violations, $antennas antenna violations, see $drc_report"
}

# Fill
# New fillers take the flavour of the cell on their left, else on their
# right, which is the rule of the Vt recovery ECO, so that no implant
# changes inside a gap.
set fillers_before [dict create]
foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
        dict set fillers_before [$inst getName] 1
    }
}
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}

proc flavour {master_name} {
    if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> vt]} {
        return $vt
    }
    return ""
}

set rows [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        dict lappend rows $y [list $x $inst]
    }
}
set added_fillers 0
set refilled 0
dict for {y entries} $rows {
    set entries [lsort -integer -index 0 $entries]
    set count [llength $entries]
    for {set index 0} {$index < $count} {incr index} {
        set inst [lindex $entries $index 1]
        set name [[$inst getMaster] getName]
        if {![string match FILLER* $name] || [dict exists $fillers_before [$inst getName]]} {
            continue
        }
        incr added_fillers
        set neighbour ""
        foreach direction {-1 1} {
            for {set other [expr {$index + $direction}]} {$other >= 0 && $other < $count} {incr other $direction} {
                set other_master [[lindex $entries $other 1] getMaster]
                if {![string match FILLER* [$other_master getName]]} {
                    set neighbour [flavour [$other_master getName]]
                    break
                }
            }
            if {$neighbour ne ""} {
                break
            }
        }
        if {$neighbour eq "" || $neighbour eq [flavour $name]} {
            continue
        }
        regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$neighbour" twin
        $inst swapMaster [[ord::get_db] findMaster $twin]
        incr refilled
    }
}
puts "$stage: $added_fillers fillers added, $refilled of them take their neighbour's flavour"

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement
write_db $pnr_dir/$stage.odb
write_def $pnr_dir/$stage.def
write_verilog -remove_cells {FILLER* TAPCELL*} $pnr_dir/$stage.v

# Extracted timing
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $pnr_dir/$stage.spef
foreach corner $corners {
    read_spef -corner $corner $pnr_dir/$stage.spef
}
check_clocks $stage
report_corners $stage

# The new logic's worst paths: from the error registers through the limit
# and adder to the sums, from the sums to the run counts and lock flags,
# and hold into every pin that the patch drives
proc registers {pattern pin} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $pattern $name] && [string first {$} $name] > 0 && [$inst findITerm $pin] ne "NULL"} {
            lappend pins [get_pins [$inst getName]/$pin]
        }
    }
    if {![llength $pins]} {
        error "$::stage: no register $pattern"
    }
    return $pins
}

proc worst_path {label side corner from to} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -from $from -to $to] 0]
    if {$path eq ""} {
        error "$::stage: no path for $label"
    }
    puts [format "%s %s: %s %.1f ps, %s to %s" $::stage $label [expr {$side eq "max" ? "setup at SS" : "hold at FF"}] \
        [get_property $path slack] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    return $path
}

set patch_ends [concat [registers u_lock?.u_average.* D] [registers u_lock?.u_average.* SI] \
    [registers u_lock?.run* D] [registers u_lock?.locked* D] \
    [registers u_ctrl.u_lock_regs.loss_seen* D] [registers u_ctrl.u_lock_regs.config_value* D]]
foreach stream {0 1} {
    set errors [registers u_loop$stream.error_value* CLK]
    set sums [registers u_lock$stream.u_average.sum* CLK]
    worst_path "stream $stream error to sum" max ss $errors [registers u_lock$stream.u_average.sum* D]
    worst_path "stream $stream sum to run and lock" max ss $sums \
        [concat [registers u_lock$stream.run* D] [registers u_lock$stream.locked* D]]
}
worst_path "patch ends" max ss [all_registers -clock_pins] $patch_ends
worst_path "patch ends" min ff [all_registers -clock_pins] $patch_ends
foreach stream {0 1} {
    report_checks -path_delay max -corner ss -from [registers u_loop$stream.error_value* CLK] \
        -to [registers u_lock$stream.u_average.sum* D] -format full_clock_expanded -fields {slew cap fanout} -digits 1
    report_checks -path_delay max -corner ss -from [registers u_lock$stream.u_average.sum* CLK] \
        -to [concat [registers u_lock$stream.run* D] [registers u_lock$stream.locked* D]] \
        -format full_clock_expanded -fields {slew cap fanout} -digits 1
}
report_checks -path_delay min -corner ff -to $patch_ends -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay max -corner ss -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -corner ff -format full_clock_expanded -fields {slew cap fanout} -digits 1
puts "$stage: [expr {[clock seconds] - $start}] s"
