# Stage layout and corner libraries for the view scripts

source [file join [file dirname [info script]] common.tcl]

# The views time the block as sign-off does, without the flip-flops' clear
# arcs, so cfg_ready's fall with rst_n is no arc of the models (make
# reset-ready times it).
set sta_preset_clear_arcs_enabled 0

set views_dir $::env(VIEWS_DIR)

# The macros have a typical view only, which serves both corners
proc corner_libs {corner} {
    if {$corner ni {ss ff}} {
        error "views: unknown corner $corner"
    }
    set libs {}
    foreach lib $::slow_libs {
        lappend libs [expr {$corner eq "ss" ? $lib : [string map {_SS_ _FF_} $lib]}]
    }
    return $libs
}

proc load_layout {corner} {
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_lefs
    read_def $::env(VIEWS_LAYOUT)
    read_spef $::views_dir/tru_$corner.spef
}
