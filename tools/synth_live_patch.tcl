# Synthesis of the averaged lock detector's patch logic, RVT only
set out_dir $env(PATCH_OUT)
set_thread_count 4

foreach lib $env(PATCH_LIBS) {
    read_liberty $lib
}

# The same cell rules as the block's synthesis, without clock gates, so that
# every new flip-flop is an ordinary scan candidate on an ungated leaf
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DHL* DLL* SDF* ICG*}
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy -all -across

set parameters {}
foreach parameter $env(PATCH_PARAMETERS) {
    lappend parameters -G $parameter
}
read_slang -top $env(PATCH_TOP) {*}$parameters {*}$env(PATCH_FILES)
create_clock -name clk -period $env(PATCH_PERIOD_PS) [get_ports clk]

# Every port is a register of the start database, reached through an input
# buffer and a long wire. Without delays on them the paths from the error,
# gain and LOCKCFG registers are not timed and are built for area, which
# left 40 levels of logic between LOCKCFG and the sums.
set_input_delay -clock clk $env(PATCH_INPUT_DELAY_PS) [all_inputs -no_clocks]
foreach pattern $env(PATCH_LATE_INPUTS) {
    set_input_delay -clock clk $env(PATCH_LATE_DELAY_PS) [get_ports $pattern]
}
set_output_delay -clock clk $env(PATCH_OUTPUT_DELAY_PS) [all_outputs]

synthesize -effort high -stages $out_dir/stages
write_netlist -flat -paths $out_dir/patch.v
report_cell_usage > $out_dir/cell_usage.txt
