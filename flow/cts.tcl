# Clock tree and timing repair at both corners, functional mode
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
source flow/corners.tcl
source flow/$::env(LEVEL).route.cfg.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/place.odb
read_corner_libs {SS FF} $vt_list
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc_checked sdc/$design.func.sdc $out_dir/cts_sdc.log

set_routing_layers -signal $min_layer-$max_layer
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Early sinks off the tree
# The SRAMs and reset synchronizers hang on the clock port's own net, ahead of
# the phase-group muxes, so the tree would clock them a whole subtree early.
# We take them off here and join them again below through delay chains.
set early_sinks {}
set port_net [[$block findBTerm clk] getNet]
foreach iterm [$port_net getITerms] {
    set master_name [[[$iterm getInst] getMaster] getName]
    foreach pattern $early_sink_masters {
        if {[string match $pattern $master_name]} {
            lappend early_sinks $iterm
            $iterm disconnect
            break
        }
    }
}

# Scan enable tree
# scan_en selects every phase-group mux and is a constant in each mode, so
# repair leaves it as one unbuffered net with a slew of microseconds. OpenSTA
# carries that slew through the muxes onto every late clock path (400 ps of
# slew at one mux in run 25), so the net is buffered before the tree is built.
set scan_enable_pins [eval $scan_enable_case]
unset_case_analysis $scan_enable_pins
estimate_parasitics -placement
repair_design
set_case_analysis 0 $scan_enable_pins

# Shift inputs of the group muxes
# Each phase's gate stands by the clock pins and its muxes stand up to 60 um
# away at the tree roots, so a buffer beside each mux takes that wire.
set phase_buffer_master [[ord::get_db] findMaster $cts_root_delay_buffer]
set phase_buffer_count 0
foreach net [$block getNets] {
    set net_name [$net getName]
    if {![string match *u_clock_mux.clk_out $net_name] && $net_name ne $ring_group_net} continue
    set mux [[$net getFirstOutput] getInst]
    foreach iterm [$mux getITerms] {
        if {![$iterm isInputSignal]} continue
        set input_net [$iterm getNet]
        if {$input_net eq "NULL"} continue
        set driver [$input_net getFirstOutput]
        if {$driver eq "NULL" || ![string match AND3* [[[$driver getInst] getMaster] getName]]} continue
        set output [odb::dbNet_create $block mux_phase_net_$phase_buffer_count]
        $output setSigType CLOCK
        set buffer [odb::dbInst_create $block $phase_buffer_master mux_phase_buffer_$phase_buffer_count]
        $buffer setLocation {*}[$mux getLocation]
        $buffer setPlacementStatus PLACED
        $iterm disconnect
        [$buffer findITerm A] connect $input_net
        [$buffer findITerm Y] connect $output
        $iterm connect $output
        incr phase_buffer_count
    }
}
puts "$phase_buffer_count buffers on the shift inputs of the group muxes"
if {$phase_buffer_count != 5} {
    error "expected five group muxes with a shift input, found $phase_buffer_count"
}
detailed_placement

# Clock tree
# Dummy loads are left out: with two corners loaded, the tree builder finds
# no layout for the dummy cell that it picks from the Liberty (CTS-0118).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -dont_use_dummy_load
# Sinks across a macro
# The tree builder clusters sinks by distance, so a leaf may serve flops on
# both sides of an SRAM, and the wire then routes around the macro (a pad FIFO
# leaf took 157 ps at FF in run 25's global route). The loads across a macro
# from their buffer get a buffer of their own on the same parent net, placed
# at the one of them nearest their centre.
set macro_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

proc crosses_macro {x1 y1 x2 y2} {
    foreach box $::macro_boxes {
        lassign $box low_x low_y high_x high_y
        if {max($x1, $x2) <= $low_x || min($x1, $x2) >= $high_x || max($y1, $y2) <= $low_y || min($y1, $y2) >= $high_y} continue
        set steps [expr {max(2, int(hypot($x2 - $x1, $y2 - $y1) / 250))}]
        for {set step 1} {$step < $steps} {incr step} {
            set x [expr {$x1 + ($x2 - $x1) * $step / double($steps)}]
            set y [expr {$y1 + ($y2 - $y1) * $step / double($steps)}]
            if {$x > $low_x && $x < $high_x && $y > $low_y && $y < $high_y} {
                return 1
            }
        }
    }
    return 0
}

