# Top clock trees and timing repair at both corners, functional mode
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
source flow/corners.tcl
source flow/$::env(LEVEL).route.cfg.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/place.odb
read_corner_libs {SS FF} $vt_list
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
read_sdc_checked sdc/$design.func.sdc $out_dir/cts_sdc.log

set_routing_layers -signal $min_layer-$max_layer
source $platform_dir/setRC.tcl
set_wire_rc -clock {*}$clock_wire_rc
set_dont_use $dont_use_cells

# The die is a row of eight channels over a south strip of logic. Each of
# clk, ring_clk and the four shift phases gets one balanced binary tree along
# the strip whose eight leaves stand under the channels' clock pins, so that
# neighbouring sinks share most of their clock path. Each leaf feeds its
# channel's pin directly and, through one buffer, copies of the phase-group
# muxes, one for each tap of a group's flops, with a delay chain and a local
# tree behind each copy. The chains are sized until every tap's flops arrive
# with the channels' own registers at SS and keep in step with each other at
# FF.

# Objects
proc iterm_location {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc iterm_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc is_buffer {inst} {
    return [string match BUF* [[$inst getMaster] getName]]
}

# The sinks of a net through any buffers on it; the buffers are listed apart
proc sinks_through_buffers {net} {
    set sinks {}
    set buffers {}
    set frontier [list $net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier current]
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_buffer $inst]} {
                lappend buffers $inst
                lappend frontier [[$inst findITerm Y] getNet]
            } else {
                lappend sinks $iterm
            }
        }
    }
    return [list $sinks $buffers]
}

proc remove_buffers {buffers} {
    foreach inst $buffers {
        set output [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$output ne "NULL"} {
            odb::dbNet_destroy $output
        }
    }
}

proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        lassign [iterm_location $iterm] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
    }
    return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

proc new_clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

proc new_buffer {master name x y input output} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $output
    return $inst
}

# A chain of the given length from one net to another. Its first buffer
# stands at the start, so that a feed with many chains sees short wires, and
# the next ones every chain_spacing_um towards the end, where any left over
# gather; returns its buffers.
proc build_chain {input output from to prefix stages} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    set length [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
    set buffers {}
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {$length > 0 ? min(1.0, ($stage - 1) * $::chain_spacing_um * $::dbu / $length) : 1.0}]
        set next [expr {$stage == $stages ? $output : [new_clock_net ${prefix}_net_$stage]}]
        lappend buffers [new_buffer $::cts_delay_buffer ${prefix}_$stage \
            [expr {$from_x + ($to_x - $from_x) * $fraction}] [expr {$from_y + ($to_y - $from_y) * $fraction}] $net $next]
        set net $next
    }
    return $buffers
}

# The fewest stages that reach from one point to another
proc least_stages {from to} {
    lassign $from from_x from_y
    lassign $to to_x to_y
    return [expr {1 + int(ceil((abs($to_x - $from_x) + abs($to_y - $from_y)) / ($::chain_spacing_um * $::dbu)))}]
}

proc remove_chain {buffers} {
    foreach inst [lrange $buffers 0 end-1] {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy [lindex $buffers end]
}

proc net_centre {net} {
    set x 0
    set y 0
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        lassign [iterm_location $iterm] load_x load_y
        set x [expr {$x + $load_x}]
        set y [expr {$y + $load_y}]
        incr count
    }
    return [list [expr {$x / max(1, $count)}] [expr {$y / max(1, $count)}]]
}

# Channels, west to east
set channels {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $channel_master} {
        lappend channels [list [lindex [iterm_location [$inst findITerm clk]] 0] $inst]
    }
}
set channels [lmap pair [lsort -integer -index 0 $channels] {lindex $pair 1}]
set channel_count [llength $channels]

# Stretches
# A flop belongs to the stretch of the nearest channel clock pin, except the
# centre's logic. The centre straddles the middle of the die, where the two
# halves of each tree share only the root, so it takes a leaf of its own: a
# chain of buffers at the root, as slow as a branch.
set leaf_xs [lmap inst $channels {lindex [iterm_location [$inst findITerm clk]] 0}]
proc stretch_of {iterm} {
    set name [[$iterm getInst] getName]
    foreach pattern $::centre_modules {
        if {[string match $pattern $name]} {
            return centre
        }
    }
    set x [lindex [iterm_location $iterm] 0]
    set best 0
    for {set index 1} {$index < [llength $::leaf_xs]} {incr index} {
        if {abs($x - [lindex $::leaf_xs $index]) < abs($x - [lindex $::leaf_xs $best])} {
            set best $index
        }
    }
    return $best
}

