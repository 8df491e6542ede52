# Settings shared by the func and shift modes of tru's 1.2 GHz grade (ps, fF)

set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Once the tree is built, its latencies count
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Neighbours on the chip
# Every input is driven by a BUFx4 of the neighbouring block, and every
# output drives 4 fF, a register input of the neighbour and about 20 um of
# wire at 0.17 fF/um.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so they get twice the derate
set macro_cells [get_lib_cells {*/fakeram7_64x21 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# Port budgets, from the mean clock arrival at the registers. Each
# interface keeps its share of the period of the 1.0625 GHz grade.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

set samples [get_ports {smp0_* smp1_*}]
set_input_delay {*}$outside -max 377 $samples
set_input_delay {*}$outside -min 0 $samples

set decisions [get_ports {dec_*}]
set_input_delay {*}$outside -max 417 $decisions
set_input_delay {*}$outside -min 0 $decisions

set configuration [get_ports {cfg_valid cfg_data* sts_ready}]
set_input_delay {*}$outside -max 456 $configuration
set_input_delay {*}$outside -min 0 $configuration

set spectra [get_ports {spec_*}]
set_output_delay {*}$outside -max 417 $spectra
set_output_delay {*}$outside -min 0 $spectra

set status [get_ports {cfg_ready sts_valid sts_data*}]
set_output_delay {*}$outside -max 456 $status
set_output_delay {*}$outside -min 0 $status
