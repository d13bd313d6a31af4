# Timing ECO on the routed database, one mode a session (ECO_MODE func or shift)
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
source flow/corners.tcl
source flow/$::env(LEVEL).route.cfg.tcl
set out_dir $::env(OUT_DIR)

# A session can hold one mode's SDC only, since the port budgets' reference
# pins can't be unset. func repairs setup at SS and hold at FF and goes first.
# shift then repairs hold at FF on its result, and detail-routes the design
# once for both (below).
set mode $::env(ECO_MODE)
set checks [dict get {func {max min} shift {min}} $mode]
set source_db [dict get {func route shift eco_func} $mode]
set result_db [dict get {func eco_func shift eco} $mode]

read_db $out_dir/$source_db.odb
read_corner_libs {SS FF} $vt_list
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_checked sdc/$design.$mode.sdc $out_dir/eco_${mode}_sdc.log
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# ASAP7 has one set of extraction rules, so both corners read the same SPEF.
# Extracting in this session rewrites every wire (flow/extract.tcl), so only
# a database that is not written again is extracted here.
proc read_spef_corners {spef} {
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}
proc read_extracted {spef} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
    foreach corner {SS FF} {
        read_spef -corner $corner $spef
    }
}

# Setup at SS and hold at FF, as a list of {check slack}
proc mode_slacks {label} {
    set slacks {}
    foreach {corner check} {SS max FF min} {
        set slack [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $check]]
        puts [format "ECO %s %s %s %s worst slack %.1f ps" $label $::mode $corner [dict get {max setup min hold} $check] $slack]
        lappend slacks $check $slack
    }
    report_tns -max
    report_tns -min
    return $slacks
}

# A database is routed when every signal net with two or more pins has a wire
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
proc destroy_wires {block} {
    set destroyed 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    return $destroyed
}

# Parasitics
# A routed database is timed on its extraction (route.spef, written by
# flow/extract.tcl in a session of its own), as sign-off does. The shift
# session reads the functional session's result, whose changed nets wait for
# the detailed route: every net is timed on its global route, which the
# database keeps as guides beside the wires.
set routed [expr {[llength [unrouted_nets $block]] == 0}]
if {$routed} {
    read_spef_corners $out_dir/route.spef
} else {
    puts "ECO $mode: [llength [unrouted_nets $block]] nets without a wire, every net timed on its global route"
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    estimate_parasitics -global_routing
}
set slacks [mode_slacks before]

set margins [dict create max $eco_setup_margin min $eco_hold_margin]
set short {}
foreach check $checks {
    if {[dict get $slacks $check] < [dict get $margins $check]} {
        lappend short $check
    }
}
if {![llength $short]} {
    puts "ECO $mode: every check meets its margin, nothing to repair"
}
if {![llength $short] && $routed} {
    file copy -force $out_dir/$source_db.odb $out_dir/$result_db.odb
    exit
}

if {[llength $short]} {
    # Snapshot of placement and connections
    set masters [dict create]
    set locations [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
        dict set locations [$inst getName] [$inst getLocation]
    }
    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        return [lsort $pins]
    }
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        dict set pins_before [$net getName] [net_pins $net]
    }

    if {$routed} {
        # repair_timing treats a fully routed database as detailed-routing
        # parasitics and global-routes every net that it changes. That crashed
        # in repair_setup here (a segmentation fault), with or without
        # rebuffering. With one net's wire removed the database does not count
        # as routed, so the repair estimates only the nets that it changes from
        # placement, and every other net keeps its extracted parasitics. That
        # net keeps its pins and its guides and is routed again with the others.
        foreach net [$block getNets] {
            if {[$net getSigType] eq "SIGNAL" && [llength [$net getITerms]] == 2 && [$net getWire] ne "NULL"} {
                set unwired $net
                break
            }
        }
        odb::dbWire_destroy [$unwired getWire]
        puts "ECO $mode: wire of [$unwired getName] removed ahead of the repair"

        # The detailed wires count as used tracks, so the first global route's
        # layer adjustments would take the same tracks twice and overflow.
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer 0
        }
        global_route -start_incremental
        est::set_parasitics_src placement
    } else {
        # The wires of the unchanged nets count as used tracks here too.
        foreach {layer adjustment} $layer_adjustments {
            set_global_routing_layer_adjustment $layer 0
        }
        global_route -start_incremental
    }

    # Removing a buffer merges two nets, and the global router holds no route
    # of a net with detailed wires to merge (GRT-0703), so buffers stay.
    if {"max" in $checks} {
        repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning -skip_buffer_removal
    }
    repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent $eco_buffer_percent

    # Legalize new and resized cells
    set locked {}
    set added 0
    set resized 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name]} {
            incr added
        } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
            incr resized
        } elseif {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    set removed [expr {[dict size $masters] + $added - [llength [$block getInsts]]}]
    puts "ECO $mode: $added cells added, $resized resized, $removed removed"

    # Nets whose pins changed or moved
    set changed 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]} {
            incr changed
            continue
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict get $locations [$inst getName]] ne [$inst getLocation]} {
                incr changed
                break
            }
        }
    }

    # The global router frees the tracks of each net that it sees change and
    # removes its wire, and writes the changed nets' guides, with the routing
    # stage's resistance-aware costs.
    global_route -end_incremental -resistance_aware -congestion_report_file $out_dir/eco_${mode}_congestion.rpt
    puts "ECO $mode: $changed nets changed"
    global_connect
    check_supplies $block
}