# Shift phases
# Each phase leaves the phase generator through its own clock gate. The
# phase nets' sinks are the channels' shift pins and the muxes' shift inputs;
# the buffers that placement put on them go.
set phase_nets {}
set phase_sinks {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match u_shift_phase_gen.* $name] && [string match ICG* [[$inst getMaster] getName]]} {
        if {![regexp {g_phase\\?\[([0-3])\\?\]} $name -> phase]} {
            error "no phase in the name of $name"
        }
        set net [[$inst findITerm GCLK] getNet]
        lassign [sinks_through_buffers $net] sinks buffers
        remove_buffers $buffers
        foreach iterm $sinks {
            $iterm disconnect
        }
        dict set phase_nets $phase $net
        dict set phase_sinks $phase $sinks
    }
}
if {[dict size $phase_nets] != 4} {
    error "found [dict size $phase_nets] of 4 shift phase gates"
}

# Phase-group muxes
# Synthesis merges the muxes into a few AND-OR cells, some shared between
# groups, so each group's mux is taken as the cone of cells between its
# group net and the clock port and phase nets.
proc clock_input {pin} {
    if {[$pin getNet] ne "NULL" && [llength [[$pin getNet] getBTerms]] && [[lindex [[$pin getNet] getBTerms] 0] getName] in $::clock_ports_tree} {
        return [list func [[lindex [[$pin getNet] getBTerms] 0] getName]]
    }
    dict for {phase sinks} $::phase_sinks {
        if {$pin in $sinks} {
            return [list shift $phase]
        }
    }
    return {}
}

proc mux_cone {inst {depth 0}} {
    if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} {
        return {}
    }
    set cone [list $inst]
    if {$depth >= 3} {
        return $cone
    }
    foreach pin [$inst getITerms] {
        if {![$pin isInputSignal] || [llength [clock_input $pin]] || [$pin getNet] eq "NULL"} continue
        set driver [[$pin getNet] getFirstOutput]
        if {$driver eq "NULL"} continue
        set inner [mux_cone [$driver getInst] [expr {$depth + 1}]]
        set clocked 0
        foreach member $inner {
            foreach inner_pin [$member getITerms] {
                if {[$inner_pin isInputSignal] && [llength [clock_input $inner_pin]]} {
                    set clocked 1
                }
            }
        }
        if {$clocked} {
            set cone [concat $cone $inner]
        }
    }
    return [lsort -unique $cone]
}

set muxes {}
foreach port $clock_ports_tree {
    foreach pin [all_registers -clock_pins -clock $port] {
        set iterm [sta::sta_to_db_pin $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[[$iterm getInst] getMaster] isBlock]} continue
        set net [$iterm getNet]
        if {[llength [$net getBTerms]] || [dict exists $muxes [$net getName]]} continue
        set driver [[$net getFirstOutput] getInst]
        if {[is_buffer $driver]} {
            error "[$net getName] is driven by a buffer, not by a clock mux"
        }
        dict set muxes [$net getName] [list $port $net [mux_cone $driver]]
    }
}

# Port sinks
# A port's sinks are the channels' pins, the flops on the raw clock and the
# muxes' cells. Any other sink stops the stage.
set mux_cells {}
dict for {name mux} $muxes {
    lappend mux_cells {*}[lindex $mux 2]
}
set raw_sinks {}
foreach port $clock_ports_tree {
    dict set raw_sinks $port {}
    foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock] || $inst in $mux_cells} continue
        set raw 0
        foreach pattern $raw_sink_masters {
            if {[string match $pattern [[$inst getMaster] getName]]} {
                set raw 1
            }
        }
        if {!$raw} {
            error "[iterm_name $iterm] is on $port but is neither a register nor a clock mux cell"
        }
        dict lappend raw_sinks $port $iterm
    }
}
puts "Clock muxes: [dict size $muxes] of [llength [lsort -unique $mux_cells]] cells, raw clock flops: [join [lmap port $clock_ports_tree {llength [dict get $raw_sinks $port]}] {, }]"

