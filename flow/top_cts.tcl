# Top clock tree and timing repair at both corners, functional mode
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
source flow/corners.tcl
source flow/$::env(LEVEL).route.cfg.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/place.odb
read_corner_libs {SS FF} $vt_list
set block [ord::get_db_block]
set db [ord::get_db]
read_sdc_checked sdc/$design.func.sdc $out_dir/cts_sdc.log

set_routing_layers -signal $min_layer-$max_layer
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# The top's clocks run along a die twenty times as wide as it is high. Its
# registers sit in clusters beside each channel and at the centre, and the
# phase-group muxes stand at the clock ports in the middle of the south edge.
# The tree builder, handed a mux, copied it out to each cluster and fed the
# copies by bare wires (2.4 ns to the registers). So the clocks are
# distributed here by chains of buffers from the ports: one chain to each
# channel, reset stage and synchronizer, and one to a tap buffer for each
# stretch of the die in each phase group, under which the tree builder
# builds the local tree. Every chain is then sized until its registers' mean
# arrival meets one target per clock at SS, a channel's early by the
# channel's own latency.

# Direct sinks off the ports
proc direct_sinks {port} {
    set sinks {}
    foreach iterm [[[$::block findBTerm $port] getNet] getITerms] {
        set master_name [[[$iterm getInst] getMaster] getName]
        foreach pattern $::early_sink_masters {
            if {[string match $pattern $master_name]} {
                lappend sinks $iterm
                $iterm disconnect
                break
            }
        }
    }
    return $sinks
}

# Regional taps under each mux
# The registers of each group net are split by stretches of the die, and each
# stretch gets a tap buffer at its registers' centre.
proc regional_taps {net_name} {
    set net [$::block findNet $net_name]
    set stretches {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        set stretch [expr {int(([$box xMin] + [$box xMax]) / 2 / ($::tap_stretch * $::dbu))}]
        dict lappend stretches $stretch $iterm
    }
    set taps {}
    dict for {stretch loads} $stretches {
        set x 0
        set y 0
        foreach iterm $loads {
            set box [[$iterm getInst] getBBox]
            set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
            set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
        }
        set name [string map {\\ {} [ _ ] _ . _} $net_name]_tap_$stretch
        set tap [odb::dbInst_create $::block [$::db findMaster $::cts_root_buffer] $name]
        $tap setLocation [expr {$x / [llength $loads]}] [expr {$y / [llength $loads]}]
        $tap setPlacementStatus PLACED
        set tap_net [odb::dbNet_create $::block ${name}_net]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect $net
        [$tap findITerm Y] connect $tap_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $tap_net
        }
        lappend taps [list [$tap findITerm A] $loads $net]
    }
    return $taps
}

set dbu [$block getDbUnitsPerMicron]
set sinks {}
foreach clock $clock_ports_tree {
    foreach iterm [direct_sinks $clock] {
        lappend sinks [list $iterm $clock [list $iterm] [[$block findBTerm $clock] getNet]]
    }
}

set group_nets {}
foreach clock $clock_ports_tree {
    foreach pin [all_registers -clock_pins -clock $clock] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] == 0} {
            dict set group_nets [$net getName] $clock
        }
    }
}
set tap_nets {}
dict for {name clock} $group_nets {
    foreach tap [regional_taps $name] {
        lassign $tap tap_input loads mux_net
        lappend sinks [list $tap_input $clock $loads $mux_net]
        lappend tap_nets [[[$tap_input getInst] findITerm Y] getNet]
    }
}
puts "Direct sinks and taps: [llength $sinks], tap nets: [llength $tap_nets]"

# Local trees under the taps
# Dummy loads are left out: with two corners loaded, the tree builder finds
# no layout for the dummy cell that it picks from the Liberty (CTS-0118).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -dont_use_dummy_load \
    -clk_nets [join [lmap net $tap_nets {$net getName}] " "]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Chains
proc pin_arrival {iterm clock} {
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times $clock SS]]
}

# The mean arrival at a sink's registers, or at a channel's registers
proc sink_arrival {sink} {
    lassign $sink head clock loads
    sta::worst_slack_cmd max
    set total 0.0
    foreach iterm $loads {
        set total [expr {$total + [pin_arrival $iterm $clock] + [block_latency [[$iterm getInst] getMaster] [[$iterm getMTerm] getName]]}]
    }
    return [expr {$total / [llength $loads]}]
}

