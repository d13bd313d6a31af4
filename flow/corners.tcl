# Procedures of the stages from the clock tree on

# Liberty of several corners in one session, SRAMs with their typical view at each
proc read_corner_libs {corners vt_list} {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [concat [corner_libs $corner $vt_list] [macro_libs]] {
            read_liberty -corner $corner $lib
        }
        if {[info exists ::channel_master]} {
            read_liberty -corner $corner $::env(CHANNEL_DIR)/${::channel_master}_$corner.lib
        }
    }
}

# A name that matches nothing only warns in OpenSTA, so any warning stops the flow
proc read_sdc_checked {sdc log} {
    tee -file $log [list read_sdc $sdc]
    set file [open $log]
    set messages [read $file]
    close $file
    if {[regexp -line {^.*(WARNING|ERROR).*$} $messages line]} {
        error "$sdc: $line"
    }
}

# Worst setup and hold slack at each corner
proc report_corner_slacks {corners} {
    foreach corner $corners {
        set scene [sta::find_scene $corner]
        puts "$corner worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene max]]] ps"
        puts "$corner worst hold slack [format %.1f [sta::time_sta_ui [sta::worst_slack_scene $scene min]]] ps"
    }
}