# Trees
# A branch goes from its parent node to the midpoint of its leaves, with a
# buffer every tree_stage_um and one at the node. The leaves stand evenly
# apart and the root in the middle, so every path has the same length and
# the same buffers. Each tree runs along its own line of the strip.
proc branch {prefix input from_x from_y leaf_indexes trunk_y} {
    set xs [lmap index $leaf_indexes {lindex $::leaf_xs $index}]
    set node_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set length [expr {abs($node_x - $from_x) + abs($trunk_y - $from_y)}]
    set stages [expr {max(1, int(ceil($length / ($::tree_stage_um * $::dbu))))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set fraction [expr {$stage / double($stages)}]
        set output [new_clock_net ${prefix}_net_$stage]
        lappend ::tree_buffers [new_buffer $::tree_buffer ${prefix}_$stage \
            [expr {$from_x + ($node_x - $from_x) * $fraction}] [expr {$from_y + ($trunk_y - $from_y) * $fraction}] $net $output]
        set net $output
    }
    if {[llength $leaf_indexes] == 1} {
        return [list [lindex $leaf_indexes 0] $net]
    }
    set half [expr {[llength $leaf_indexes] / 2}]
    return [concat \
        [branch ${prefix}_0 $net $node_x $trunk_y [lrange $leaf_indexes 0 [expr {$half - 1}]] $trunk_y] \
        [branch ${prefix}_1 $net $node_x $trunk_y [lrange $leaf_indexes $half end] $trunk_y]]
}

# The length of a branch from the root to a leaf
proc branch_length {from_x from_y leaf_indexes trunk_y} {
    set length 0.0
    while {1} {
        set xs [lmap index $leaf_indexes {lindex $::leaf_xs $index}]
        set node_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
        set length [expr {$length + abs($node_x - $from_x) + abs($trunk_y - $from_y)}]
        if {[llength $leaf_indexes] == 1} {
            return $length
        }
        set leaf_indexes [lrange $leaf_indexes 0 [expr {[llength $leaf_indexes] / 2 - 1}]]
        set from_x $node_x
        set from_y $trunk_y
    }
}

# The centre's leaf
# A branch of a leaf's length that runs out along the strip and back to the
# root, with a buffer every tree_stage_um, so that its wires and buffers
# follow the other leaves from corner to corner.
proc centre_branch {prefix input x y trunk_y length} {
    set half [expr {$length / 2.0 - abs($trunk_y - $y)}]
    set stages [expr {int(ceil($length / ($::tree_stage_um * $::dbu)))}]
    set net $input
    for {set stage 1} {$stage <= $stages} {incr stage} {
        set distance [expr {$length * $stage / double($stages)}]
        if {$distance <= abs($trunk_y - $y)} {
            set point [list $x [expr {$y + ($trunk_y - $y) * $distance / abs($trunk_y - $y)}]]
        } elseif {$distance <= abs($trunk_y - $y) + $half} {
            set point [list [expr {$x - ($distance - abs($trunk_y - $y))}] $trunk_y]
        } else {
            set point [list [expr {$x - $half + ($distance - abs($trunk_y - $y) - $half)}] $trunk_y]
        }
        set output [new_clock_net ${prefix}_net_$stage]
        lappend ::tree_buffers [new_buffer $::tree_buffer ${prefix}_$stage {*}$point $net $output]
        set net $output
    }
    return $net
}

set strip_bottom [[$block getCoreArea] yMin]
set strip_top [lindex [iterm_location [[lindex $channels 0] findITerm clk]] 1]
set tree_buffers {}
set leaves {}
set tree_index 0
foreach source [concat $clock_ports_tree {0 1 2 3}] {
    incr tree_index
    set trunk_y [expr {$strip_bottom + ($strip_top - $strip_bottom) * $tree_index / 7.0}]
    if {$source in $clock_ports_tree} {
        set bterm [$block findBTerm $source]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        set root_net [new_clock_net ${source}_tree_root_net]
        lappend tree_buffers [new_buffer $cts_root_buffer ${source}_tree_root $x $y [$bterm getNet] $root_net]
        set name $source
    } else {
        set phase_net [dict get $phase_nets $source]
        lassign [iterm_location [$phase_net getFirstOutput]] x y
        set name shift_clk$source
        # The phase's clock gate is an ICGx1, which gave the first tree
        # buffers 334 to 411 ps of slew (run 21), so a root buffer stands
        # beside it as at the ports.
        set root_net [new_clock_net ${name}_tree_root_net]
        lappend tree_buffers [new_buffer $cts_root_buffer ${name}_tree_root $x $y $phase_net $root_net]
    }
    set indexes {}
    for {set index 0} {$index < $channel_count} {incr index} {
        lappend indexes $index
    }
    foreach {index net} [branch ${name}_tree $root_net $x $y $indexes $trunk_y] {
        dict set leaves $name $index $net
    }
    dict set leaves $name centre [centre_branch ${name}_centre $root_net $x $y $trunk_y [branch_length $x $y $indexes $trunk_y]]
}
puts "Tree buffers: [llength $tree_buffers]"

# Channel pins on the leaves
for {set index 0} {$index < $channel_count} {incr index} {
    set inst [lindex $channels $index]
    foreach pin_name {clk ring_clk shift_clk0 shift_clk1 shift_clk2 shift_clk3} {
        set pin [$inst findITerm $pin_name]
        set leaf [dict get $leaves $pin_name $index]
        if {[$pin getNet] ne "NULL"} {
            $pin disconnect
        }
        $pin connect $leaf
    }
}

# Stretch feeds
# Each stretch of each port clock gets a feed net behind a delay chain from
# its leaf. The muxes' copies and the raw flops' chains hang on it.
set feeds {}
proc feed_net {port stretch} {
    if {![dict exists $::feeds $port $stretch]} {
        dict set ::feeds $port $stretch [new_clock_net ${port}_stretch_${stretch}_feed]
    }
    return [dict get $::feeds $port $stretch]
}

# Phase feeds
# In run 22's sign-off a channel's port registers took each phase about
# 125 ps after the top's taps, so every controller input needed hold buffers
# in shift, which then sat in its functional setup path. Each stretch's mux
# copies therefore take the phase through a chain of phase_feed_stages
# buffers from its leaf.
set phase_feeds {}
proc phase_feed {phase stretch} {
    if {![dict exists $::phase_feeds $phase $stretch]} {
        dict set ::phase_feeds $phase $stretch [new_clock_net shift_clk${phase}_stretch_${stretch}_feed]
    }
    return [dict get $::phase_feeds $phase $stretch]
}

# Mux copies
# Every mux cone is copied for each tap and placed at its stretch's leaf,
# where the functional feed and the phase's leaf meet. The copy drives the
# tap's delay chain, which ends on one BUFx24 with the local tree under it,
# so that shift and functional clocks share the chain.
proc copy_cone {cone output feed stretch suffix} {
    set copies {}
    foreach inst $cone {
        set name [string map {\\ {} [ _ ] _ . _} [$inst getName]]_$suffix
        set copy [odb::dbInst_create $::block [$inst getMaster] $name]
        dict set copies $inst $copy
    }
    set inner_nets {}
    foreach inst $cone {
        set copy [dict get $copies $inst]
        foreach pin [$inst getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set net [new_clock_net [$copy getName]_net]
                [$copy findITerm [[$pin getMTerm] getName]] connect $net
                dict set inner_nets [[$pin getNet] getName] $net
            }
        }
    }
    foreach inst $cone {
        set copy [dict get $copies $inst]
        foreach pin [$inst getITerms] {
            if {![$pin isInputSignal]} continue
            set copy_pin [$copy findITerm [[$pin getMTerm] getName]]
            set kind [clock_input $pin]
            if {[lindex $kind 0] eq "func"} {
                $copy_pin connect $feed
            } elseif {[lindex $kind 0] eq "shift"} {
                $copy_pin connect [phase_feed [lindex $kind 1] $stretch]
            } elseif {[$pin getNet] eq "NULL"} {
                continue
            } elseif {[dict exists $inner_nets [[$pin getNet] getName]]} {
                $copy_pin connect [dict get $inner_nets [[$pin getNet] getName]]
            } else {
                $copy_pin connect [$pin getNet]
            }
        }
    }
    return [list [dict values $copies] [dict get $inner_nets [$output getName]]]
}

