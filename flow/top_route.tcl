# Global and detailed routing of the top
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
source flow/corners.tcl
source flow/$::env(LEVEL).route.cfg.tcl
source flow/top_route_parasitics.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/hold.odb
read_corner_libs {SS FF} $vt_list
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_checked sdc/$design.func.sdc $out_dir/route_sdc.log
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer -clock $clock_min_layer-$max_layer
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

# Global routing
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 100 -congestion_report_file $out_dir/route_congestion.rpt -verbose
estimate_route_parasitics $out_dir {SS FF}
report_corner_slacks {SS FF}

# Hold repair on the routed estimate
# The routed clock and data wires along the strip reopened hold at FF by up
# to 62 ps after the tree's repair (run 21). Setup repair at this point had
# not ended its first pass after seven minutes (run 20); in a trial on the
# channel's clock-stage views, limited to the worst tenth of the failing
# endpoints, it took setup at SS from -123.3 to -54.3 ps in 20 minutes and
# then stopped on GRT-0232 in its own incremental route. So only slew and
# hold are repaired here.
global_route -start_incremental
repair_design -slew_margin $slew_margin
if {[catch {repair_timing -hold -hold_margin $route_hold_margin -max_buffer_percent $hold_buffer_percent} message]} {
    puts "hold repair stopped: $message"
}
detailed_placement
global_route -end_incremental -congestion_report_file $out_dir/route_congestion_repair.rpt
estimate_route_parasitics $out_dir {SS FF}
report_corner_slacks {SS FF}
global_connect
check_supplies $block
write_db $out_dir/groute.odb

# Detailed routing
detailed_route -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/route_maze.log -verbose 1
write_db $out_dir/route.odb
