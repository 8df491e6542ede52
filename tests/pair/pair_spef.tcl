# Parasitics of the routed two-instance top's own wires at SS and FF

source [file join [file dirname [info script]] .. .. flow views_common.tcl]

set spef_dir $::env(PAIR_SPEF_DIR)
file mkdir $spef_dir

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $::env(PAIR_LEF)
read_def $::env(PAIR_DEF)

# The cuts' resistance comes from setRC.tcl, in the units of the libraries
foreach lib [corner_libs ss] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $spef_dir/pair_top_ss.spef

# ASAP7 has one set of extraction rules, so the FF parasitics are the same
file copy -force $spef_dir/pair_top_ss.spef $spef_dir/pair_top_ff.spef
