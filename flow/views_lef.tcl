# Abstract LEF of tru

source [file join [file dirname [info script]] views_common.tcl]

read_lefs
read_def $::env(VIEWS_LAYOUT)

# Every occupied layer is blocked over the whole outline, so the top level
# routes nothing across the block and reaches the pins from the edge.
write_abstract_lef -bloat_occupied_layers $views_dir/tru.lef
