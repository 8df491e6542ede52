# Floorplan and scan targets held against a placed tru

source [file join [file dirname [info script]] .. flow common.tcl]

set failures 0
set passes 0
proc check {item ok detail} {
    if {$ok} {
        incr ::passes
        puts "check floorplan: pass $item ($detail)"
    } else {
        incr ::failures
        puts "check floorplan: FAIL $item ($detail)"
    }
}

proc finish {} {
    puts "check floorplan: $::passes passed, $::failures failed"
    exit [expr {$::failures > 0}]
}

# Targets
set target_utilization 54.0
set utilization_tolerance 0.5
set target_aspect 1.4
set aspect_tolerance 0.01
set target_halo 2.0
set target_ingest_west 20.0
set target_specbuf_east 16.0
set target_channel 14.0
set target_chains 8
set signal_top_layer M7
set power_layers {M8 M9}
set supply_pin_layer M9
set side_pin_layers {west M4 east M4 north M5 south M5}
set clock_corner 15.0

# Scan flops and repair add about six points by placement, and the rest up
# to 70% is left for the clock tree and hold buffers.
set placed_utilization_max 70.0

# Macros snap to the 0.054 um site grid, and "near the east edge" is taken
# as within 30 um of it.
set position_tolerance 0.06
set specbuf_east_max 30.0

set placed_def $::env(CHECK_DEF)
set floorplan_def $::env(FLOORPLAN_DEF)
set chain_list $::env(CHECK_CHAINS)
foreach file [list $placed_def $floorplan_def $chain_list] {
    if {![file exists $file]} {
        check inputs 0 "$file is missing"
        finish
    }
}

# Flow settings
set frozen_outline {155.358 112.320 151.038 108.000}
set frozen_margin 2.160

proc outline_moved {outline} {
    foreach have $outline want $::frozen_outline {
        if {abs($have - $want) > 0.0005} {
            return 1
        }
    }
    return 0
}

proc layer_number {layer} {
    if {![regexp {^M([0-9])$} $layer -> number]} {
        return 99
    }
    return $number
}

proc layer_range_within {range low high} {
    lassign [split $range -] bottom top
    expr {[layer_number $bottom] >= [layer_number $low] && [layer_number $top] <= [layer_number $high]}
}

check settings:utilization [expr {abs($core_utilization * 100 - $target_utilization) < 1e-6}] "core_utilization $core_utilization"
check settings:aspect [expr {abs($core_aspect - $target_aspect) < 1e-6}] "core_aspect $core_aspect"
check settings:halo [expr {$macro_halo >= $target_halo}] "macro_halo $macro_halo um"
check settings:ingest_west [expr {abs($ingest_ram_west - $target_ingest_west) < 1e-6}] "ingest_ram_west $ingest_ram_west um"
check settings:specbuf_east [expr {$specbuf_ram_east >= $target_specbuf_east}] "specbuf_ram_east $specbuf_ram_east um"
check settings:signal_layers [layer_range_within $signal_layers M1 $signal_top_layer] "signal $signal_layers"
check settings:clock_layers [layer_range_within $clock_layers M1 $signal_top_layer] "clock $clock_layers"
check settings:pin_layers [expr {$pin_hor_layer eq [dict get $side_pin_layers west] &&
                                  $pin_ver_layer eq [dict get $side_pin_layers north]}] "$pin_hor_layer and $pin_ver_layer"
check settings:power_pins [expr {$power_pin_layer eq $supply_pin_layer}] "supply pins on $power_pin_layer"
check settings:chains [expr {$scan_chains == $target_chains}] "scan_chains $scan_chains"

set settings_outline [list $die_width $die_height $core_width $core_height]
check settings:outline [expr {![outline_moved $settings_outline] && abs($core_margin - $frozen_margin) < 0.0005}] \
    [format "die %.3f x %.3f um, core %.3f x %.3f um, margin %.3f um" {*}$settings_outline $core_margin]

# Starting utilization, from the floorplan stage. Fillers of a final
# layout only fill the gaps and are left out.
proc instance_area {block} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER" || [string match FILLER* [$master getName]]} {
            continue
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

