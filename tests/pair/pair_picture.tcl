# Picture of the routed two-instance top, drawn from its DEF

source [file join [file dirname [info script]] .. .. flow settings.tcl]

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PAIR_LEF)
read_def $::env(PAIR_DEF)

save_image -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
