# Scan chains of tru traced in the layout, as SCANDEF and as a table

source [file join [file dirname [info script]] views_common.tcl]

set scandef_file $views_dir/tru.scandef
set table_file $views_dir/tru_scan_chains.tsv
file delete -force $scandef_file $table_file $scandef_file.tmp $table_file.tmp

read_lefs
read_def $::env(VIEWS_LAYOUT)
set block [ord::get_db_block]
set layout [file tail $::env(VIEWS_LAYOUT)]

# Divider and bus characters as the DEF's header gives them, since its
# escapes follow them
set def_file [open $::env(VIEWS_LAYOUT)]
set header [read $def_file 4096]
close $def_file
if {![regexp {\nDIVIDERCHAR ("[^"]*") ;} $header -> divider_char] ||
    ![regexp {\nBUSBITCHARS ("[^"]*") ;} $header -> bus_chars]} {
    puts "scan view: FAIL, $layout has no DIVIDERCHAR or BUSBITCHARS line in its header"
    exit 1
}

set failures 0
proc fail {message} {
    incr ::failures
    puts "scan view: FAIL, $message"
}

# Scan flops are the instances of any master with a scan input
set scan_masters [dict create]
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master findMTerm SI] ne "NULL"} {
            dict set scan_masters [$master getName] 1
        }
    }
}
# A scan flop whose scan enable a tie cell holds is a spare and joins no
# chain until a metal fix stitches it in
proc tied {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] && [string match TIE* [[[$term getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set scan_flops {}
set spare_flops 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_masters [[$inst getMaster] getName]]} {
        if {[tied $inst SE]} {
            incr spare_flops
        } else {
            lappend scan_flops [$inst getName]
        }
    }
}
if {$spare_flops > 0} {
    puts "scan view: $spare_flops spare scan flops with their scan enable tied, on no chain"
}

proc is_repeater {master} {
    regexp {^(BUF|HB|INV)} $master
}

# Scan inputs and scan_out ports that a net reaches through repeaters, each
# as {kind object inversion}. Functional loads are passed over.
proc reach {net} {
    set targets {}
    set seen [dict create]
    set todo [list $net 0]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net parity]
        if {[dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach port [$net getBTerms] {
            if {[regexp {^scan_out\[[0-9]+\]$} [$port getName]]} {
                lappend targets [list port [$port getName] $parity]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            set master [[$inst getMaster] getName]
            if {[[$pin getMTerm] getName] eq "SI" && [dict exists $::scan_masters $master]} {
                lappend targets [list flop $inst $parity]
            } elseif {[is_repeater $master]} {
                set inverts [string match INV* $master]
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet] [expr {$parity ^ $inverts}]
                    }
                }
            }
        }
    }
    return $targets
}

# Where a flop's outputs lead, each target with the output pin in front
proc flop_targets {inst} {
    set targets {}
    foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            foreach target [reach [$out getNet]] {
                lappend targets [list [[$out getMTerm] getName] {*}$target]
            }
        }
    }
    return $targets
}

proc describe {target} {
    lassign $target pin kind object
    expr {$kind eq "port" ? $object : "[$object getName]/SI"}
}

# Chain count, from the ports
set in_ports {}
set out_ports {}
foreach port [$block getBTerms] {
    set name [$port getName]
    if {[regexp {^scan_in\[[0-9]+\]$} $name]} {
        lappend in_ports $name
    } elseif {[regexp {^scan_out\[[0-9]+\]$} $name]} {
        lappend out_ports $name
    }
}
if {[llength $in_ports] != $scan_chains || [llength $out_ports] != $scan_chains} {
    fail "the layout has [llength $in_ports] scan_in and [llength $out_ports] scan_out ports for $scan_chains chains"
}

