# Procedures of the threshold-voltage ECO (flow/eco_vt.tcl)

# The kit's flavours of a cell, fastest first: SLVT, LVT, RVT. The names end
# in _ASAP7_75t_SL, _L or _R.
proc vt_flavour {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master_name -> stem vt]} {
        return {}
    }
    return [list $stem $vt]
}

proc vt_is_dont_use {name} {
    foreach pattern $::dont_use_cells {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The faster flavours of a cell that exist and may be used, fastest first
proc vt_faster {master_name} {
    set flavour [vt_flavour $master_name]
    if {![llength $flavour]} {
        return {}
    }
    lassign $flavour stem vt
    set order {SL L R}
    set faster {}
    foreach other [lrange $order 0 [expr {[lsearch $order $vt] - 1}]] {
        set name $stem$other
        if {[vt_is_dont_use $name]} continue
        if {[[ord::get_db] findMaster $name] eq "NULL"} continue
        if {[get_lib_cells -quiet */$name] eq ""} continue
        lappend faster $name
    }
    return $faster
}

proc vt_lib_cell {name} {
    return [lindex [get_lib_cells */$name] 0]
}

# Worst slack of a pin, in ps: max is setup (SS binds), min is hold (FF binds)
proc vt_pin_slack {pin check} {
    return [get_property $pin slack_$check]
}

proc vt_output_pins {inst} {
    set pins {}
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin direction] eq "output"} {
            lappend pins $pin
        }
    }
    return $pins
}

proc vt_worst_hold {pins} {
    set worst 1e30
    foreach pin $pins {
        set slack [vt_pin_slack $pin min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Instances that a swap may touch: combinational cells of the kit, off the
# clock tree
proc vt_candidate {inst} {
    set cell [get_property $inst ref_name]
    if {![llength [vt_flavour $cell]]} {
        return 0
    }
    # Flops, latches and clock gates
    if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $cell]} {
        return 0
    }
    foreach pin [get_pins -of_objects $inst] {
        if {[sta::is_clock $pin]} {
            return 0
        }
    }
    return 1
}

# The cells of every path whose setup slack at SS is under the target, worst
# path first, each cell once
proc vt_path_cells {target} {
    set cells {}
    set seen [dict create]
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $target -sort_by_slack]
    foreach end $ends {
        set path [$end path]
        foreach pin [$path pins] {
            if {[get_property $pin direction] ne "output"} continue
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            set name [get_full_name $inst]
            if {[dict exists $seen $name]} continue
            dict set seen $name 1
            if {[vt_candidate $inst]} {
                lappend cells $inst
            }
        }
    }
    return [list [llength $ends] $cells]
}

