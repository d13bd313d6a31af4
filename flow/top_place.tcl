# Top placement: logic in the south strip, one buffer over every channel pin that a port reaches
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
set out_dir $::env(OUT_DIR)
set channel_dir $::env(CHANNEL_DIR)

read_db $out_dir/pdn.odb
read_libs SS $vt_list
read_liberty $channel_dir/${channel_master}_SS.lib
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The cells of the synthesized netlist, to count apart from those added here
set synthesized [dict create]
foreach inst [$block getInsts] {
    dict set synthesized [$inst getName] 1
}

# Constraints
# A name that matches nothing only warns in OpenSTA, so any warning here stops the flow.
set sdc_file sdc/$design.func.sdc
tee -file $out_dir/place_sdc.log [list read_sdc $sdc_file]
set file [open $out_dir/place_sdc.log]
set sdc_messages [read $file]
close $file
if {[regexp -line {^.*(WARNING|ERROR).*$} $sdc_messages line]} {
    error "$sdc_file: $line"
}

# Every endpoint is timed. OpenSTA also lists endpoints that only a
# set_max_delay reaches, because their hold check is cut on purpose, so an
# endpoint with a finite setup slack counts as constrained. A register clock
# pin that holds a constant belongs to a clock that is stopped in this mode,
# and so do the endpoints of that register.
proc constant_pin {pin} {
    return [expr {[sta::pin_sim_logic_value $pin] in {0 1}}]
}
check_setup -verbose -no_clock -loops -generated_clocks > $out_dir/place_check_setup.txt
check_setup -verbose -unconstrained_endpoints > $out_dir/place_unconstrained.txt
set stopped_registers {}
foreach pin [all_registers -clock_pins] {
    if {[constant_pin $pin]} {
        dict set stopped_registers [get_full_name [$pin instance]] 1
    }
}
set unclocked {}
set other_warnings {}
set file [open $out_dir/place_check_setup.txt]
set section ""
foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {[string match "Warning:*" $name]} {
        set section $name
        if {![string match "*unclocked register*" $name]} {
            lappend other_warnings $name
        }
        continue
    }
    if {[string match "*unclocked register*" $section]} {
        set pin [get_pins -quiet $name]
        if {$pin eq "" || ![constant_pin $pin]} {
            lappend unclocked $name
        }
    } else {
        lappend other_warnings $name
    }
}
close $file
set unconstrained {}
set file [open $out_dir/place_unconstrained.txt]
foreach line [split [read $file] "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} continue
    set pin [get_pins -quiet $name]
    if {$pin ne "" && [dict exists $stopped_registers [get_full_name [$pin instance]]]} continue
    set slack [expr {$pin eq "" ? "INF" : [get_property $pin slack_max]}]
    if {![string is double -strict $slack] || abs($slack) >= 1e29} {
        lappend unconstrained $name
    }
}
close $file
if {[llength $unclocked] || [llength $other_warnings] || [llength $unconstrained]} {
    error "check_setup: [llength $unclocked] unclocked register pins ([lrange $unclocked 0 4]), [llength $unconstrained] unconstrained endpoints ([lrange $unconstrained 0 4]) and [llength $other_warnings] other lines, see $out_dir/place_check_setup.txt"
}
puts "check_setup: [dict size $stopped_registers] registers on clocks stopped in this mode, nothing else"

# Layers and parasitic estimates
# Clock nets are estimated on M5, where the tree will be built.
set_routing_layers -signal $min_layer-$max_layer
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells

# Strips
set channel_boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $channel_master} {
        lappend channel_boxes [$inst getBBox]
    }
}
set channel_south [[lindex $channel_boxes 0] yMin]
set channel_north [[lindex $channel_boxes 0] yMax]
set north_rows {}
set south_rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $channel_north} {
        lappend north_rows [list [$box yMin] $row]
    } elseif {[$box yMax] <= $channel_south} {
        lappend south_rows [list [$box yMin] $row]
    }
}
set north_rows [lmap pair [lsort -integer -index 0 $north_rows] {lindex $pair 1}]
set south_rows [lmap pair [lsort -integer -decreasing -index 0 $south_rows] {lindex $pair 1}]

# Stages of the key bus, the events and the resets
# They are there to cut the wires between the centre and the end channels, so
# they are placed first and held through global placement: each channel's
# stage under its key pins, each group stage halfway between the centre and
# the group's far end, and each channel's event stage part of the way from its
# pins to the centre. The event stage is nearer the centre, because the event
# log decodes the event and gates a clock with it in the next cycle, while the
# channel's event leaves from a register. They are found from the channels'
# pins, through the inverters, buffers and reset gates on the way.
proc stage_cell_kind {inst} {
    set name [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $name]} {
        return flop
    }
    if {[regexp {^(INV|BUF)} $name]} {
        return repeater
    }
    return logic
}