proc core_area {block} {
    set core [$block getCoreArea]
    expr {double([$core dx]) * [$core dy]}
}

set floorplan_db [odb::dbDatabase_create]
odb::read_lef $floorplan_db $tech_lef
foreach lef [concat $cell_lefs $ram_lefs] {
    odb::read_lef $floorplan_db $lef
}
set floorplan [[odb::read_def [$floorplan_db getTech] $floorplan_def] getBlock]
set start [expr {100.0 * [instance_area $floorplan] / [core_area $floorplan]}]
check utilization:start [expr {abs($start - $target_utilization) <= $utilization_tolerance}] \
    [format "%.2f%% at the floorplan, target %.1f%%" $start $target_utilization]

# Placed design
read_lefs
read_def $placed_def
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
    expr {double($value) / $::dbu}
}

set placed [expr {100.0 * [instance_area $block] / [core_area $block]}]
check utilization:placed [expr {$placed <= $placed_utilization_max}] \
    [format "%.2f%%, at most %.1f%%" $placed $placed_utilization_max]

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
check outline:aspect [expr {abs($aspect - $target_aspect) <= $target_aspect * $aspect_tolerance}] \
    [format "core %.3f x %.3f um, %.3f:1" [um [$core dx]] [um [$core dy]] $aspect]

set outline [list [um [$die dx]] [um [$die dy]] [um [$core dx]] [um [$core dy]]]
check outline:frozen [expr {![outline_moved $outline]}] [format "die %.3f x %.3f um, core %.3f x %.3f um" {*}$outline]
set core_x0 [um [$core xMin]]
set core_x1 [um [$core xMax]]
set core_y0 [um [$core yMin]]
set core_y1 [um [$core yMax]]
set core_middle [expr {($core_y0 + $core_y1) / 2}]

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

