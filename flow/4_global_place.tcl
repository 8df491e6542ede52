# Global placement, timing-driven and routability-driven

source [file join [file dirname [info script]] common.tcl]

load_stage 3_scan

global_placement -timing_driven -routability_driven -density $place_density \
    -pad_left $place_padding -pad_right $place_padding
global_connect

write_stage 4_gpl
