# Liberty timing model of tru at one corner

source [file join [file dirname [info script]] views_common.tcl]

set corner $::env(VIEWS_CORNER)
load_layout $corner

# The func constraints without drivers and loads, but with their slews
# (flow/views_sdc.tcl). The top level brings its own drivers and loads.
read_sdc $::env(VIEWS_MODEL_SDC)
puts [format "views %s: setup WNS %.1f ps, hold WNS %.1f ps" $corner [sta::worst_slack -max] [sta::worst_slack -min]]

write_timing_model -library_name tru_$corner -cell_name tru $views_dir/tru_$corner.lib