# The functional session leaves its changed nets to the shift session's
# detailed route, so that the design is routed once for both.
if {$mode eq "func"} {
    puts "ECO $mode: [llength [unrouted_nets $block]] nets wait for the shift session's detailed route"
    write_db $out_dir/$result_db.odb
    exit
}

# Detailed route of the nets without a wire
# The router keeps each net's wire and routes the nets without one, along
# their guides. On run 35 this failed because the functional session had
# extracted in-session, which rewrites every wire in order from its driver
# and drops the router's end extensions and patches (2,606,320 violations in
# the first iteration); the extraction is now a session of its own. The
# router can also stop with DRT-1231 (a pin without access point) on a net
# that kept its wire (run 35's trial, and the sign-off manual's ECO notes):
# that net's wire is then removed too and the route started again. After
# five such stops, or any other error, every signal wire is removed and the
# whole design is routed again along its guides (a full detailed route).
set drc_report $out_dir/eco_${mode}_drc.rpt
proc route_once {drc_report} {
    file delete $drc_report
    return [catch {detailed_route -output_drc $drc_report -verbose 1} message]
}
proc pin_net {block pin} {
    set slash [string last / $pin]
    set inst_name [string range $pin 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        return NULL
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        return NULL
    }
    return [$iterm getNet]
}
# Both stops seen so far were on scan flops' SE pins (a scan enable net of 45
# pins on run 35's trial, buffer_data[2][37]'s on run 37), so the scan enable
# nets are routed again with the changed nets.
set enable_nets 0
foreach inst [$block getInsts] {
    set iterm [$inst findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr enable_nets
}
puts "ECO $mode: wires of $enable_nets scan enable nets removed"
puts "ECO $mode: [llength [unrouted_nets $block]] nets without a wire go to the detailed route"
# The router's error names only its code, so the pin is read from this
# session's log, where make writes it.
proc last_stop_pin {log_file} {
    if {![file exists $log_file]} {
        return ""
    }
    flush stdout
    set file [open $log_file]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $file]]
    close $file
    if {![llength $pins]} {
        return ""
    }
    return [lindex $pins end]
}
set log_file $out_dir/eco_${mode}.log
set stops 0
set full 0
while {[route_once $drc_report]} {
    set message [string trim $::errorInfo]
    puts "ECO $mode: detailed route stopped: [lindex [split $message \n] 0]"
    set net NULL
    set pin [last_stop_pin $log_file]
    if {$pin ne "" && [regexp {DRT-1231} $message]} {
        set net [pin_net $block $pin]
    }
    incr stops
    if {$net ne "NULL" && [$net getWire] ne "NULL" && $stops <= 5 && !$full} {
        odb::dbWire_destroy [$net getWire]
        puts "ECO $mode: wire of [$net getName] removed, route started again"
    } elseif {!$full} {
        set full 1
        puts "ECO $mode: [destroy_wires $block] wires removed, every net routed again along its guides"
    } else {
        error "detailed route failed twice in full: $message"
    }
}
puts "ECO $mode: detailed route ended after $stops stops, full route $full"
if {![file exists $drc_report]} {
    error "detailed route wrote no violation report"
}
set file [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "ECO $mode: $violations routing violations"
if {$violations > 0} {
    write_db $out_dir/${result_db}_unclosed.odb
    error "$violations routing violations, listed in $drc_report"
}
set unrouted [unrouted_nets $block]
if {[llength $unrouted]} {
    error "[llength $unrouted] nets have no wire, such as [lrange $unrouted 0 2]"
}

# The routed database is written ahead of the extraction, which rewrites its
# wires (above).
write_db $out_dir/${result_db}_routed.odb

# Result on the new wires, in this session's mode; the finishing stage times
# func on the final database.
read_extracted $out_dir/$result_db.spef
set slacks [mode_slacks after]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/${result_db}_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $out_dir/${result_db}_paths.txt
report_design_area

# A miss that the repair leaves goes on to finishing, where sign-off judges
# it; the stage says so and writes it down.
set misses {}
foreach check $checks {
    if {[dict get $slacks $check] < 0} {
        lappend misses [format "%s %.1f ps" [dict get {max setup min hold} $check] [dict get $slacks $check]]
    }
}
set file [open $out_dir/${result_db}_misses.txt w]
if {[llength $misses]} {
    puts "ECO $mode: the repair left [join $misses {, }]"
    puts $file "$mode [join $misses {, }]"
}
close $file
file rename -force $out_dir/${result_db}_routed.odb $out_dir/$result_db.odb