# Worst slack of the design, in ps, from its worst path: setup binds at SS and
# hold at FF. After many swaps the timer's running worst slack read -1,289.6 ps
# for an endpoint whose path had +9.7 ps (the arrival without its required
# time), so the figure comes from a path search.
proc vt_worst_slack {check} {
    set ends [find_timing_paths -path_delay $check -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
    set worst 1e30
    foreach end $ends {
        set slack [sta::time_sta_ui [$end slack]]
        if {$slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Total negative slack of the design, in ps, from every failing endpoint's
# worst path (report_tns reads the same running figure as the worst slack)
proc vt_total_negative {check} {
    set total 0.0
    set count 0
    foreach end [find_timing_paths -path_delay $check -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
        set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
        incr count
    }
    return [list $total $count]
}

proc vt_report {label} {
    lassign [vt_total_negative max] setup_total setup_count
    lassign [vt_total_negative min] hold_total hold_count
    puts [format "ECO vt %s: setup at SS %.1f ps (%d endpoints under 0, %.1f ps in all), hold at FF %.1f ps (%d endpoints under 0, %.1f ps in all)" \
        $label [vt_worst_slack max] $setup_count $setup_total [vt_worst_slack min] $hold_count $hold_total]
}

# Passes over the failing paths. Each cell goes to its fastest flavour whose
# hold slack at FF, read at its outputs after the swap, stays at the floor or
# above; if none does, it keeps its cell. Returns {name from to} for each swap.
proc vt_eco {block target floor passes} {
    set swaps {}
    for {set pass 1} {$pass <= $passes} {incr pass} {
        lassign [vt_path_cells $target] ends cells
        set done 0
        set held 0
        foreach inst $cells {
            set outputs [vt_output_pins $inst]
            set worst_setup 1e30
            foreach pin $outputs {
                set slack [vt_pin_slack $pin max]
                if {$slack ne "" && $slack < $worst_setup} {
                    set worst_setup $slack
                }
            }
            # An earlier swap may have met this cell's paths already
            if {$worst_setup >= $target} continue
            set from [get_property $inst ref_name]
            set swapped 0
            foreach to [vt_faster $from] {
                replace_cell $inst [vt_lib_cell $to]
                if {[vt_worst_hold $outputs] >= $floor} {
                    lappend swaps [list [get_full_name $inst] $from $to]
                    set swapped 1
                    incr done
                    break
                }
            }
            if {!$swapped} {
                replace_cell $inst [vt_lib_cell $from]
                if {[llength [vt_faster $from]]} {
                    incr held
                }
            }
        }
        set setup [vt_worst_slack max]
        set hold [vt_worst_slack min]
        puts [format "ECO vt pass %d: %d endpoints under %.1f ps, %d cells on their paths, %d swapped, %d held by hold; setup at SS %.1f ps, hold at FF %.1f ps" \
            $pass $ends $target [llength $cells] $done $held $setup $hold]
        if {$done == 0} {
            break
        }
    }
    return $swaps
}

# Slew
# Sign-off holds every pin to the library's slew limit at SS. A net whose
# routed wire leaves its driver too slow gets the driver's fastest flavour
# that keeps the hold floor, with no wire changed. Run 39's routed channel had
# one such net, a NAND2x1 driving the select pins of five clock muxes
# (0.345 ns against 0.32 ns at SS).

# The pins over the limit, read from the timer's own report
proc vt_slew_violators {file} {
    report_check_types -max_slew -violators > $file
    set handle [open $file]
    set pins {}
    foreach line [split [read $handle] \n] {
        if {[regexp {^(\S+)\s+([0-9.eE+-]+)\s+([0-9.eE+-]+)\s+(-[0-9.eE+-]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
            if {$name ni $pins} {
                lappend pins $name
            }
        }
    }
    close $handle
    return $pins
}

proc vt_escape {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# The instance that drives a pin's net
proc vt_driver {name} {
    set pin [get_pins -quiet [vt_escape $name]]
    if {$pin eq ""} {
        error "slew report names $name, which the timer can't find"
    }
    if {[get_property $pin direction] eq "output"} {
        return [$pin instance]
    }
    set net [get_nets -of_objects $pin]
    foreach other [get_pins -of_objects $net] {
        if {[get_property $other direction] eq "output"} {
            return [$other instance]
        }
    }
    error "no driver for $name"
}

# Returns {name from to} for each swap
proc vt_slew_eco {floor file} {
    set swaps {}
    set seen [dict create]
    foreach name [vt_slew_violators $file] {
        set inst [vt_driver $name]
        set inst_name [get_full_name $inst]
        if {[dict exists $seen $inst_name]} continue
        dict set seen $inst_name 1
        if {![vt_candidate $inst]} {
            puts "ECO vt slew: $name's driver $inst_name ([get_property $inst ref_name]) is not a candidate"
            continue
        }
        set from [get_property $inst ref_name]
        set outputs [vt_output_pins $inst]
        set faster [vt_faster $from]
        set swapped 0
        foreach to $faster {
            replace_cell $inst [vt_lib_cell $to]
            if {[vt_worst_hold $outputs] >= $floor} {
                lappend swaps [list $inst_name $from $to]
                set swapped 1
                break
            }
        }
        if {!$swapped} {
            replace_cell $inst [vt_lib_cell $from]
            puts "ECO vt slew: $inst_name ($from) kept, no faster flavour keeps the hold floor"
        }
    }
    return $swaps
}
