# tru in func mode, 1.2 GHz grade: operation and capture at 833 ps (ps, fF)

create_clock -name clk -period 833 [get_ports clk]

# Scan is off in operation, so every flip-flop takes its D input
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] tru_fast_common.sdc]

# Scan ports
# The chain ends are still port paths in operation, so they get the budget
# of the spectra.
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$outside -max 417 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -max 417 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# rst_n is asynchronous and only reaches the clear pins of u_reset_sync,
# which releases it on clk. Its wire is held to one period and has no hold
# check, because the assertion is asynchronous by design. cfg_ready falls
# with rst_n through the synchronizer's clear and the port's gate, and the
# same max delay, less the status port's output budget, holds that fall, so
# that the neighbour sees cfg_ready low at its second edge after rst_n
# falls. Timing analysis follows clear arcs only when told to, so make
# reset-ready times this path.
set_max_delay 833 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