proc pin_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set tree_buffers {}
foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_* [$inst getName]]} {
        lappend tree_buffers $inst
    }
}
set split_count 0
set moved_count 0
foreach inst $tree_buffers {
    set output [$inst findITerm Y]
    set input_net [[$inst findITerm A] getNet]
    lassign [pin_location $output] driver_x driver_y
    set far {}
    foreach iterm [[$output getNet] getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [pin_location $iterm] x y
        if {[crosses_macro $driver_x $driver_y $x $y]} {
            lappend far $iterm
        }
    }
    if {![llength $far]} continue
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $far {
        lassign [pin_location $iterm] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $far]}]
    set centre_y [expr {$sum_y / [llength $far]}]
    set best {}
    foreach iterm $far {
        lassign [pin_location $iterm] x y
        set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
        if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $x $y]
        }
    }
    set name [$inst getName]_far
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    set buffer [odb::dbInst_create $block [$inst getMaster] $name]
    $buffer setLocation [expr {int([lindex $best 1])}] [expr {int([lindex $best 2])}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $net
    }
    incr split_count
    incr moved_count [llength $far]
}
puts "$split_count tree buffers split, $moved_count loads moved to a buffer on their side of a macro"

set_propagated_clock [all_clocks]
set db [ord::get_db]
estimate_parasitics -placement

# Constraints with the tree built
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc_checked sdc/$design.func.sdc $out_dir/cts_sdc_tree.log
estimate_parasitics -placement
set target [mean_clock_arrival clk SS]
puts "clk: mean register arrival [format %.1f $target] ps at SS"

# Delay chains for the early sinks
# Each chain starts on the clock port's net and spreads its buffers
# evenly towards the pin, so that no stage drives a long wire. Buffers are
# added at the pin until the sink's clock arrives within a few ps of the
# registers' mean at the slow corner.
proc sink_arrival {iterm {clock clk}} {
    sta::worst_slack_cmd max
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times $clock SS]]
}

proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain of the given length from the feed net (the clock port's by default)
# to the sink, buffers spread evenly along the way; returns its buffers
proc build_chain {iterm prefix stages {feed {}}} {
    if {![llength $feed]} {
        set feed [list $::feed_net $::feed_x $::feed_y]
    }
    lassign $feed feed_net feed_x feed_y
    lassign [iterm_location $iterm] sink_x sink_y
    set master [$::db findMaster $::cts_delay_buffer]
    set buffers {}
    set input $feed_net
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

# The chains hang on a buffer of their own beside the clock port, so that
# their wires do not load the tree's root.
set port_box [[$block findBTerm clk] getBBox]
set feed_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set feed_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
set feed_net [odb::dbNet_create $block clock_delay_root_net]
$feed_net setSigType CLOCK
set feed_buffer [odb::dbInst_create $block [$db findMaster $cts_root_delay_buffer] clock_delay_root]
$feed_buffer setLocation [expr {int($feed_x)}] [expr {int($feed_y)}]
$feed_buffer setPlacementStatus PLACED
[$feed_buffer findITerm A] connect $port_net
[$feed_buffer findITerm Y] connect $feed_net
set feed_arrival 0.0

# The chains start at a guess of 40 ps a stage. Each round then measures
# every sink, sets each chain's length from its own stage delay and builds
# again the chains that changed.
set stages {}
set buffers {}
set names {}
foreach iterm $early_sinks {
    set prefix clock_delay_[dict size $names]
    dict set names $iterm $prefix
    dict set stages $iterm [expr {max(1, int(($target - $feed_arrival) / 40.0))}]
    dict set buffers $iterm [build_chain $iterm $prefix [dict get $stages $iterm]]
}
estimate_parasitics -placement
for {set round 1} {$round <= 4} {incr round} {
    set changed {}
    dict for {iterm count} $stages {
        set arrival [sink_arrival $iterm]
        dict set arrivals $iterm $arrival
        set stage_delay [expr {max(5.0, ($arrival - $feed_arrival) / $count)}]
        set step [expr {int(round(($target - $arrival) / $stage_delay))}]
        if {$step != 0 && $round < 4} {
            dict set stages $iterm [expr {max(1, $count + $step)}]
            lappend changed $iterm
        }
    }
    if {![llength $changed]} break
    foreach iterm $changed {
        remove_chain $iterm [dict get $buffers $iterm]
        dict set buffers $iterm [build_chain $iterm [dict get $names $iterm] [dict get $stages $iterm]]
    }
    estimate_parasitics -placement
}
set chain_report {}
dict for {iterm count} $stages {
    set label [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    lappend chain_report [format "%-75s %3d buffers %7.1f ps" $label $count [sink_arrival $iterm]]
}

set file [open $out_dir/cts_delay_chains.txt w]
puts $file "target [format %.1f $target] ps at SS, feed [format %.1f $feed_arrival] ps"
puts $file [join $chain_report "\n"]
close $file

# Ring group in shift mode
# In shift mode the ring group's registers take shift_clk0 together with phase
# group 0, but their own tree is two levels deep against seven and clocked them
# about 160 ps early in run 18. A chain between the ring mux and the ring tree
# brings its insertion, counted from the mux output, to that of group 0.
proc tree_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set sinks [concat $sinks [tree_sinks [[$inst findITerm Y] getNet]]]
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc tree_insertion {net clock} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set start [sink_arrival $iterm $clock]
        }
    }
    set sinks [tree_sinks $net]
    set total 0.0
    foreach iterm $sinks {
        set total [expr {$total + [sink_arrival $iterm $clock]}]
    }
    return [expr {$total / [llength $sinks] - $start}]
}

