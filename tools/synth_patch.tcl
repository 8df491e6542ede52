# Synthesis of a functional ECO's patch logic, RVT only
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

# The lock-detect patch by default, another patch by its top and parameters
set top tru_lock_patch
if {[info exists env(PATCH_TOP)]} {
    set top $env(PATCH_TOP)
}
set parameters {}
if {[info exists env(PATCH_PARAMETERS)]} {
    foreach parameter $env(PATCH_PARAMETERS) {
        lappend parameters -G $parameter
    }
}
read_slang -top $top {*}$parameters {*}$env(PATCH_FILES)
# A shorter period than the block's, because the patch meets wires to far
# registers that its own synthesis does not see
create_clock -name clk -period $env(PATCH_PERIOD_PS) [get_ports clk]

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/patch.v
report_cell_usage > $out_dir/cell_usage.txt
