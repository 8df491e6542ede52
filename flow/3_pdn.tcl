# Power grid: rails, straps up to M7, M8/M9 mesh and macro grids

source [file join [file dirname [info script]] common.tcl]

load_stage 2_floorplan

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins $power_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 straps stay sparse, because M7 is the top signal layer
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $m7_strap_pitch -offset 2.0

# Mesh for the supply pins
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 and V8 arrays break the cut spacing rules
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids
# The SRAMs have their supply pins as M4 bars across the whole width, so
# M5 straps over them pick up every bar and join the core's M6. The grid's
# halo is narrower than the rows' 2 um, so that the core's M5 straps still
# reach the rails beside each macro.
set rams {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend rams [[$inst getMaster] getName]
    }
}
define_pdn_grid -name rams -macro -cells [lsort -unique $rams] -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid rams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}

pdngen

foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_stage 3_pdn