# A block's own clock latency, midway between the shortest and the longest
# clock tree path of its timing view at SS
proc block_latency {master pin} {
    if {![$master isBlock]} {
        return 0.0
    }
    if {![info exists ::block_latencies($pin)]} {
        set file [open $::env(CHANNEL_DIR)/[$master getName]_SS.lib]
        set text [read $file]
        close $file
        set start [string first "pin(\"$pin\")" $text]
        set values {}
        foreach kind {min_clock_tree_path max_clock_tree_path} {
            set at [string first "timing_type : $kind;" $text $start]
            if {$start < 0 || $at < 0 || ![regexp -start $at {cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
                error "no $kind for [$master getName]/$pin"
            }
            lappend values $value
        }
        set ::block_latencies($pin) [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
    return $::block_latencies($pin)
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_location {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        return [iterm_location $driver]
    }
    set box [[lindex [$net getBTerms] 0] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain of the given length from the feed net to the sink, buffers spread
# evenly along the way; returns its buffers
proc build_chain {iterm feed prefix stages} {
    lassign [iterm_location $iterm] sink_x sink_y
    lassign [net_location $feed] feed_x feed_y
    set master [$::db findMaster $::cts_delay_buffer]
    set buffers {}
    set input $feed
    $iterm disconnect
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set output [odb::dbNet_create $::block ${prefix}_net_$stage]
        $output setSigType CLOCK
        set inst [odb::dbInst_create $::block $master ${prefix}_$stage]
        set x [expr {$feed_x + ($sink_x - $feed_x) * $stage / double($stages + 1)}]
        set y [expr {$feed_y + ($sink_y - $feed_y) * $stage / double($stages + 1)}]
        $inst setLocation [expr {int($x)}] [expr {int($y)}]
        $inst setPlacementStatus PLACED
        [$inst findITerm A] connect $input
        [$inst findITerm Y] connect $output
        lappend buffers $inst
        set input $output
    }
    $iterm connect $input
    return $buffers
}

proc remove_chain {iterm buffers} {
    $iterm disconnect
    foreach inst $buffers {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
}

# Each port's chains hang on a buffer of their own beside it
set feeds {}
foreach clock $clock_ports_tree {
    set port_net [[$block findBTerm $clock] getNet]
    lassign [net_location $port_net] x y
    set feed [odb::dbNet_create $block ${clock}_chain_root_net]
    $feed setSigType CLOCK
    set root [odb::dbInst_create $block [$db findMaster $cts_root_delay_buffer] ${clock}_chain_root]
    $root setLocation [expr {int($x)}] [expr {int($y)}]
    $root setPlacementStatus PLACED
    [$root findITerm A] connect $port_net
    [$root findITerm Y] connect $feed
    dict set feeds $clock $feed
}

# First chains, one stage for every 100 um, to find the slowest sink
set stages {}
set buffers {}
set index 0
foreach sink $sinks {
    lassign $sink head clock loads mux_net
    set feed [expr {[[$head getInst] getMaster] eq [$db findMaster $cts_root_buffer] ? $mux_net : [dict get $feeds $clock]}]
    lassign [iterm_location $head] x y
    lassign [net_location $feed] feed_x feed_y
    set count [expr {max(1, int(hypot($x - $feed_x, $y - $feed_y) / (100.0 * $dbu)))}]
    lappend stages $count
    lappend buffers [build_chain $head $feed clock_chain_$index $count]
    lappend feed_nets $feed
    incr index
}
estimate_parasitics -placement
set arrivals [lmap sink $sinks {sink_arrival $sink}]
set targets {}
foreach clock $clock_ports_tree {
    set slowest 0.0
    foreach sink $sinks arrival $arrivals {
        if {[lindex $sink 1] eq $clock} {
            set slowest [expr {max($slowest, $arrival)}]
        }
    }
    dict set targets $clock [expr {$slowest + $chain_margin_ps}]
    puts "$clock: target [format %.1f [dict get $targets $clock]] ps at SS"
}

# Chain lengths
# A chain's stage delay is measured from its last two lengths once it has
# had two, and taken as chain_stage_ps before that.
set previous {}
for {set round 1} {$round <= 6} {incr round} {
    set changed 0
    for {set index 0} {$index < [llength $sinks]} {incr index} {
        lassign [lindex $sinks $index] head clock
        set count [lindex $stages $index]
        set arrival [lindex $arrivals $index]
        set stage_delay $chain_stage_ps
        if {[dict exists $previous $index]} {
            lassign [dict get $previous $index] last_count last_arrival
            if {$last_count != $count && ($arrival - $last_arrival) / ($count - $last_count) > 5.0} {
                set stage_delay [expr {($arrival - $last_arrival) / ($count - $last_count)}]
            }
        }
        set step [expr {int(round(([dict get $targets $clock] - $arrival) / $stage_delay))}]
        if {$step != 0 && $round < 6 && $count + $step >= 1} {
            dict set previous $index [list $count $arrival]
            incr count $step
            remove_chain $head [lindex $buffers $index]
            lset buffers $index [build_chain $head [lindex $feed_nets $index] clock_chain_$index $count]
            lset stages $index $count
            incr changed
        }
    }
    if {!$changed} break
    estimate_parasitics -placement
    set arrivals [lmap sink $sinks {sink_arrival $sink}]
}

# Shift clocks to the channels
# The functional constraints have no shift clocks, so their arrival can't be
# measured here. Each channel's shift pins get chains from the phase
# generator's gates along the same way as its clk chain, with as many stages
# plus the difference between the channel's own latencies on clk and on that
# pin. The repair buffers that the shift nets had to the channels go.
proc driving_root {net} {
    while {1} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

set shift_chains {}
for {set index 0} {$index < [llength $sinks]} {incr index} {
    set head [lindex [lindex $sinks $index] 0]
    set inst [$head getInst]
    if {![[$inst getMaster] isBlock] || [[$head getMTerm] getName] ne "clk"} continue
    foreach phase {0 1 2 3} {
        set pin [$inst findITerm shift_clk$phase]
        set root [driving_root [$pin getNet]]
        set extra [expr {int(round(([block_latency [$inst getMaster] clk] - [block_latency [$inst getMaster] shift_clk$phase]) / $chain_stage_ps))}]
        set count [expr {max(1, [lindex $stages $index] + $extra)}]
        build_chain $pin $root shift_chain_${index}_$phase $count
        lappend shift_chains "[$inst getName]/shift_clk$phase $count"
    }
}
set removed 0
while {1} {
    set dangling {}
    foreach inst [$block getInsts] {
        if {![string match BUF* [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        if {$output eq "NULL" || [llength [$output getITerms]] <= 1 && [llength [$output getBTerms]] == 0} {
            lappend dangling $inst
        }
    }
    if {![llength $dangling]} break
    foreach inst $dangling {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
        incr removed
    }
}
puts "Shift chains: [llength $shift_chains], repair buffers removed: $removed"
estimate_parasitics -placement

set file [open $out_dir/cts_delay_chains.txt w]
foreach sink $sinks count $stages arrival $arrivals {
    lassign $sink head clock loads
    puts $file [format "%-8s %-70s %3d buffers %4d registers %7.1f ps (target %.1f)" $clock [[$head getInst] getName]/[[$head getMTerm] getName] $count [llength $loads] $arrival [dict get $targets $clock]]
}
foreach entry $shift_chains {
    puts $file "shift    $entry buffers"
}
close $file

# Constraints with the tree built
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc_checked sdc/$design.func.sdc $out_dir/cts_sdc_tree.log
estimate_parasitics -placement
puts "clk: mean register arrival [format %.1f [mean_clock_arrival clk SS]] ps at SS"

# Legal positions for the tree and the chains
detailed_placement
write_db $out_dir/cts_tree.odb
estimate_parasitics -placement
report_clock_skew > $out_dir/cts_skew_before_repair.txt
report_worst_slack -max
report_worst_slack -min

# Timing repair
# Setup first at the slow corner, then hold at both with a margin, because
# flat timing at the top reads hold inside a block a few ps worse than here.
repair_design
repair_timing -setup -setup_margin $setup_margin
# The chains give each tap its own path from the mux, so only the port and
# the mux are common to two taps, and 5% derates on 1.1 ns of tree leave
# thousands of hold misses. Repair takes what 5% more cells can fix, and
# stops there rather than fill the rows (RSZ-0060).
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 5} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
check_placement -verbose
global_connect
check_supplies $block
write_db $out_dir/cts.odb

# Reports
estimate_parasitics -placement
report_design_area
report_clock_skew > $out_dir/cts_skew.txt
report_corner_slacks {SS FF}
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $out_dir/cts_paths.txt
report_checks -path_delay max -format end -group_path_count 20 >> $out_dir/cts_paths.txt
