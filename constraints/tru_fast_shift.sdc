# tru in shift mode, 1.2 GHz grade: scan shift at 10 ns (ps, fF)

create_clock -name clk -period 10000 [get_ports clk]

# rst_n is held high by the tester while the chains shift
set_case_analysis 1 [get_ports rst_n]

source [file join [file dirname [info script]] tru_fast_common.sdc]

# Scan enable
# scan_en is left free here, so that its tree to every SE pin and clock
# gate test enable is timed at the shift period, setup and hold, for both
# of its edges (shift to capture and back). With it held at 1 this mode
# timed only the SI paths, and func holds it at 0. The D paths, which it
# now also times at 10 ns, are the func paths at a longer period.
set scan_enable [get_ports scan_en]
set_input_delay {*}$outside -max 2000 $scan_enable
set_input_delay {*}$outside -min 0 $scan_enable

# Scan ports, 2 ns in and out (a fifth of the shift period)
set scan_inputs [get_ports {scan_in*}]
set_input_delay {*}$outside -max 2000 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set scan_outputs [get_ports {scan_out*}]
set_output_delay {*}$outside -max 2000 $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs
