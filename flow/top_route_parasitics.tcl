# Parasitics of the top's global route, with the spaced clock wires as drawn
#
# The clock stage keeps the trees and chains at three times the minimum
# spacing (the clock_wire rule) and estimates their wires at the capacitance
# that the extraction rules give at that spacing (clock_wire_rc, 0.09 fF/um).
# estimate_parasitics -global_routing takes each layer's own capacitance for
# every net (0.147 to 0.189 fF/um on M4 to M7), whatever its spacing rule: it
# scales only the resistance of a wider rule. So at global route the trees and
# chains read about twice the capacitance that they extract with, and their
# arrivals come out about 250 ps later than at the clock stage, by a different
# amount on each branch (run 37's top). The routing stage therefore estimates
# the global route twice, once with each layer's capacitance and once with the
# spaced clock wires' capacitance on every layer, and times the first with the
# second's sections for the nets under the clock_wire rule. Resistance stays
# each layer's own in both.

# The layers' resistance and capacitance as the platform sets them
proc platform_layer_rc {platform_dir} {
    set file [open $platform_dir/setRC.tcl]
    set text [read $file]
    close $file
    set rc {}
    foreach {- layer res cap} [regexp -all -inline -line {^set_layer_rc -layer (M[0-9]+) -resistance (\S+) -capacitance (\S+)} $text] {
        dict set rc $layer [list $res $cap]
    }
    if {[dict size $rc] < 7} {
        error "setRC.tcl: found the resistance and capacitance of [dict size $rc] layers, expected M1 to M7"
    }
    return $rc
}

# The nets under the clock_wire rule, written one a line
proc write_spaced_clock_nets {block file_name} {
    set rule [$block findNonDefaultRule clock_wire]
    if {$rule eq "NULL"} {
        error "no clock_wire rule in the database"
    }
    set names {}
    foreach net [$block getNets] {
        set net_rule [$net getNonDefaultRule]
        if {$net_rule ne "NULL" && [$net_rule getName] eq "clock_wire"} {
            lappend names [$net getName]
        }
    }
    if {![llength $names]} {
        error "no net has the clock_wire rule"
    }
    set file [open $file_name w]
    puts $file [join $names \n]
    close $file
    return [llength $names]
}

# Estimate from the global route and load the merged parasitics at each corner
proc estimate_route_parasitics {out_dir corners} {
    global platform_dir clock_wire_rc
    set block [ord::get_db_block]
    set count [write_spaced_clock_nets $block $out_dir/route_spaced_nets.txt]
    set clock_cap [dict get $clock_wire_rc -capacitance]
    set layer_rc [platform_layer_rc $platform_dir]
    dict for {layer values} $layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance $clock_cap
    }
    estimate_parasitics -global_routing -spef_file $out_dir/route_est_spaced.spef
    dict for {layer values} $layer_rc {
        set_layer_rc -layer $layer -resistance [lindex $values 0] -capacitance [lindex $values 1]
    }
    estimate_parasitics -global_routing -spef_file $out_dir/route_est.spef
    foreach corner $corners {
        exec python3 scripts/merge_spef.py $out_dir/route_est_${corner}.spef \
            $out_dir/route_est_spaced_${corner}.spef $out_dir/route_spaced_nets.txt \
            $out_dir/route_est_merged_${corner}.spef
        read_spef -corner $corner $out_dir/route_est_merged_${corner}.spef
    }
    puts "route parasitics: $count spaced clock nets at [format %.3f $clock_cap] fF/um"
}