proc first_input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# The flop that drives a net, back through inverters and buffers
proc driving_flop {net} {
    while {$net ne "NULL" && [set driver [$net getFirstOutput]] ne "NULL"} {
        set inst [$driver getInst]
        switch [stage_cell_kind $inst] {
            flop {
                return $inst
            }
            repeater {
                set net [first_input_net $inst]
            }
            default {
                return ""
            }
        }
    }
    return ""
}

# The flops that drive a net through any logic
proc driving_flops {net} {
    set flops {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} continue
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} continue
        if {[stage_cell_kind $inst] eq "flop"} {
            lappend flops $inst
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend frontier [$iterm getNet]
            }
        }
    }
    return [lsort -unique $flops]
}

# The flops whose data or reset pins a net reaches, through inverters and
# buffers, or through any logic when through_logic is set
proc loading_flops {net {through_logic 0}} {
    set flops {}
    set frontier [list $net]
    set seen {}
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set kind [stage_cell_kind $inst]
            if {[[$inst getMaster] isBlock]} continue
            if {$kind eq "flop"} {
                if {[[$iterm getMTerm] getName] in {D RESETN}} {
                    lappend flops $inst
                }
            } elseif {$kind eq "repeater" || $through_logic} {
                lappend frontier [output_net $inst]
            }
        }
    }
    return [lsort -unique $flops]
}

proc pin_centre_x {iterms} {
    set sum 0
    foreach iterm $iterms {
        set box [$iterm getBBox]
        incr sum [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {$sum / [llength $iterms]}]
}

set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $channel_master} {
        lappend channels [list [[$inst getBBox] xMin] $inst]
    }
}
set channels [lmap pair [lsort -integer -index 0 $channels] {lindex $pair 1}]
set core [$block getCoreArea]
set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]

set stages {}
set group_stages {}
foreach channel $channels {
    set key_pins {}
    set event_pins 0
    set channel_flops {}
    set event_flops {}
    foreach iterm [$channel getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[regexp {^rk_(valid|addr|data|hold)} $pin]} {
            lappend key_pins $iterm
            lappend channel_flops [driving_flop $net]
        } elseif {$pin eq "rst_n"} {
            lappend channel_flops [driving_flop $net]
        } elseif {$pin eq "rk_idle"} {
            lappend key_pins $iterm
            lappend channel_flops {*}[loading_flops $net 1]
        } elseif {[regexp {^evt_} $pin]} {
            lappend event_flops {*}[loading_flops $net 1]
            incr event_pins
        }
    }

    # A flop for every key bus pin, and the reset stage
    set channel_flops [lsort -unique $channel_flops]
    set event_flops [lsort -unique $event_flops]
    set stage_size [expr {[llength $key_pins] + 1}]
    if {[lsearch -exact $channel_flops ""] >= 0 || [llength $channel_flops] != $stage_size || [llength $event_flops] != $event_pins} {
        error "[$channel getName]: found [llength $channel_flops] of $stage_size key bus and reset stage flops and [llength $event_flops] of $event_pins event stage flops"
    }
    set pins_x [pin_centre_x $key_pins]
    lappend stages [list $pins_x near $channel_flops]
    lappend stages [list [expr {round($pins_x + $event_stage_share * ($centre_x - $pins_x))}] middle $event_flops]

    # The group stage feeds the channel stage's inputs and takes its idle answer
    set group_flops {}
    foreach flop $channel_flops {
        set input [expr {[string match DFFASR* [[$flop getMaster] getName]] ? "RESETN" : "D"}]
        foreach next [concat [driving_flops [[$flop findITerm $input] getNet]] [loading_flops [output_net $flop] 1]] {
            if {$next ni $channel_flops} {
                lappend group_flops $next
            }
        }
    }
    set group_flops [lsort -unique $group_flops]
    if {[llength $group_flops] != $stage_size} {
        error "[$channel getName]: its group stage has [llength $group_flops] of $stage_size flops"
    }
    set group_key [lsort [lmap flop $group_flops {$flop getId}]]
    dict lappend group_stages $group_key $pins_x
    dict set group_members $group_key $group_flops
}
dict for {group_key pins_list} $group_stages {
    set flops [dict get $group_members $group_key]
    set far_x $centre_x
    foreach x $pins_list {
        if {abs($x - $centre_x) > abs($far_x - $centre_x)} {
            set far_x $x
        }
    }
    lappend stages [list [expr {($far_x + $centre_x) / 2}] middle $flops]
}

