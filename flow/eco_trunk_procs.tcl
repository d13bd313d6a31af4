# Procedures of the trunk ECO (flow/eco_trunk.tcl)
#
# A trunk here is an input port's net, a chain of hold buffers that the hold
# repair put after the port, and the buffer at the chain's end that drives
# the input's loads. When only a few of those loads need the chain for hold at
# FF, every other load pays the chain's delay in setup at SS. The split gives
# the chain to the loads that need it, through one new buffer of the chain's
# own cell, and connects the trunk's buffer straight to the port.

# The driver's instance of a net, or NULL for a port or an undriven net
proc trunk_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc trunk_is_port_net {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return 1
        }
    }
    return 0
}

# {port_net chain} for a buffer whose input comes from a port through hold
# buffers (the hold repair's names begin with "hold"), each with one load;
# an empty list otherwise. The chain runs from the port.
proc trunk_chain {inst} {
    set chain {}
    set net [[$inst findITerm A] getNet]
    while {1} {
        if {$net eq "NULL"} {
            return {}
        }
        if {[trunk_is_port_net $net]} {
            break
        }
        set driver [trunk_driver $net]
        if {$driver eq "NULL" || ![string match hold* [$driver getName]]} {
            return {}
        }
        if {[llength [$net getITerms]] != 2} {
            return {}
        }
        set chain [linsert $chain 0 $driver]
        set net [[$driver findITerm A] getNet]
    }
    if {![llength $chain]} {
        return {}
    }
    return [list $net $chain]
}

proc trunk_sta_pin {inst mterm} {
    return [get_pins "[$inst getName]/$mterm"]
}

# The earliest arrival at a pin over its edges and corners, in ps (FF binds)
proc trunk_min_arrival {pin} {
    set times {}
    foreach property {arrival_min_rise arrival_min_fall} {
        set value [get_property $pin $property]
        if {$value ne ""} {
            lappend times $value
        }
    }
    return [tcl::mathfunc::min {*}$times]
}

# The buffers at the end of a hold chain on the paths under the setup target,
# each once: {inst port_net chain}
proc trunk_candidates {target} {
    set names {}
    set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $target -sort_by_slack]
    foreach end $ends {
        foreach pin [[$end path] pins] {
            if {[get_property $pin direction] ne "input"} continue
            set inst [$pin instance]
            if {$inst eq "NULL" || $inst eq ""} continue
            set name [get_full_name $inst]
            if {$name ni $names} {
                lappend names $name
            }
        }
    }
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        if {[string match hold* $name]} continue
        set trunk [trunk_chain $inst]
        if {![llength $trunk]} continue
        lappend found [list $inst {*}$trunk]
    }
    return $found
}

# Worst hold slack at FF over a list of load iterms, in ps
proc trunk_worst_hold {iterms} {
    set worst 1e30
    foreach iterm $iterms {
        set pin [trunk_sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_min]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc trunk_worst_setup {iterms} {
    set worst 1e30
    foreach iterm $iterms {
        set pin [trunk_sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# A new buffer of a master, placed at an instance's location, between a
# driving net and a new net that it drives
proc trunk_new_buffer {master name net_name from_net at} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block $net_name]
    set location [$at getLocation]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $from_net
    [$buffer findITerm Y] connect $net
    return [list $buffer $net]
}

# When every load of a trunk needs its chain, one buffer of the chain may still
# go if the loads' hold slack at FF stays at the floor plus the extra without
# it: its output's loads move to its input's net, and it and its output net
# are removed. Returns {buffer removed, its ps at FF, the loads' hold slack
# before}, or an empty list.
proc trunk_bypass {inst chain floor extra} {
    set out_net [[$inst findITerm Y] getNet]
    set loads {}
    foreach iterm [$out_net getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads $iterm
        }
    }
    set hold [trunk_worst_hold $loads]
    foreach buffer [lreverse $chain] {
        set buffer_ps [expr {[trunk_min_arrival [trunk_sta_pin $buffer Y]] - [trunk_min_arrival [trunk_sta_pin $buffer A]]}]
        if {$hold - $buffer_ps < $floor + $extra} continue
        set in_net [[$buffer findITerm A] getNet]
        set net [[$buffer findITerm Y] getNet]
        set name [$buffer getName]
        foreach iterm [$net getITerms] {
            if {[$iterm getInst] eq $buffer} continue
            $iterm disconnect
            $iterm connect $in_net
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $net
        return [list $name $buffer_ps $hold]
    }
    return {}
}

# Splits one trunk. The loads whose hold slack at FF would fall under the
# floor without the chain keep it, through a new buffer of the chain's cell;
# the trunk's buffer moves to the port's net. The trunk's buffer, with its
# long net, slowed the kept loads' inputs too, so while their hold slack reads
# under the floor plus the extra the new branch takes one more buffer (at most
# four in all), and only while their setup slack at SS stays above the setup
# target. The new nets are timed without parasitics until the route, which
# reads their buffers faster than they are. Returns
# {buffer loads_kept loads_moved chain_ps buffers_added hold_kept_ps}, or an
# empty list when every load or no load needs the chain.
proc trunk_split {inst port_net chain floor extra target index} {
    set first [lindex $chain 0]
    set last [lindex $chain end]
    set chain_ps [expr {[trunk_min_arrival [trunk_sta_pin $last Y]] - [trunk_min_arrival [trunk_sta_pin $first A]]}]
    set out_net [[$inst findITerm Y] getNet]
    set keep {}
    set move {}
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set pin [trunk_sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
        set slack [get_property $pin slack_min]
        if {$slack < $floor + $chain_ps} {
            lappend keep $iterm
        } else {
            lappend move $iterm
        }
    }
    if {![llength $keep]} {
        return {}
    }
    if {![llength $move]} {
        set bypass [trunk_bypass $inst $chain $floor $extra]
        if {![llength $bypass]} {
            return {}
        }
        return [list [$inst getName] [llength $keep] 0 $chain_ps 0 [lindex $bypass 2] [lindex $bypass 0] [lindex $bypass 1]]
    }
    set chain_net [[$inst findITerm A] getNet]
    set master [$last getMaster]
    lassign [trunk_new_buffer $master trunk_hold_$index trunk_hold_net_$index $chain_net $inst] buffer net
    foreach iterm $keep {
        $iterm disconnect
        $iterm connect $net
    }
    set input [$inst findITerm A]
    $input disconnect
    $input connect $port_net
    set added 1
    while {$added < 4 && [trunk_worst_hold $keep] < $floor + $extra} {
        lassign [trunk_new_buffer $master trunk_hold_${index}_$added trunk_hold_net_${index}_$added $net $inst] next next_net
        foreach iterm $keep {
            $iterm disconnect
            $iterm connect $next_net
        }
        if {[trunk_worst_setup $keep] < $target} {
            foreach iterm $keep {
                $iterm disconnect
                $iterm connect $net
            }
            odb::dbInst_destroy $next
            odb::dbNet_destroy $next_net
            break
        }
        set net $next_net
        incr added
    }
    return [list [$inst getName] [llength $keep] [llength $move] $chain_ps $added [trunk_worst_hold $keep]]
}
