# Global and detailed routing
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
source flow/corners.tcl
source flow/$::env(LEVEL).route.cfg.tcl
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
# M2 and M3 carry the cell pins' access, so they keep more of their tracks in
# reserve than the layers above.
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
# Resistance-aware costs keep long nets off the thin layers. On run 35's
# database, before repair, they took setup at SS from -173.8 to -65.2 ps and
# hold at FF from -87.3 to -18.7 ps, with no overflow either way.
global_route -congestion_iterations 100 -resistance_aware -congestion_report_file $out_dir/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_slacks {SS FF}

# Repair on the routed estimate
# The clock nets' own routes move the registers' arrivals by a few ps, which
# reopens hold on short paths at FF.
# A level may leave it out (route_repair 0).
if {![info exists route_repair] || $route_repair} {
    global_route -start_incremental
    repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
    repair_timing -setup -setup_margin $setup_margin
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20} message]} {
        puts "hold repair stopped: $message"
    }
    detailed_placement
    global_route -end_incremental -resistance_aware -congestion_report_file $out_dir/route_congestion_repair.rpt
    estimate_parasitics -global_routing
    report_corner_slacks {SS FF}
}
global_connect
check_supplies $block
write_db $out_dir/groute.odb

# Detailed routing
detailed_route -output_drc $out_dir/route_drc.rpt -output_maze $out_dir/route_maze.log -verbose 1
write_db $out_dir/route.odb