# Each stage's flops go in rows of about 20 um, a little apart so that their
# inverters fit beside them. A channel's stage starts below the rows kept for
# the port buffers, and the others in the middle of the south strip.
set stage_width [expr {round(20.0 * $dbu)}]
set gap [expr {round(0.27 * $dbu)}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set held {}
foreach stage $stages {
    lassign $stage x place flops
    set first_row [expr {$place eq "near" ? $port_buffer_rows : [llength $south_rows] / 2 - 2}]
    set row_index $first_row
    set left [expr {$x - $stage_width / 2}]
    set cursor $left
    foreach flop $flops {
        set width [[$flop getMaster] getWidth]
        if {$cursor + $width > $left + $stage_width} {
            set cursor $left
            incr row_index
        }
        set row [lindex $south_rows $row_index]
        set row_x [[$row getBBox] xMin]
        set snapped [expr {$row_x + (($cursor - $row_x) / $site_width) * $site_width}]
        $flop setLocation $snapped [[$row getBBox] yMin]
        $flop setOrient [$row getOrient]
        $flop setPlacementStatus FIRM
        lappend held $flop
        set cursor [expr {$snapped + $width + $gap}]
    }
}
puts "Placed [llength $held] stage flops in [llength $stages] stages"

# Clock muxes
# Timing-driven placement and repair would resize and clone the phase-group
# muxes like any other gate, and the tree builder then reaches each copy
# from the far end of the die. The muxes and the gates that feed them are
# held as synthesis left them. Tie cells that feed a clock gate's test
# enable are left out, so that the tie repair below can split them: held,
# the low tie kept all of its 20 loads, the channels' chan_id bits among
# them, on one cell (5.4 ns of slew in run 22, and again in run 37's top).
set clock_cells {}
set registers [dict create]
foreach register [all_registers] {
    dict set registers [get_full_name $register] 1
}
foreach net [get_nets -of_objects [all_registers -clock_pins]] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        set cell [get_cells -of_objects $driver]
        if {[dict exists $registers [get_full_name $cell]]} continue
        lappend clock_cells $cell
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            foreach source [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"] {
                set source_cell [get_cells -of_objects $source]
                if {[string match TIE* [get_property $source_cell ref_name]]} continue
                if {![dict exists $registers [get_full_name $source_cell]]} {
                    lappend clock_cells $source_cell
                }
            }
        }
    }
}
set clock_cells [lsort -unique $clock_cells]
set_dont_touch $clock_cells
puts "Clock muxes and their gates held: [llength $clock_cells]"

# The muxes stand beside the clock port, so that each group's tree starts at
# the die's centre and spreads both ways, rather than from wherever the
# muxes' data inputs would pull them.
set clock_box [[$block findBTerm clk] getBBox]
set clock_x [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]
set clock_y [[[lindex $south_rows end] getBBox] yMin]
foreach cell $clock_cells {
    set inst [sta::sta_to_db_inst $cell]
    $inst setLocation $clock_x $clock_y
    $inst setPlacementStatus FIRM
    lappend held $inst
}

# Tie cells
# Synthesis leaves one tie cell of each kind for the whole top, and the high
# one reached reset stages and channel pins across the die with a 10 ns slew
# (run 21), so each load gets a tie cell of its own beside it. The low tie
# had split nothing in run 22 because it was held with the clock cells
# above.
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
    set name ${cell}_ASAP7_75t_[vt_suffix [lindex $vt_list 0]]
    set library [get_name [get_property [lindex [get_lib_cell $name] 0] library]]
    repair_tie_fanout -separation 0.5 $library/$name/$port
}

# Global placement
# The north strip is kept for the port buffers while the logic is placed.
set north_strip [odb::dbBlockage_create $block [$core xMin] $channel_north [$core xMax] [$core yMax]]
global_placement -timing_driven -density $place_density -keep_resize_below_overflow 0
odb::dbBlockage_destroy $north_strip
foreach flop $held {
    $flop setPlacementStatus PLACED
}

# Scan chains of the top's own flops, by location
source flow/scan_stitch.tcl

# Port buffers
# A port that goes straight to a channel pin gets its buffer right over or
# under that pin. Neighbouring pins are 0.2 um apart and a buffer is 0.27 um
# wide, so the buffers are dealt out over a few rows, the north ones in the
# middle of their strip and the south ones next to the channels. The
# legalizer then moves them by a few sites at most. Clock ports are left to
# the clock tree.
set buffer_width [[[ord::get_db] findMaster $port_buffer] getWidth]
set first_north [expr {([llength $north_rows] - $port_buffer_rows) / 2}]
set buffer_rows [dict create \
    north [lrange $north_rows $first_north [expr {$first_north + $port_buffer_rows - 1}]] \
    south [lrange $south_rows 0 [expr {$port_buffer_rows - 1}]]]
