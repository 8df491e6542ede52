# tru in shift mode: scan shift at 10 ns (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]

# Every flip-flop takes SI while the chains shift
set_case_analysis 1 [get_ports scan_en]

# rst_n is held high by the tester while the chains shift
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] tru_common.sdc]

# Scan ports, 2 ns in and out (a fifth of the shift period)
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
