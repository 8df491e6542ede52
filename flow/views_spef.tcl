# Parasitics of tru at SS and FF

source [file join [file dirname [info script]] views_common.tcl]

read_lefs
read_def $::env(VIEWS_LAYOUT)

# The technology LEF gives the cuts no resistance. The platform's setRC.tcl
# does, in the units of the libraries, and extraction reads them from there.
foreach lib [corner_libs ss] {
    read_liberty $lib
}
source $platform_dir/setRC.tcl
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $views_dir/tru_ss.spef

# ASAP7 has one set of extraction rules, so the FF parasitics are the same
file copy -force $views_dir/tru_ss.spef $views_dir/tru_ff.spef
