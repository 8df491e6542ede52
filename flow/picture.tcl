# Layout picture of one stage, drawn from its DEF

source [file join [file dirname [info script]] common.tcl]

read_lefs
read_def $::env(PICTURE_DEF)

# The supply grid would hide the cells
save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    $::env(PICTURE_PNG)