set tap_nets {}
set taps {}
set copies 0
set copy_cells {}
dict for {name mux} $muxes {
    lassign $mux port output cone
    set by_tap {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            set region [expr {int([lindex [iterm_location $iterm] 0] / ($tap_width * $dbu))}]
            dict lappend by_tap [stretch_of $iterm],$region $iterm
        }
    }
    dict for {key loads} $by_tap {
        lassign [split $key ,] stretch region
        lassign [centroid $loads] x y
        set label [string map {\\ {} [ _ ] _ . _} [$output getName]]_tap_${stretch}_$region
        lassign [copy_cone $cone $output [feed_net $port $stretch] $stretch copy_[incr copies]] cells copy_output
        lassign [iterm_location [[dict get $leaves $port $stretch] getFirstOutput]] leaf_x leaf_y
        foreach cell $cells {
            $cell setLocation [expr {int($leaf_x)}] [expr {int($leaf_y)}]
            $cell setPlacementStatus PLACED
        }
        dict set copy_cells $label [list $stretch $cells]
        set tap_input [new_clock_net ${label}_input]
        set tap_net [new_clock_net ${label}_net]
        new_buffer $cts_root_buffer $label $x $y $tap_input $tap_net
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $tap_net
        }
        feed_net $port $stretch
        lappend tap_nets $tap_net
        lappend taps [list $port $copy_output $tap_input $loads $label]
    }
}
puts "Mux copies: $copies"