# Trace each chain from its scan_in port. A flop's output pin decides its
# polarity, and every inverter on the way adds one.
set on_chain [dict create]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set start scan_in\[$chain\]
    set stop scan_out\[$chain\]
    set port [$block findBTerm $start]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $chain has no connected port $start"
        continue
    }
    set members {}
    set parity 0
    set source $start
    set targets [lmap target [reach [$port getNet]] {list "" {*}$target}]
    set complete 0
    while {1} {
        if {[llength $targets] == 0} {
            fail "chain $chain runs into a dead end after $source"
            break
        }
        if {[llength $targets] > 1} {
            fail "chain $chain branches after $source into [join [lmap target $targets {describe $target}] {, }]"
            break
        }
        lassign [lindex $targets 0] out_pin kind object inversion
        if {$out_pin ne ""} {
            if {$out_pin ni {Q QN}} {
                fail "chain $chain leaves $source through $out_pin, whose polarity is unknown"
                break
            }
            lset members end 1 $out_pin
            set parity [expr {$parity ^ ($out_pin eq "QN")}]
        }
        set parity [expr {$parity ^ $inversion}]

        if {$kind eq "port"} {
            if {$object ne $stop} {
                fail "chain $chain ends at $object instead of $stop"
            } elseif {[llength $members] == 0} {
                fail "chain $chain holds no flip-flop"
            } else {
                set complete 1
            }
            break
        }

        set name [$object getName]
        if {[dict exists $on_chain $name]} {
            set other [dict get $on_chain $name]
            if {$other == $chain} {
                fail "chain $chain loops back to $name after $source"
            } else {
                fail "chain $chain reaches $name after $source, which chain $other already holds"
            }
            break
        }
        dict set on_chain $name $chain
        lappend members [list $name ""]
        set source $name
        set targets [flop_targets $object]
    }
    if {$complete} {
        lappend chains [list $chain $start $stop $members $parity]
    }
}

set left [lmap name $scan_flops {expr {[dict exists $on_chain $name] ? [continue] : $name}}]
if {[llength $left] > 0} {
    fail "[llength $left] of [llength $scan_flops] scan flops are on no chain, the first being [lindex $left 0]"
}

if {$failures > 0} {
    puts "scan view: FAIL, $failures problems in the scan chains of $layout, no view written"
    exit 1
}

# SCANDEF. Instance names keep the escapes of the DEF. Each chain is a
# partition of its own, so no flop moves between chains, and OpenROAD's DEF
# reader, which needs a partition name, takes the file too.
set out [open $scandef_file.tmp w]
puts $out "# Generated by flow/views_scan.tcl from $layout"
puts $out "VERSION 5.8 ;"
puts $out "DIVIDERCHAR $divider_char ;"
puts $out "BUSBITCHARS $bus_chars ;"
puts $out "DESIGN [$block getName] ;"
puts $out ""
puts $out "SCANCHAINS [llength $chains] ;"
foreach entry $chains {
    lassign $entry chain start stop members
    puts $out "  - chain$chain"
    puts $out "    + PARTITION chain$chain"
    puts $out "    + START PIN $start"
    puts $out "    + ORDERED"
    foreach member $members {
        lassign $member name out_pin
        puts $out "      $name ( IN SI ) ( OUT $out_pin )"
    }
    puts $out "    + STOP PIN $stop ;"
}
puts $out "END SCANCHAINS"
puts $out ""
puts $out "END DESIGN"
close $out

# Table, one line a flop, with the names of the netlist
set out [open $table_file.tmp w]
puts $out "# Generated by flow/views_scan.tcl from $layout, the chains of tru.scandef in shift order,\
    flops named as in the netlist"
puts $out [join {chain scan_in scan_out length inverts position flop} \t]
foreach entry $chains {
    lassign $entry chain start stop members parity
    set inverts [expr {$parity ? "yes" : "no"}]
    set position 0
    foreach member $members {
        set name [regsub -all {\\(.)} [lindex $member 0] {\1}]
        puts $out [join [list $chain $start $stop [llength $members] $inverts [incr position] $name] \t]
    }
}
close $out

# The SCANDEF read back by OpenROAD's own DEF reader must give the same
# chains, so that a syntax slip cannot reach the test engineers
read_def -incremental $scandef_file.tmp
set read_back [dict create]
foreach scan_chain [[$block getDft] getScanChains] {
    set names {}
    foreach partition [$scan_chain getScanPartitions] {
        foreach scan_list [$partition getScanLists] {
            foreach scan_inst [$scan_list getScanInsts] {
                lappend names [[$scan_inst getInst] getName]
            }
        }
    }
    dict set read_back [$scan_chain getName] $names
}
foreach entry $chains {
    lassign $entry chain start stop members
    set names [expr {[dict exists $read_back chain$chain] ? [dict get $read_back chain$chain] : {}}]
    if {$names ne [lmap member $members {lindex $member 0}]} {
        fail "the SCANDEF reads back with [llength $names] flops on chain$chain, not the [llength $members] traced"
    }
}
if {$failures > 0 || [dict size $read_back] != [llength $chains]} {
    puts "scan view: FAIL, the SCANDEF does not read back as written, no view written"
    exit 1
}

file rename -force $scandef_file.tmp $scandef_file
file rename -force $table_file.tmp $table_file
foreach entry $chains {
    lassign $entry chain start stop members parity
    set polarity [expr {$parity ? "inverting" : "not inverting"}]
    puts "scan view: chain $chain, $start to $stop, [llength $members] flops, $polarity"
}
puts "scan view: [llength $chains] chains of $layout in $scandef_file and $table_file"
