# Synthesis of a metal fix's patch logic onto the spare cells' types alone
set out_dir $env(PATCH_OUT)
set_thread_count 1

foreach lib $env(PATCH_LIBS) {
    read_liberty $lib
}
set_dont_use {*}
unset_dont_use $env(PATCH_CELLS)
set_design_rules -same_polarity
set_port_buffer -none

set parameters {}
foreach parameter $env(PATCH_PARAMETERS) {
    lappend parameters -G $parameter
}
read_slang -top tru_metal_patch {*}$parameters {*}$env(PATCH_FILES)

synthesize
write_netlist -flat $out_dir/patch.v
report_cell_usage > $out_dir/cell_usage.txt
