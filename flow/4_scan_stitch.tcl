# Scan chains stitched by location after the first global placement

source [file join [file dirname [info script]] common.tcl]

load_stage 4_gpl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core_y0 [[$block getCoreArea] yMin]

# Scan flops with their centres
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [$inst getName] [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
}

# Serpentine over the die: bands from south to north, west to east in even
# bands and back in odd ones
set band_height [expr {round($scan_band * $dbu)}]
set bands [dict create]
foreach flop $flops {
    dict lappend bands [expr {([lindex $flop 2] - $core_y0) / $band_height}] $flop
}
set order {}
foreach band [lsort -integer [dict keys $bands]] {
    set direction [expr {$band % 2 ? "-decreasing" : "-increasing"}]
    foreach flop [lsort -integer $direction -index 1 [dict get $bands $band]] {
        lappend order [lindex $flop 0]
    }
}

# Eight runs of equal length, the first ones one flop longer where needed
set total [llength $order]
set short [expr {$total / $scan_chains}]
set longer [expr {$total % $scan_chains}]

proc port_net {name} {
    set block [ord::get_db_block]
    set port [$block findBTerm $name]
    set net [$port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $port connect $net
    }
    return $net
}

# Removes buffers and ties left driving nothing once a port moves away
proc sweep_net {net} {
    if {[llength [$net getBTerms]] > 0} {
        return
    }
    set drivers {}
    foreach pin [$net getITerms] {
        set inst [$pin getInst]
        if {[$pin isInputSignal] || ![regexp {^(TIE|BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return
        }
        lappend drivers $inst
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
                lappend inputs [$pin getNet]
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            sweep_net $input
        }
    }
}

set chain_file [open $pnr_dir/scan_chains.txt w]
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set length [expr {$short + ($chain < $longer)}]
    set members [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length

    set previous [port_net scan_in\[$chain\]]
    foreach name $members {
        set flop [$block findInst $name]
        set scan_input [$flop findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$flop findITerm QN] getNet]
    }

    set port [$block findBTerm scan_out\[$chain\]]
    set old [$port getNet]
    $port disconnect
    $port connect $previous
    if {$old ne "NULL"} {
        sweep_net $old
    }

    # Names as the netlist spells them, without the database's escapes
    puts $chain_file "chain $chain scan_in\[$chain\] scan_out\[$chain\] length $length"
    foreach name $members {
        puts $chain_file [string map {\\ ""} $name]
    }
    puts "scan stitch: chain $chain, $length flops"
}
close $chain_file

write_stage 4_stitch