proc macro_box {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# Mean x of the signal pins against the macro's centre: east or west
proc pin_side {inst} {
    set sum 0.0
    set count 0
    foreach pin [$inst getITerms] {
        if {[[$pin getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set box [$pin getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
        incr count
    }
    set box [$inst getBBox]
    expr {$sum / $count > ([$box xMin] + [$box xMax]) / 2.0 ? "east" : "west"}
}

set ingest_x {}
foreach {master count} {fakeram7_64x21 4 fakeram7_128x64 2} {
    set found [lmap inst $macros {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]
    check macros:$master [expr {[llength $found] == $count}] "[llength $found] placed, $count planned"
}

foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    lassign [macro_box $inst] x0 y0 x1 y1
    set centre [expr {($y0 + $y1) / 2}]
    check macro:$name:fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED}}] [$inst getPlacementStatus]
    switch -glob -- $master/$name {
        fakeram7_64x21/u_ingest0*u_ram_* -
        fakeram7_64x21/u_ingest1*u_ram_* {
            set above [string match u_ingest0* $name]
            lappend ingest_x $x0
            check macro:$name:orientation [expr {$orient eq "MY" && [pin_side $inst] eq "east"}] "$orient, pins [pin_side $inst]"
            check macro:$name:west [expr {abs($x0 - $core_x0 - $target_ingest_west) <= $position_tolerance}] \
                [format "%.3f um from the west edge" [expr {$x0 - $core_x0}]]
            check macro:$name:side [expr {$above ? $centre > $core_middle : $centre < $core_middle}] \
                [format "centre at %.3f, middle %.3f" $centre $core_middle]
        }
        fakeram7_128x64/u_specbuf*u_ram0* -
        fakeram7_128x64/u_specbuf*u_ram1* {
            set above [string match *u_ram0* $name]
            set strip [expr {$core_x1 - $x1}]
            check macro:$name:orientation [expr {$orient eq "R0" && [pin_side $inst] eq "west"}] "$orient, pins [pin_side $inst]"
            check macro:$name:east [expr {$strip >= $target_specbuf_east && $strip <= $specbuf_east_max}] \
                [format "%.3f um to the east edge" $strip]
            check macro:$name:side [expr {$above ? $centre > $core_middle : $centre < $core_middle}] \
                [format "centre at %.3f, middle %.3f" $centre $core_middle]
        }
        default {
            check macro:$name:known 0 "$master has no place in the floorplan"
        }
    }
}
check macros:column [expr {[llength [lsort -unique -real $ingest_x]] == 1}] "ingest macros at x $ingest_x"

# Channels beside macros: no row at all, or rows long enough for taps
foreach inst $macros {
    lassign [macro_box $inst] x0 y0 x1 y1
    set west [expr {$x0 - $core_x0 - $target_halo}]
    set east [expr {$core_x1 - $x1 - $target_halo}]
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        lassign [macro_box $other] ox0 oy0 ox1 oy1
        if {$oy1 + $target_halo <= $y0 - $target_halo || $oy0 - $target_halo >= $y1 + $target_halo} {
            continue
        }
        if {$ox1 <= $x0} {
            set west [expr {min($west, $x0 - $ox1 - 2 * $target_halo)}]
        } elseif {$ox0 >= $x1} {
            set east [expr {min($east, $ox0 - $x1 - 2 * $target_halo)}]
        }
    }
    foreach {side room} [list west $west east $east] {
        check channel:[$inst getName]:$side [expr {$room <= 0 || $room >= $target_channel}] [format "%.3f um of rows" $room]
    }
}

set short_rows 0
foreach row [$block getRows] {
    if {[um [[$row getBBox] dx]] < $target_channel} {
        incr short_rows
    }
}
check rows:length [expr {$short_rows == 0}] "$short_rows rows shorter than $target_channel um"

# Keep-outs: no standard cell or row within the halo of a macro
proc in_halo {box} {
    foreach macro $::macros {
        lassign [macro_box $macro] x0 y0 x1 y1
        if {[um [$box xMax]] > $x0 - $::target_halo && [um [$box xMin]] < $x1 + $::target_halo &&
            [um [$box yMax]] > $y0 - $::target_halo && [um [$box yMin]] < $y1 + $::target_halo} {
            return 1
        }
    }
    return 0
}

set intruders {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [in_halo [$inst getBBox]]} {
        lappend intruders [$inst getName]
    }
}
check halo:cells [expr {[llength $intruders] == 0}] "[llength $intruders] cells within $target_halo um of a macro [lrange $intruders 0 4]"

set halo_rows 0
foreach row [$block getRows] {
    incr halo_rows [in_halo [$row getBBox]]
}
check halo:rows [expr {$halo_rows == 0}] "$halo_rows rows within $target_halo um of a macro"

# Pins
proc expected_side {name} {
    switch -glob -- $name {
        clk - rst_n { return southwest }
        smp* { return west }
        spec* - dec* { return east }
        cfg* - sts* { return north }
        scan_* { return south }
        VDD - VSS { return supply }
    }
    return unknown
}

set wrong_pins {}
set pin_count 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set expected [expected_side $name]
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            incr pin_count
            set layer [[$box getTechLayer] getName]
            set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
            set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
            set side unknown
            if {[$box xMin] <= [$die xMin]} {
                set side west
            } elseif {[$box xMax] >= [$die xMax]} {
                set side east
            } elseif {[$box yMin] <= [$die yMin]} {
                set side south
            } elseif {[$box yMax] >= [$die yMax]} {
                set side north
            }
            switch $expected {
                supply {
                    set ok [expr {$layer eq $supply_pin_layer}]
                }
                southwest {
                    set ok [expr {($side eq "west" && $y <= $core_y0 + $clock_corner) ||
                                  ($side eq "south" && $x <= $core_x0 + $clock_corner)}]
                }
                default {
                    set ok [expr {$side eq $expected}]
                }
            }
            if {$expected ne "supply"} {
                set ok [expr {$ok && [dict exists $side_pin_layers $side] && $layer eq [dict get $side_pin_layers $side]}]
            }
            if {!$ok} {
                lappend wrong_pins "$name $side $layer"
            }
        }
    }
}
check pins:sides [expr {[llength $wrong_pins] == 0}] "$pin_count pin shapes, wrong: [lrange $wrong_pins 0 5]"

