# Hold repair on the routed database, with extracted parasitics
# Placement estimates left hold a few tens of ps short at FF once the clock
# nets were routed. The new buffers go into the free sites, every other cell
# stays where it is, and only the nets that they touch are routed again.
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
source flow/corners.tcl
source flow/$::env(LEVEL).route.cfg.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/route.odb
read_corner_libs {SS FF} $vt_list
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_checked sdc/$design.func.sdc $out_dir/eco_sdc.log
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
report_corner_slacks {SS FF}

# Repair with every existing cell locked
set existing [dict create]
set locked {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
# The margin covers the difference to sign-off's own extraction
set eco_hold_margin 10
global_route -start_incremental
repair_timing -hold -hold_margin $eco_hold_margin -max_buffer_percent 5
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Wires of the nets that the new buffers split
set touched 0
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr touched
        }
    }
}
puts "ECO: [expr {[llength [$block getInsts]] - [dict size $existing]}] new cells, $touched wires removed"
global_route -end_incremental -congestion_report_file $out_dir/eco_congestion.rpt
global_connect
check_supplies $block

detailed_route -output_drc $out_dir/eco_drc.rpt -verbose 1
write_db $out_dir/eco.odb
