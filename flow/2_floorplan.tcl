# Floorplan: core, macros, taps and pins

source [file join [file dirname [info script]] common.tcl]

read_lefs
read_verilog $::env(SYNTH_NETLIST)
link_design tru
read_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macros
proc find_macro {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one macro matching $pattern, found [llength $found]"
    }
    return [lindex $found 0]
}

set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}
if {$macro_count != 6} {
    error "expected six macros, found $macro_count"
}
set ingest_even0 [find_macro u_ingest0*u_ram_even*]
set ingest_odd0 [find_macro u_ingest0*u_ram_odd*]
set ingest_even1 [find_macro u_ingest1*u_ram_even*]
set ingest_odd1 [find_macro u_ingest1*u_ram_odd*]
set specbuf_upper [find_macro u_specbuf*u_ram0*]
set specbuf_lower [find_macro u_specbuf*u_ram1*]

foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $site]
    if {$found ne "NULL"} {
        set site_width [expr {double([$found getWidth]) / $dbu}]
        set row_height [expr {double([$found getHeight]) / $dbu}]
    }
}

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc place_ram {inst x y orient} {
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
    $inst setPlacementStatus FIRM
}

proc macro_height {inst} {
    expr {double([[$inst getMaster] getHeight]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc macro_width {inst} {
    expr {double([[$inst getMaster] getWidth]) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

# Core outline, macros and taps for a given core size
proc build_floorplan {core_width core_height} {
    global core_margin site macro_grid site_width platform_dir
    global ingest_ram_west specbuf_ram_east tap_distance tap_cell macro_halo
    global ingest_even0 ingest_odd0 ingest_even1 ingest_odd1 specbuf_upper specbuf_lower

    set core_x1 [expr {$core_margin + $core_width}]
    set core_y1 [expr {$core_margin + $core_height}]
    initialize_floorplan -site $site \
        -die_area [list 0 0 [expr {$core_x1 + $core_margin}] [expr {$core_y1 + $core_margin}]] \
        -core_area [list $core_margin $core_margin $core_x1 $core_y1]
    source $platform_dir/openRoad/make_tracks.tcl

    set middle [snap [expr {$core_margin + $core_height / 2}] $macro_grid]

    # Sample rings in one column, stream 0 above the middle and stream 1
    # below, mirrored so that their pins face east
    set x [expr {$core_margin + [snap $ingest_ram_west $site_width]}]
    set pitch [expr {ceil([macro_height $ingest_even0] / $macro_grid) * $macro_grid}]
    place_ram $ingest_even0 $x $middle MY
    place_ram $ingest_odd0 $x [expr {$middle + $pitch}] MY
    place_ram $ingest_even1 $x [expr {$middle - $pitch}] MY
    place_ram $ingest_odd1 $x [expr {$middle - 2 * $pitch}] MY

    # Spectra buffers near the east edge, pins facing west. Their height is
    # a whole number of grid steps, so one more step keeps them apart: the
    # router could not reach the lowest pin of the upper macro where the two
    # touched. The gap lies inside both halos and costs no row.
    set x [expr {$core_margin + [snap [expr {$core_width - $specbuf_ram_east - [macro_width $specbuf_upper]}] $site_width]}]
    set pitch [expr {ceil([macro_height $specbuf_upper] / $macro_grid + 0.5) * $macro_grid}]
    place_ram $specbuf_upper $x $middle R0
    place_ram $specbuf_lower $x [expr {$middle - $pitch}] R0

    tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
        -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# Outline
if {abs($core_width + 2 * $core_margin - $die_width) > 1e-6
    || abs($core_height + 2 * $core_margin - $die_height) > 1e-6} {
    error "settings: core $core_width x $core_height um with margin $core_margin does not fit die $die_width x $die_height um"
}
build_floorplan $core_width $core_height

set die [$block getDieArea]
set core [$block getCoreArea]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um at (%.3f, %.3f)" \
    [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
    [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] \
    [expr {double([$core xMin]) / $dbu}] [expr {double([$core yMin]) / $dbu}]]

# Pins
proc port_bits {pattern} {
    set bits {}
    foreach port [get_ports $pattern] {
        set name [get_full_name $port]
        if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus index]} {
            lappend bits [list $bus $index $name]
        } else {
            lappend bits [list $name -1 $name]
        }
    }
    lmap bit [lsort -index 1 -integer [lsort -index 0 $bits]] {lindex $bit 2}
}

set core_y0 [expr {double([$core yMin]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set die_middle [expr {$die_height / 2}]
set clock_top [expr {$core_y0 + $clock_pin_span}]

set_io_pin_constraint -pin_names {clk rst_n} -region left:$core_y0-$clock_top
set_io_pin_constraint -pin_names [port_bits {smp0_*}] -region left:$die_middle-$die_height
set_io_pin_constraint -pin_names [port_bits {smp1_*}] -region left:$clock_top-$die_middle
set_io_pin_constraint -pin_names [port_bits {spec_* dec_*}] -region right:*
set_io_pin_constraint -pin_names [port_bits {cfg_* sts_*}] -region top:*
set_io_pin_constraint -pin_names [port_bits {scan_*}] -region bottom:*

# Each bus stays together, in bit order
set buses {}
foreach port [get_ports *] {
    if {[regexp {^(.*)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
        lappend buses $bus
    }
}
foreach bus [lsort -unique $buses] {
    set_io_pin_constraint -group -order -pin_names [port_bits $bus\[*\]]
}

# A grade that keeps another grade's pins takes them from its table
# (pin_table in the grade's settings) instead of the pin placer.
proc place_pins_from_table {path} {
    set channel [open $path]
    set placed 0
    foreach line [split [read $channel] "\n"] {
        if {$line eq "" || [string index $line 0] eq "#"} {
            continue
        }
        lassign [split $line "\t"] name layer x y width height
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
        incr placed
    }
    close $channel
    set ports [llength [get_ports *]]
    if {$placed != $ports} {
        error "floorplan: $placed pins in $path for $ports ports"
    }
    puts "floorplan: $placed pins placed from $path"
}

if {[info exists pin_table] && $pin_table ne ""} {
    place_pins_from_table $pin_table
} else {
    place_pins -hor_layers $pin_hor_layer -ver_layers $pin_ver_layer -corner_avoidance 1 -min_distance $pin_spacing
}

write_stage 2_floorplan
