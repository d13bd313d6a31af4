# Trunk ECO on the routed database (the fourth ECO round)
#
# The shift-hold and ECO repairs put hold buffers right after some input
# ports, ahead of the buffer that drives the input's loads, so every load pays
# their delay in setup at SS even where one load alone needed them for hold at
# FF. After run 37's third round the 17 endpoints under 0 ps of setup all came
# from req_valid through two such buffers, needed only by req_ready's hold.
# This stage gives each such chain to the loads that need it, through new
# buffers of the chain's cell, and connects the trunk's buffer straight to
# the port; where every load needs the chain but has hold slack to spare, one
# of its buffers goes (flow/eco_trunk_procs.tcl); it judges on the routed database's
# extraction, routes the changed nets along new guides and leaves every other
# wire as it is. The extraction and a threshold-voltage round follow
# (Makefile).
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
source flow/corners.tcl
source flow/$::env(LEVEL).route.cfg.tcl
source flow/$::env(LEVEL).eco3.cfg.tcl
source flow/$::env(LEVEL).eco4.cfg.tcl
source flow/eco_vt_procs.tcl
source flow/eco_trunk_procs.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/source.odb
read_corner_libs {SS FF} $vt_list
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_checked sdc/$design.func.sdc $out_dir/eco_trunk_sdc.log
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/source.spef
}
vt_report before

# Snapshot of placement, to lock the cells that were there
set existing [dict create]
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}

# The detailed wires count as used tracks, so the routing stage's layer
# adjustments would take the same tracks twice (flow/eco.tcl)
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer 0
}
global_route -start_incremental

# Up to three rounds, since a split can uncover the next trunk
set splits {}
set index 0
for {set round 1} {$round <= 3} {incr round} {
    set done 0
    foreach candidate [trunk_candidates $eco_vt_setup_target] {
        lassign $candidate inst port_net chain
        set result [trunk_split $inst $port_net $chain $eco_vt_hold_floor $eco_trunk_hold_extra $eco_vt_setup_target [expr {$index + 1}]]
        if {[llength $result]} {
            incr index
            incr done
            lappend splits [list [$port_net getName] [lmap buffer $chain {$buffer getName}] {*}$result]
            if {[llength $result] > 6} {
                puts "ECO trunk: [$port_net getName] through [llength $chain] hold buffers into [lindex $result 0]: every load needs the chain (hold at FF [format %.1f [lindex $result 5]] ps), so [lindex $result 6] ([format %.1f [lindex $result 7]] ps at FF) is removed"
            } else {
                puts "ECO trunk: [$port_net getName] through [llength $chain] hold buffers into [lindex $result 0]: [lindex $result 1] loads keep the chain with [lindex $result 4] new buffers (hold at FF [format %.1f [lindex $result 5]] ps before the route), [lindex $result 2] loads move to the port; the chain took [format %.1f [lindex $result 3]] ps at FF"
            }
        }
    }
    vt_report "round $round"
    if {!$done} break
}

set file [open $out_dir/eco_trunk.txt w]
puts $file "# port, chain, trunk buffer, loads kept, loads moved, chain ps at FF, new buffers, hold ps at FF of the kept loads before the route (before the removal), and for a removal the chain buffer removed and its ps at FF"
foreach split $splits {
    puts $file [join $split "\t"]
}
close $file

if {![llength $splits]} {
    puts "ECO trunk: no trunk to split"
    global_route -end_incremental
    file copy -force $out_dir/source.odb $out_dir/route.odb
    file mtime $out_dir/route.odb [clock seconds]
    exit
}

# Legalize the new buffers alone
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# The router frees the tracks of each net that it sees change and removes
# its wire
global_route -end_incremental -resistance_aware -congestion_report_file $out_dir/eco_trunk_congestion.rpt
global_connect
check_supplies $block

proc unrouted_nets {block} {
    set unrouted {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[$net getTermCount] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    return $unrouted
}
puts "ECO trunk: [llength [unrouted_nets $block]] nets without a wire go to the detailed route: [unrouted_nets $block]"

# Detailed route of the nets without a wire. The router can stop with
# DRT-1231 (a pin without access point) on a net that kept its wire (the
# record of run 36); that net's wire is then removed and the route started
# again, five times at most.
set drc_report $out_dir/eco_trunk_drc.rpt
set log_file $out_dir/eco_trunk.log
proc last_stop_pin {log_file} {
    flush stdout
    set file [open $log_file]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins]} {
        return ""
    }
    return [lindex $pins end]
}
proc pin_net {block pin} {
    set slash [string last / $pin]
    set inst [$block findInst [string map {\\ {}} [string range $pin 0 [expr {$slash - 1}]]]]
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}
# On run 37 the first try stopped 20 minutes in on a scan flop's SE pin
# (DRT-1231), and the pin could not be read back from the log, which the
# router had not yet flushed. A stop whose pin cannot be read then removes
# the wires of every scan enable net, as the ECO stage's shift session does
# ahead of its route (flow/eco.tcl), and routes again; that fallback has not
# run yet.
proc destroy_enable_wires {block} {
    set count 0
    foreach inst [$block getInsts] {
        set iterm [$inst findITerm SE]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        set net [$iterm getNet]
        if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        incr count
    }
    return $count
}
set stops 0
set enables_removed 0
while {[catch {detailed_route -output_drc $drc_report -verbose 1} message]} {
    incr stops
    if {$stops > 5 || ![regexp {DRT-1231} $message]} {
        error "detailed route stopped: $message"
    }
    set pin [last_stop_pin $log_file]
    set net NULL
    if {$pin ne ""} {
        set net [pin_net $block $pin]
    }
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        puts "ECO trunk: detailed route stopped on $pin, wire of [$net getName] removed, route started again"
    } elseif {!$enables_removed} {
        set enables_removed 1
        puts "ECO trunk: detailed route stopped on a pin without access point, wires of [destroy_enable_wires $block] scan enable nets removed, route started again"
    } else {
        error "detailed route stopped: $message"
    }
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "ECO trunk: detailed route ended after $stops stops, $violations routing violations"
if {$violations > 0} {
    write_db $out_dir/route_unclosed.odb
    error "$violations routing violations, listed in $drc_report"
}
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wire, such as [lrange $unrouted 0 2]"
}
write_db $out_dir/route.odb