# Routing layers: signals up to M7, the supply mesh on M8 and M9
set def_file [open $placed_def]
set def_text [read $def_file]
close $def_file
set nets_start [string first "\nNETS " $def_text]
set nets_text [string range $def_text $nets_start [string first "\nEND NETS" $def_text $nets_start]]
set high_wires [regexp -all {(?:ROUTED|NEW) (?:M8|M9|Pad) } $nets_text]
check routing:signal [expr {$high_wires == 0}] "$high_wires signal wire segments above $signal_top_layer"

foreach net {VDD VSS} {
    set layers {}
    set supply [$block findNet $net]
    if {$supply ne "NULL"} {
        foreach wire [$supply getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set layers [lsort -unique $layers]
    set mesh [expr {[lsearch $layers M8] >= 0 && [lsearch $layers M9] >= 0}]
    check routing:$net [expr {$mesh && $supply ne "NULL" && [$supply getSigType] in {POWER GROUND}}] "layers $layers"
}

# Scan chains, traced through the netlist
proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_inverter {inst} {
    string match INV* [[$inst getMaster] getName]
}

# Scan inputs and output ports reached from a net through repeaters, each
# with the inversion on its way
proc reach {net} {
    set inputs {}
    set ports {}
    set todo [list $net 0]
    while {[llength $todo] > 0} {
        set todo [lassign $todo net parity]
        foreach port [$net getBTerms] {
            if {[$port getIoType] eq "OUTPUT"} {
                lappend ports [list [$port getName] $parity]
            }
        }
        foreach pin [$net getITerms] {
            if {![$pin isInputSignal]} {
                continue
            }
            set inst [$pin getInst]
            if {[[$pin getMTerm] getName] eq "SI"} {
                lappend inputs [list $inst $parity]
            } elseif {[is_repeater $inst]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend todo [$out getNet] [expr {$parity ^ [is_inverter $inst]}]
                    }
                }
            }
        }
    }
    list $inputs $ports
}

# A pin that a tie cell holds
proc tied {inst pin} {
    set term [$inst findITerm $pin]
    if {$term eq "NULL" || [$term getNet] eq "NULL"} {
        return 0
    }
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal] && [string match TIE* [[[$other getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

# Spare flops and clock gates hold their scan enable tied, and every input
# must be tied so that they load neither the tree nor scan_en
proc spare_tied {inst} {
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && ![tied $inst [[$term getMTerm] getName]]} {
            return 0
        }
    }
    return 1
}

set reset_flops 2
set scan_flops {}
set other_flops {}
set spares {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|ICG)} $master] && [tied $inst SE]} {
        lappend spares $inst
    } elseif {[string match SDFH* $master]} {
        lappend scan_flops [$inst getName]
    } elseif {[regexp {^(DFF|SDF|DHL|DLL)} $master]} {
        lappend other_flops [$inst getName]
    }
}
if {[llength $spares] > 0} {
    set loose [lmap inst $spares {expr {[spare_tied $inst] ? [continue] : [$inst getName]}}]
    check scan:spares [expr {[llength $loose] == 0}] \
        "[llength $spares] spare flops and clock gates with the scan enable tied, [llength $loose] with an input not tied"
}
set kept_off [lmap name $other_flops {expr {[string match {u_reset_sync[./]*} $name] ? $name : [continue]}}]
check scan:flops [expr {[llength $other_flops] == $reset_flops && [llength $kept_off] == $reset_flops}] \
    "[llength $scan_flops] scan flops, off the chains: $other_flops"