# The original mux cells, with nothing left to drive
foreach inst [lsort -unique $mux_cells] {
    foreach pin [$inst getITerms] {
        if {![$pin isOutputSignal] || [$pin getNet] eq "NULL"} continue
        foreach load [[$pin getNet] getITerms] {
            if {[$load isInputSignal] && [$load getInst] ni $mux_cells} {
                error "[[$pin getNet] getName] still drives [iterm_name $load]"
            }
        }
    }
}
foreach inst [lsort -unique $mux_cells] {
    set outputs {}
    foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
            lappend outputs [$pin getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        odb::dbNet_destroy $net
    }
}

# Static selects
# The copies' other inputs are the muxes' selects, constant in each mode, each
# on one net from the centre to every stretch: 10 to 15 ns of slew at the
# copies before repair, 270 to 340 ps after it. The timer carries the worst
# slew at a cell's output on to every path through it, so each clock path
# through a copy took that slew into its chain. In a trial on the channel's
# clock-stage views, an AO21 copy took 77.5 ps on the late path and 28.5 ps
# on the early one, and an event stage's path into the event log read
# -51.7 ps with the tree built. Each stretch's copies stand at its leaf, so
# one buffer there drives them on a short wire: the same copy then took
# 39.1 ps and the same path -15.2 ps.
set select_nets {}
foreach stretch_copies [dict values $copy_cells] {
    lassign $stretch_copies stretch cells
    foreach cell $cells {
        foreach pin [$cell getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            set net [$pin getNet]
            if {[$net getSigType] eq "CLOCK"} continue
            dict lappend select_nets [$net getName] [list $stretch $pin]
        }
    }
}
set select_buffers 0
dict for {name pins} $select_nets {
    set net [$block findNet $name]
    set by_stretch {}
    foreach entry $pins {
        lassign $entry stretch pin
        dict lappend by_stretch $stretch $pin
    }
    dict for {stretch stretch_pins} $by_stretch {
        set label [string map {\\ {} [ _ ] _ . _} $name]_select_$stretch
        set output [odb::dbNet_create $block ${label}_net]
        lassign [centroid $stretch_pins] x y
        new_buffer $select_buffer $label $x $y $net $output
        foreach pin $stretch_pins {
            $pin disconnect
            $pin connect $output
        }
        incr select_buffers
    }
}
puts "Select nets: [dict size $select_nets], buffers: $select_buffers"

# Raw flops
# The flops on a raw clock in each stretch share a tap of their own, fed from
# the stretch's feed through a delay chain sized below.
set raw_taps {}
foreach port $clock_ports_tree {
    set by_stretch {}
    foreach iterm [dict get $raw_sinks $port] {
        $iterm disconnect
        dict lappend by_stretch [stretch_of $iterm] $iterm
    }
    dict for {stretch loads} $by_stretch {
        feed_net $port $stretch
        lassign [centroid $loads] x y
        set input [new_clock_net ${port}_raw_${stretch}_net]
        set tap_net [new_clock_net ${port}_raw_${stretch}_tap_net]
        new_buffer $cts_root_buffer ${port}_raw_${stretch}_tap $x $y $input $tap_net
        foreach iterm $loads {
            $iterm connect $tap_net
        }
        lappend tap_nets $tap_net
        lappend raw_taps [list $port $stretch $input $loads]
    }
}