set ring_net [$block findNet $ring_group_net]
set phase_net [$block findNet $ring_phase_net]
foreach iterm [$ring_net getITerms] {
    if {[$iterm isOutputSignal]} {
        lassign [iterm_location $iterm] ring_x ring_y
    } else {
        set ring_root $iterm
    }
}
set phase_insertion [tree_insertion $phase_net clk]
set ring_insertion [tree_insertion $ring_net ring_clk]
set ring_stages [expr {int(round(($phase_insertion - $ring_insertion) / 35.0))}]
set ring_buffers {}
for {set round 1} {$round <= 4 && $ring_stages > 0} {incr round} {
    remove_chain $ring_root $ring_buffers
    set ring_buffers [build_chain $ring_root ring_group_delay $ring_stages [list $ring_net $ring_x $ring_y]]
    estimate_parasitics -placement
    set chain_insertion [tree_insertion $ring_net ring_clk]
    set stage_delay [expr {max(5.0, ($chain_insertion - $ring_insertion) / $ring_stages)}]
    set step [expr {int(round(($phase_insertion - $chain_insertion) / $stage_delay))}]
    if {$step == 0} break
    set ring_stages [expr {max(1, $ring_stages + $step)}]
}
puts [format "ring group: %d buffers, insertion %.1f ps against group 0's %.1f ps at SS" \
    [llength $ring_buffers] [tree_insertion $ring_net ring_clk] $phase_insertion]

# The ring's reset synchronizer hangs on ring_clk ahead of the mux, so it gets
# a chain of its own to stay with the ring group in functional mode.
set ring_sinks [tree_sinks $ring_net]
set ring_mean 0.0
foreach iterm $ring_sinks {
    set ring_mean [expr {$ring_mean + [sink_arrival $iterm ring_clk] / [llength $ring_sinks]}]
}
set ring_mux [[$ring_net getFirstOutput] getInst]
set index 0
foreach iterm [tree_sinks [[$block findBTerm ring_clk] getNet]] {
    set inst [$iterm getInst]
    if {$inst eq $ring_mux || [[$inst getMaster] isBlock]} continue
    set net [$iterm getNet]
    lassign [iterm_location [$net getFirstOutput]] driver_x driver_y
    set arrival [sink_arrival $iterm ring_clk]
    set stages [expr {int(round(($ring_mean - $arrival) / 35.0))}]
    set buffers {}
    for {set round 1} {$round <= 4 && $stages > 0} {incr round} {
        remove_chain $iterm $buffers
        set buffers [build_chain $iterm ring_sink_delay_$index $stages [list $net $driver_x $driver_y]]
        estimate_parasitics -placement
        set chain_arrival [sink_arrival $iterm ring_clk]
        set stage_delay [expr {max(5.0, ($chain_arrival - $arrival) / $stages)}]
        set step [expr {int(round(($ring_mean - $chain_arrival) / $stage_delay))}]
        if {$step == 0} break
        set stages [expr {max(1, $stages + $step)}]
    }
    puts [format "%s: %d buffers, %.1f ps against the ring group's %.1f ps at SS" \
        [$inst getName] [llength $buffers] [sink_arrival $iterm ring_clk] $ring_mean]
    incr index
}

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
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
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