set on_chain [dict create]
set lengths {}
set chain_order [dict create]
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set port [$block findBTerm scan_in\[$chain\]]
    set trace {}
    set ending ""
    set parity 0
    if {$port ne "NULL" && [$port getNet] ne "NULL"} {
        set net [$port getNet]
        while {1} {
            lassign [reach $net] inputs ports
            if {[llength $inputs] == 1} {
                lassign [lindex $inputs 0] flop stage_parity
                set name [$flop getName]
                if {[dict exists $on_chain $name]} {
                    set ending "loops at $name"
                    break
                }
                dict set on_chain $name $chain
                lappend trace $name
                set parity [expr {$parity ^ $stage_parity ^ 1}]
                set net [[$flop findITerm QN] getNet]
            } elseif {[llength $inputs] == 0 && [llength $ports] == 1} {
                lassign [lindex $ports 0] ending stage_parity
                set parity [expr {$parity ^ $stage_parity}]
                break
            } elseif {[llength $inputs] == 0 && [llength $ports] == 0} {
                set ending "a dead end after [lindex [concat scan_in\[$chain\] $trace] end]"
                break
            } else {
                set ending "a fork into [llength $inputs] scan inputs and [llength $ports] ports"
                break
            }
        }
    }
    dict set chain_order $chain $trace
    lappend lengths [llength $trace]
    check scan:chain$chain [expr {$ending eq "scan_out\[$chain\]" && [llength $trace] > 0}] \
        "scan_in\[$chain\] to $ending through [llength $trace] flops, [expr {$parity ? "inverting" : "not inverting"}]"
}
set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
check scan:balance [expr {$spread <= 1}] "lengths $lengths"
check scan:coverage [expr {[dict size $on_chain] == [llength $scan_flops]}] \
    "[dict size $on_chain] of [llength $scan_flops] scan flops on a chain"

# The chain list written at the stitch
set listed [dict create]
set list_file [open $chain_list]
foreach line [split [read $list_file] \n] {
    if {[regexp {^chain ([0-9]+) } $line -> chain]} {
        dict set listed $chain {}
    } elseif {$line ne ""} {
        dict lappend listed $chain $line
    }
}
close $list_file
set mismatches 0
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set traced [lmap name [dict get $chain_order $chain] {string map {\\ ""} $name}]
    if {![dict exists $listed $chain] || [dict get $listed $chain] ne $traced} {
        incr mismatches
    }
}
check scan:list [expr {$mismatches == 0}] "$mismatches chains differ from [file tail $chain_list]"

# Scan enable: every scan flop's SE behind the scan_en port, through
# repeaters and not inverted
set enable_pins 0
set inverted_pins 0
set enable_repeaters 0
set gate_pins 0
set gates [lsearch -all -inline -glob [lmap inst [$block getInsts] {expr {[string match ICG* [[$inst getMaster] getName]] && ![tied $inst SE] ? [$inst getName] : ""}}] ?*]
set todo [list [[$block findBTerm scan_en] getNet] 0]
while {[llength $todo] > 0} {
    set todo [lassign $todo net parity]
    foreach pin [$net getITerms] {
        if {![$pin isInputSignal]} {
            continue
        }
        set inst [$pin getInst]
        if {[[$pin getMTerm] getName] eq "SE" && [string match SDFH* [[$inst getMaster] getName]]} {
            if {$parity} {
                incr inverted_pins
            } else {
                incr enable_pins
            }
        } elseif {[[$pin getMTerm] getName] eq "SE" && [string match ICG* [[$inst getMaster] getName]]} {
            if {$parity} {
                incr inverted_pins
            } else {
                incr gate_pins
            }
        } elseif {[is_repeater $inst]} {
            incr enable_repeaters
            foreach out [$inst getITerms] {
                if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                    lappend todo [$out getNet] [expr {$parity ^ [is_inverter $inst]}]
                }
            }
        }
    }
}
check scan:enable [expr {$enable_pins == [llength $scan_flops] && $inverted_pins == 0}] \
    "$enable_pins of [llength $scan_flops] SE pins behind scan_en, $inverted_pins inverted, $enable_repeaters repeaters"

# A clock gate whose test enable is not scan_en stops its registers' clock
# in shift mode and breaks their chains.
check scan:gates [expr {$gate_pins == [llength $gates]}] \
    "$gate_pins of [llength $gates] clock gates take scan_en as their test enable"

finish
