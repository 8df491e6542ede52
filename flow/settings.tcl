# Physical flow settings of tru, by stage (um unless noted)

# Platform
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set site asap7sc7p5t
set vt_flavours {R L SL}
set ram_masters {fakeram7_64x21 fakeram7_128x64}
set tap_cell TAPCELL_ASAP7_75t_R

# Floorplan
# The outline was fixed at RTL freeze from the frozen netlist at 54%
# starting utilization and a 1.4:1 core, so a later netlist cannot move it.
set die_width 155.358
set die_height 112.320
set core_width 151.038
set core_height 108.000
set core_utilization 0.54
set core_aspect 1.4
set macro_halo 2.0
set tap_distance 25

# Macros are stacked on a 2.16 um grid, where rows (0.27) and M4 tracks
# (0.048) coincide, so that every macro pin lands on a track. The core
# margin is one step of that grid.
set macro_grid 2.16
set core_margin 2.160
set ingest_ram_west 20.0

# The east strip keeps 16 um of rows for the output and decision registers
# once the halo is taken off.
set specbuf_ram_east 18.0

# Pins
set pin_hor_layer M4
set pin_ver_layer M5
set clock_pin_span 10.0
set pin_spacing 0.5

# Power grid
set power_pin_layer M9
set m7_strap_pitch 21.6
set mesh_pitch 10.8

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_chains 8
set scan_kept_off {u_reset_sync[./]*}
set scan_band 2.16

# Global placement
set place_density 0.70
set place_padding 1

# Repair (ps, %)
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDFL* ICG*}
set repair_setup_margin 20
set repair_max_utilization 72

# Slew and capacitance repair keeps 15% in hand, because routed wires come
# out longer than the placed estimate (the scan enable tree's leaves reached
# 353 ps against the library's 320 ps at sign-off with no margin).
set repair_slew_margin 15
set repair_cap_margin 15