# Test clock
# The phase generator's three flops sit beside the port and take one buffer.
set test_net [[$block findBTerm test_clk] getNet]
set test_root [new_clock_net test_clk_root_net]
lassign [iterm_location [lindex [$test_net getITerms] 0]] x y
set test_loads [$test_net getITerms]
new_buffer $test_clock_buffer test_clk_root $x $y $test_net $test_root
foreach iterm $test_loads {
    $iterm disconnect
    $iterm connect $test_root
}

# Local trees under the taps
# Dummy loads are left out: with two corners loaded, the tree builder finds
# no layout for the dummy cell that it picks from the Liberty (CTS-0118).
clock_tree_synthesis -root_buf $cts_root_buffer -buf_list $cts_buffers \
    -sink_clustering_enable -dont_use_dummy_load \
    -clk_nets [join [lmap net $tap_nets {$net getName}] " "]

# Far flops
# Under a small tap the tree builder makes one level of two buffers, each over
# half the tap, which left flops up to 118 um from their buffer and 102 ps of
# clock-pin slew at TT. Each buffer with flops beyond leaf_reach_um gets a
# twin on its input net at their centre, or moves there if all its loads are
# that far.
set twins 0
foreach tap_net $tap_nets {
    set frontier [list $tap_net]
    while {[llength $frontier]} {
        set frontier [lassign $frontier net]
        set driver [[$net getFirstOutput] getInst]
        set driver_x [expr {([[$driver getBBox] xMin] + [[$driver getBBox] xMax]) / 2}]
        set driver_y [expr {([[$driver getBBox] yMin] + [[$driver getBBox] yMax]) / 2}]
        set far {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            if {[is_buffer [$iterm getInst]]} {
                lappend frontier [[[$iterm getInst] findITerm Y] getNet]
                continue
            }
            lassign [iterm_location $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach_um * $dbu} {
                lappend far $iterm
            }
        }
        if {![llength $far]} continue
        lassign [centroid $far] x y
        if {[llength $far] == [llength [$net getITerms]] - 1} {
            $driver setLocation [expr {int($x)}] [expr {int($y)}]
            incr twins
            continue
        }
        set twin_net [new_clock_net [$net getName]_far]
        new_buffer [[$driver getMaster] getName] [$driver getName]_far $x $y [[$driver findITerm A] getNet] $twin_net
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $twin_net
        }
        incr twins
    }
}
puts "Buffers added or moved for far flops: $twins"
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Chains
proc pin_arrival {iterm clock {corner SS}} {
    set pin [sta::find_pin [iterm_name $iterm]]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    return [sta::time_sta_ui [dict get $times $clock $corner]]
}

proc mean_arrival {loads clock {corner SS}} {
    sta::worst_slack_cmd max
    set total 0.0
    foreach iterm $loads {
        set total [expr {$total + [pin_arrival $iterm $clock $corner]}]
    }
    return [expr {$total / [llength $loads]}]
}

# A block's own clock latency, midway between the shortest and the longest
# clock tree path of its timing view at one corner
proc block_latency {master pin corner} {
    if {![info exists ::block_latencies($pin,$corner)]} {
        set file [open $::env(CHANNEL_DIR)/[$master getName]_$corner.lib]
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
        set ::block_latencies($pin,$corner) [expr {([lindex $values 0] + [lindex $values 1]) / 2.0}]
    }
    return $::block_latencies($pin,$corner)
}


# Targets
# A port clock's target at each corner is the mean arrival of the channels'
# registers: each channel pin's arrival plus the channel's own latency from
# its view at that corner.
set targets {}
sta::worst_slack_cmd max
foreach corner {SS FF} {
    foreach port $clock_ports_tree {
        set total 0.0
        foreach inst $channels {
            set total [expr {$total + [pin_arrival [$inst findITerm $port] $port $corner] + [block_latency [$inst getMaster] $port $corner]}]
        }
        dict set targets $corner $port [expr {$total / $channel_count}]
        puts "$port: target [format %.1f [dict get $targets $corner $port]] ps at $corner"
    }
}

