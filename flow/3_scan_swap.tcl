# Scan flop swap: each DFFHQN becomes the SDFH of the same drive and Vt

source [file join [file dirname [info script]] common.tcl]

load_stage 3_pdn

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

proc kept_off {name} {
    foreach pattern $::scan_kept_off {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The platform has no scan_replace that works here, so each flop is
# rebuilt under its own name. SI takes the flop's own QN until the chains
# are stitched after placement.
set swapped [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[kept_off $name] || [string match SDFH* $master]} {
        continue
    }
    if {![regexp {^DFFHQNx([0-9])_(ASAP7_75t_[A-Z]+)$} $master -> drive flavour]} {
        if {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
            error "$name ($master) has no scan twin"
        }
        continue
    }
    set twin [$db findMaster SDFHx${drive}_$flavour]
    if {$twin eq "NULL"} {
        error "$name ($master) has no scan twin"
    }

    set clock [[$inst findITerm CLK] getNet]
    set data [[$inst findITerm D] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block ${name}_QN]
    }
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block $twin $name]
    [$flop findITerm CLK] connect $clock
    [$flop findITerm D] connect $data
    [$flop findITerm QN] connect $output
    [$flop findITerm SE] connect $scan_enable
    [$flop findITerm SI] connect $output
    dict incr swapped "$master -> [$twin getName]"
}

# Clock gates that synthesis added have their test enable tied low, which
# would stop their registers' clocks in shift and break the chains, so every
# gate takes scan_en. Tie cells left with no load go.
set retied 0
set old_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set pin [$inst findITerm SE]
    set net [$pin getNet]
    if {$net eq $scan_enable} {
        continue
    }
    $pin disconnect
    $pin connect $scan_enable
    incr retied
    if {$net ne "NULL"} {
        lappend old_nets $net
    }
}
foreach net [lsort -unique $old_nets] {
    set pins [$net getITerms]
    if {[llength $pins] == 1 && [[$pins getMTerm] getIoType] eq "OUTPUT"} {
        odb::dbInst_destroy [$pins getInst]
        odb::dbNet_destroy $net
    }
}
puts "scan swap: $retied clock gates take scan_en"
global_connect

dict for {swap count} $swapped {
    puts "scan swap: $count x $swap"
}

write_stage 3_scan
