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

# Hold repair with LVT buffers
# A hold fix on a path that setup bounds too costs its delay at FF times the
# buffer's ratio of SS to FF delay in setup. On the read-data inputs of the
# hold-margin trial on run 25's placement, a BUFx2 read 27.8 ps at SS and
# 12.4 ps at FF in LVT (2.24) and about 33.3 and 13.5 ps in RVT (2.47), and
# the repair had chosen RVT. The other buffers are kept from it for the call.
proc repair_hold_lvt {args} {
    set others [get_lib_cells {*/BUF*_ASAP7_75t_R */BUF*_ASAP7_75t_SL}]
    set before [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set before [$inst getName] 1
    }
    set_dont_use $others
    set status [catch {repair_timing -hold {*}$args} message]
    unset_dont_use $others
    set_dont_use $::dont_use_cells
    set added [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            dict incr added [[$inst getMaster] getName]
        }
    }
    puts "hold repair added: $added"
    if {$status} {
        return -code error $message
    }
}