# In shift mode the taps of both port clocks take the same phase, so a chain
# link between a ring_clk flop and a clk flop saw the difference of the two
# targets as skew, up to -135 ps of shift hold at SS (run 21). Every tap is
# therefore sized to the latest target. ring_clk's 10 ns period has room for
# the extra latency, and its port budgets follow the mean arrival.
foreach corner {SS FF} {
    set shared_target [tcl::mathfunc::max {*}[dict values [dict get $targets $corner]]]
    foreach port $clock_ports_tree {
        dict set targets $corner $port $shared_target
    }
    puts "shared target [format %.1f $shared_target] ps at $corner"
}

# Chain sinks
# Each stretch's feed is one buffer after its leaf. Every tap and raw tap
# then gets its own delay chain from the feed, sized on the mean arrival of
# its flops.
dict for {port by_stretch} $feeds {
    dict for {stretch feed} $by_stretch {
        set leaf [dict get $leaves $port $stretch]
        set location [iterm_location [$leaf getFirstOutput]]
        build_chain $leaf $feed $location $location ${port}_stretch_${stretch}_feed 1
    }
}
dict for {phase by_stretch} $phase_feeds {
    dict for {stretch feed} $by_stretch {
        set leaf [dict get $leaves shift_clk$phase $stretch]
        set location [iterm_location [$leaf getFirstOutput]]
        build_chain $leaf $feed $location $location shift_clk${phase}_stretch_${stretch}_feed $phase_feed_stages
    }
}
set chains {}
foreach tap $taps {
    lassign $tap port input output loads label
    lappend chains [list tap $port $input $output $loads ${label}_delay]
}
foreach raw $raw_taps {
    lassign $raw port stretch input loads
    lappend chains [list raw $port [feed_net $port $stretch] $input $loads ${port}_raw_${stretch}_delay]
}

set stages {}
set buffers {}
foreach chain $chains {
    lassign $chain kind port input output loads prefix
    set from [iterm_location [$input getFirstOutput]]
    set to [net_centre $output]
    set count [expr {max($tap_stages_start, [least_stages $from $to])}]
    lappend stages $count
    lappend buffers [build_chain $input $output $from $to $prefix $count]
}

# Chain lengths
# Compact stages speed up more from SS to FF than the channels' own trees, so
# a tap sized at SS comes out early at FF by however much of its path is
# chain. Of the counts around the one that meets SS, each chain takes the one
# that keeps both its SS error and its FF error from the median of all chains
# smallest, and the common FF offset is reported. A stage's delay at each
# corner is measured from the chain's last two lengths, and taken from
# chain_stage_ps until it has had two.
proc median {values} {
    set values [lsort -real $values]
    set middle [expr {[llength $values] / 2}]
    if {[llength $values] % 2} {
        return [lindex $values $middle]
    }
    return [expr {([lindex $values $middle-1] + [lindex $values $middle]) / 2.0}]
}