set edge_row [lindex $south_rows end]

set direct {}
set other {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set iterms [$net getITerms]
    if {[llength $iterms] == 1 && [[[[lindex $iterms 0] getInst] getMaster] getName] eq $channel_master} {
        set box [[lindex $iterms 0] getBBox]
        set side [expr {[$box yMin] >= ($channel_south + $channel_north) / 2 ? "north" : "south"}]
        lappend direct [list [expr {([$box xMin] + [$box xMax]) / 2}] $side $net]
    } else {
        set box [$bterm getBBox]
        lappend other [list [expr {([$box xMin] + [$box xMax]) / 2}] $net]
    }
}

set counts [dict create north 0 south 0]
foreach entry [lsort -integer -index 0 $direct] {
    lassign $entry x side net
    set rows [dict get $buffer_rows $side]
    set row [lindex $rows [expr {[dict get $counts $side] % [llength $rows]}]]
    set location [list [expr {($x - $buffer_width / 2) / double($dbu)}] [expr {[[$row getBBox] yMin] / double($dbu)}]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -location $location -buffer_name port_buffer_$side
    dict incr counts $side
}
foreach entry $other {
    lassign $entry x net
    set location [list [expr {($x - $buffer_width / 2) / double($dbu)}] [expr {[[$edge_row getBBox] yMin] / double($dbu)}]]
    insert_buffer -net [$net getName] -buffer_cell $port_buffer -location $location -buffer_name port_buffer_logic
}
puts "Port buffers: [dict get $counts north] north, [dict get $counts south] south over channel pins, [llength $other] at the top's own pins"

# Electrical repair and legalization
# The scan enable and the internal test mode are constants in this mode,
# which the repair would skip, so they are freed while their trees are built.
set test_controls [list [get_ports scan_en] [get_pins -of_objects [get_nets test_mode_internal] -filter "direction == output"]]
estimate_parasitics -placement
foreach controls $test_controls {
    unset_case_analysis $controls
}
# The held gates that take scan_en or test_mode_internal (the muxes' select
# gates) are let go for this repair only: the resizer stops with RSZ-3006
# where a held pin sits among the loads of a net that it buffers. Their
# masters are put back afterwards wherever the repair resized one.
# scan_en's port buffer drives its loads on a net of its own.
set test_nets [list [get_nets scan_en] [get_nets test_mode_internal]]
foreach load [get_pins -quiet -of_objects [get_nets scan_en] -filter "direction == input"] {
    set cell [get_cells -of_objects $load]
    if {![string match BUF* [get_property $cell ref_name]]} continue
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend test_nets [get_nets -of_objects $output]
    }
}
set held_names [dict create]
foreach cell $clock_cells {
    dict set held_names [get_full_name $cell] 1
}
set held_test_loads {}
foreach test_net $test_nets {
    foreach load [get_pins -quiet -of_objects $test_net -filter "direction == input"] {
        set cell [get_cells -of_objects $load]
        if {[dict exists $held_names [get_full_name $cell]]} {
            lappend held_test_loads $cell
        }
    }
}
set held_test_loads [lsort -unique $held_test_loads]
set held_masters [dict create]
foreach cell $held_test_loads {
    dict set held_masters [get_full_name $cell] [get_property $cell ref_name]
}
if {[llength $held_test_loads] > 0} {
    unset_dont_touch $held_test_loads
}
repair_design
if {[llength $held_test_loads] > 0} {
    set_dont_touch $held_test_loads
}
dict for {name master} $held_masters {
    set now [get_property [get_cells $name] ref_name]
    if {$now ne $master} {
        puts "Held select gate $name resized to $now by the repair, put back to $master"
        replace_cell [get_cells $name] $master
    }
}
puts "Held gates on the test controls, let go for electrical repair: [llength $held_test_loads]"
foreach controls $test_controls {
    set_case_analysis 0 $controls
}

# Setup repair
# Sizing and Vt swaps may use SLVT here, as in the channel.
repair_timing -setup
detailed_placement
check_placement -verbose

# The tree builder reconnects the muxes' inputs, so the hold ends here
unset_dont_touch [lsort -unique $clock_cells]
write_db $out_dir/place.odb

# Timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/place_paths.txt
report_checks -path_delay max -format end -group_path_count 20 >> $out_dir/place_paths.txt

