# Two tru instances at the modem top, placed, gridded and routed from the views

source [file join [file dirname [info script]] .. .. flow common.tcl]

set pair_dir $::env(PAIR_DIR)
file mkdir $pair_dir

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PAIR_LEF)
read_verilog $::env(PAIR_NETLIST)
link_design pair_top

# Outline
# Both instances sit at the same x, stacked north to south, so that their
# M9 supply pins form one set of columns that the top's straps run along,
# the samples enter from the west and the spectra and decisions leave east.
# Every channel is 2.16 um, a whole number of M4, M5 and M9 pitches, so
# the blocks' pins and supply columns stay on the top's tracks. At 1.44 um
# global routing overflows where the lower block's north-edge nets turn
# up the west channel.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set master [[$block findInst u_pol0] getMaster]
set block_width [expr {double([$master getWidth]) / $dbu}]
set block_height [expr {double([$master getHeight]) / $dbu}]
set channel 2.16
set die_width [expr {2 * $channel + $block_width}]
set die_height [expr {3 * $channel + 2 * $block_height}]

initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl
puts [format "pair: die %.3f x %.3f um" $die_width $die_height]

# Instances
set lower_y $channel
set upper_y [expr {2 * $channel + $block_height}]
foreach {name y} [list u_pol0 $lower_y u_pol1 $upper_y] {
    set inst [$block findInst $name]
    $inst setOrient R0
    $inst setLocation [expr {round($channel * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    puts [format "pair: %s at (%.3f, %.3f) R0" $name $channel $y]
}

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# Top straps
# One M9 strap over each supply column of the blocks, die high, and each
# strap is also a pin of the top. The columns follow the block's supply
# pins as the integration notes give them (VSS at 4.16 and VDD at 7.36 um
# into the block, every 10.8 um), not the LEF, so that a moved
# pin in the abstract is found by the check.
# pdngen cannot build these straps: it joins a strap to other metal only
# through vias, so a strap that meets the block's M9 pins on their own
# layer is removed as floating, and a core grid keeps its M9
# clear of the blocks' supply pins.
set strap_width 1.6
set strap_layer [[ord::get_db_tech] findLayer $power_pin_layer]
foreach {net_name first_column sig_type} {VSS 4.16 GROUND VDD 7.36 POWER} {
    set net [$block findNet $net_name]
    $net setSpecial
    $net setSigType $sig_type
    set wire [odb::dbSWire_create $net ROUTED]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType $sig_type
    $bterm setIoType INOUT
    for {set column 0} {$column < $::env(PAIR_SUPPLY_COLUMNS)} {incr column} {
        set center [expr {$channel + $first_column + $column * $mesh_pitch}]
        set x0 [expr {round(($center - $strap_width / 2) * $dbu)}]
        set x1 [expr {round(($center + $strap_width / 2) * $dbu)}]
        set y1 [expr {round($die_height * $dbu)}]
        odb::dbSBox_create $wire $strap_layer $x0 0 $x1 $y1 STRIPE
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $strap_layer $x0 0 $x1 $y1
        $pin setPlacementStatus FIRM
    }
}
puts "pair: $::env(PAIR_SUPPLY_COLUMNS) straps each of VDD and VSS on $power_pin_layer, $strap_width um wide"

# Pins
# Each top pin takes the edge that the block pin it feeds faces, and the
# per-instance ports stay beside their own instance on the west and east.
proc port_names {pattern} {
    lmap port [get_ports $pattern] {get_full_name $port}
}

set lower_top [expr {$lower_y + $block_height}]
set_io_pin_constraint -pin_names [port_names {clk rst_n}] -region left:0-$lower_top
set_io_pin_constraint -pin_names [port_names {pol0_smp*}] -region left:0-$lower_top
set_io_pin_constraint -pin_names [port_names {pol1_smp*}] -region left:$lower_top-$die_height
set_io_pin_constraint -pin_names [port_names {pol0_spec_* pol0_dec_*}] -region right:0-$lower_top
set_io_pin_constraint -pin_names [port_names {pol1_spec_* pol1_dec_*}] -region right:$lower_top-$die_height
set_io_pin_constraint -pin_names [port_names {pol*_cfg_* pol*_sts_*}] -region top:*
set_io_pin_constraint -pin_names [port_names {scan_*}] -region bottom:*
place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 1 -min_distance $pin_spacing

# Routing
set_routing_layers -signal $signal_layers
# Overflow does not stop the run: the detailed route and the check then
# name the nets that could not be finished.
global_route -allow_congestion -guide_file $pair_dir/route.guide -congestion_report_file $pair_dir/congestion.rpt
detailed_route -output_drc $pair_dir/drc.rpt -verbose 1

write_db $pair_dir/pair_top.odb
write_def $pair_dir/pair_top.def