set previous {}
for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set arrivals {}
    set ff_errors {}
    for {set index 0} {$index < [llength $chains]} {incr index} {
        lassign [lindex $chains $index] chain_kind port input output loads prefix
        if {![llength $loads]} continue
        foreach corner {SS FF} {
            dict set arrivals $index $corner [mean_arrival $loads $port $corner]
        }
        lappend ff_errors [expr {[dict get $arrivals $index FF] - [dict get $targets FF $port]}]
    }
    set ff_offset [median $ff_errors]
    puts "round $round: median FF error [format %.1f $ff_offset] ps"

    set changed 0
    dict for {index by_corner} $arrivals {
        lassign [lindex $chains $index] chain_kind port input output loads prefix
        set count [lindex $stages $index]
        foreach corner {SS FF} {
            set arrival($corner) [dict get $by_corner $corner]
            set stage_delay($corner) [dict get $chain_stage_ps $corner]
            if {[dict exists $previous $index $corner]} {
                lassign [dict get $previous $index $corner] last_count last_arrival
                if {$last_count != $count && ($arrival($corner) - $last_arrival) / ($count - $last_count) > 3.0} {
                    set stage_delay($corner) [expr {($arrival($corner) - $last_arrival) / ($count - $last_count)}]
                }
            }
        }
        set goal(SS) [dict get $targets SS $port]
        set goal(FF) [expr {[dict get $targets FF $port] + $ff_offset}]
        set from [iterm_location [$input getFirstOutput]]
        set least [least_stages $from [net_centre $output]]
        set ideal [expr {$count + int(round(($goal(SS) - $arrival(SS)) / $stage_delay(SS)))}]
        set best [expr {max($least, $ideal)}]
        set best_error inf
        for {set candidate [expr {max($least, $ideal - 1)}]} {$candidate <= max($least, $ideal + 1)} {incr candidate} {
            set worst 0.0
            foreach corner {SS FF} {
                set error [expr {abs($arrival($corner) + ($candidate - $count) * $stage_delay($corner) - $goal($corner))}]
                set worst [expr {max($worst, $error)}]
            }
            if {$worst < $best_error} {
                set best $candidate
                set best_error $worst
            }
        }
        if {$best != $count && $round < 6} {
            foreach corner {SS FF} {
                dict set previous $index $corner [list $count $arrival($corner)]
            }
            remove_chain [lindex $buffers $index]
            lset buffers $index [build_chain $input $output $from [net_centre $output] $prefix $best]
            lset stages $index $best
            incr changed
        }
    }
    if {!$changed} break
}

# Spacing on the trees and chains
create_ndr -name clock_wire -spacing $clock_wire_spacing
set clock_wire_rule [$block findNonDefaultRule clock_wire]
foreach inst [concat $tree_buffers {*}$buffers] {
    [[$inst findITerm Y] getNet] setNonDefaultRule $clock_wire_rule
}
estimate_parasitics -placement

set file [open $out_dir/cts_delay_chains.txt w]
foreach corner {SS FF} {
    dict for {port target} [dict get $targets $corner] {
        puts $file "$port target [format %.1f $target] ps at $corner"
    }
}
puts $file "clock    kind   feed                                  stages registers  feed SS mean SS  min SS  max SS  mean FF  error SS error FF"
sta::worst_slack_cmd max
set means {}
set ff_errors {}
foreach chain $chains count $stages {
    lassign $chain kind port input output loads
    if {![llength $loads]} {
        puts $file [format "%-8s %-6s %-40s %3d" $port $kind [$output getName] $count]
        continue
    }
    set times [lmap iterm $loads {pin_arrival $iterm $port}]
    set feed_pin [lindex [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set feed [sta::vertex_worst_arrival_path [lindex [[sta::find_pin [iterm_name $feed_pin]] vertices] 0] max]
    set feed [sta::time_sta_ui [$feed arrival]]
    set mean_ss [mean_arrival $loads $port SS]
    set mean_ff [mean_arrival $loads $port FF]
    dict lappend means SS $mean_ss
    dict lappend means FF $mean_ff
    lappend ff_errors [expr {$mean_ff - [dict get $targets FF $port]}]
    puts $file [format "%-8s %-6s %-40s %3d %9d %8.1f %7.1f %7.1f %7.1f %8.1f %8.1f %8.1f" $port $kind [$output getName] $count [llength $loads] \
        $feed $mean_ss [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $mean_ff \
        [expr {$mean_ss - [dict get $targets SS $port]}] [expr {$mean_ff - [dict get $targets FF $port]}]]
}
dict for {corner values} $means {
    puts $file [format "tap means at %s: %.1f to %.1f ps, spread %.1f ps" $corner \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
}
puts $file [format "median FF error %.1f ps" [median $ff_errors]]
close $file

# Constraints with the tree built
# The port budgets now count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc_checked sdc/$design.func.sdc $out_dir/cts_sdc_tree.log
estimate_parasitics -placement
puts "clk: mean register arrival [format %.1f [mean_clock_arrival clk SS]] ps at SS"

# Legal positions for the trees and chains
detailed_placement
write_db $out_dir/cts_tree.odb
estimate_parasitics -placement
report_clock_skew > $out_dir/cts_skew_before_repair.txt
report_corner_slacks {SS FF}

# Timing repair
# Setup first at the slow corner, then hold at both with a margin, because
# flat timing at the top reads hold inside a block a few ps worse than here.
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin $setup_margin
if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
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