# Cell counts and strip utilization
# Port buffers are counted apart from the top's own logic, and taps apart
# from both. The logic's repair buffers, lockup latches and gate copies are
# counted as added.
proc strip_area {rows} {
    set area 0.0
    foreach row $rows {
        set box [$row getBBox]
        set area [expr {$area + [$box dx] * double([$box dy])}]
    }
    return $area
}
set tally [dict create]
foreach kind {logic added north_buffers south_buffers logic_buffers taps} {
    dict set tally $kind [list 0 0.0 0.0 0.0]
}
set logic_x {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$inst getName]
    if {[string match TAPCELL* [$master getName]]} {
        set kind taps
    } elseif {[string match port_buffer_north* $name]} {
        set kind north_buffers
    } elseif {[string match port_buffer_south* $name]} {
        set kind south_buffers
    } elseif {[string match port_buffer_logic* $name]} {
        set kind logic_buffers
    } elseif {[dict exists $synthesized $name]} {
        set kind logic
    } else {
        set kind added
    }
    set box [$inst getBBox]
    set area [expr {[$box getDX] * double([$box getDY])}]
    if {$kind eq "logic"} {
        lappend logic_x [list [expr {([$box xMin] + [$box xMax]) / 2}] $area]
    }
    lassign [dict get $tally $kind] count total north south
    if {[$box yMin] >= $channel_north} {
        set north [expr {$north + $area}]
    } else {
        set south [expr {$south + $area}]
    }
    dict set tally $kind [list [incr count] [expr {$total + $area}] $north $south]
}
set north_area [strip_area $north_rows]
set south_area [strip_area $south_rows]

# The span that holds the middle 90% of the synthesized logic's area
set logic_x [lsort -integer -index 0 $logic_x]
set logic_area [lindex [dict get $tally logic] 1]
set running 0.0
foreach entry $logic_x {
    lassign $entry x area
    set running [expr {$running + $area}]
    if {![info exists span_west] && $running >= 0.05 * $logic_area} {
        set span_west $x
    }
    if {![info exists span_east] && $running >= 0.95 * $logic_area} {
        set span_east $x
    }
}
set south_height [expr {[llength $south_rows] * [[[lindex $south_rows 0] getBBox] dy]}]

# Port buffers against their channel pins
set worst_offset 0
foreach inst [$block getInsts] {
    if {![string match port_buffer_north* [$inst getName]] && ![string match port_buffer_south* [$inst getName]]} continue
    set buffer_box [$inst getBBox]
    set centre [expr {([$buffer_box xMin] + [$buffer_box xMax]) / 2}]
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
        foreach other [[$iterm getNet] getITerms] {
            if {[[[$other getInst] getMaster] getName] ne $channel_master} continue
            set pin_box [$other getBBox]
            set offset [expr {abs($centre - ([$pin_box xMin] + [$pin_box xMax]) / 2)}]
            set worst_offset [expr {max($worst_offset, $offset)}]
        }
    }
}

set lines [list [format "%-14s %7s %10s %8s %8s" kind cells area_um2 north_% south_%]]
dict for {kind values} $tally {
    lassign $values count total north south
    lappend lines [format "%-14s %7d %10.1f %8.2f %8.2f" $kind $count [expr {$total / $dbu / $dbu}] \
        [expr {100 * $north / $north_area}] [expr {100 * $south / $south_area}]]
}
lappend lines [format "North strip %.1f um2, south strip %.1f um2" [expr {$north_area / $dbu / $dbu}] [expr {$south_area / $dbu / $dbu}]]
lappend lines [format "90%% of the logic lies between x = %.1f and %.1f um, at %.1f%% of those rows" \
    [expr {$span_west / double($dbu)}] [expr {$span_east / double($dbu)}] \
    [expr {100 * 0.9 * $logic_area / (($span_east - $span_west) * double($south_height))}]]
lappend lines [format "Port buffers lie within %.3f um of their channel pins" [expr {$worst_offset / double($dbu)}]]
set file [open $out_dir/place_cells.txt w]
puts $file [join $lines "\n"]
close $file
puts [join $lines "\n"]

# Box list for the layout picture
proc microns {value} {
    return [format %.3f [expr {$value / double($::dbu)}]]
}
set file [open $out_dir/place_boxes.txt w]
set die [$block getDieArea]
puts $file "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set kind [expr {[$master isBlock] ? "macro" : ([string match TAPCELL* [$master getName]] ? "tap" : "cell")}]
    set box [$inst getBBox]
    puts $file "$kind [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            puts $file "pin [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
        }
    }
}
close $file
