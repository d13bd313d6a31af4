# Hold repair in scan shift mode
# Shift paths run from one phase group into the next on clocks 2.5 ns apart,
# and scan paths inside a group meet the functional tree's skew at FF. Only
# the shift constraints time them, so they get a session of their own.
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
source flow/corners.tcl
source flow/$::env(LEVEL).route.cfg.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/cts.odb
read_corner_libs {SS FF} $vt_list
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_checked sdc/$design.shift.sdc $out_dir/hold_sdc.log
set_propagated_clock [all_clocks]

set_routing_layers -signal $min_layer-$max_layer
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $dont_use_cells
estimate_parasitics -placement

# Scan enable tree
# scan_en reaches every flop but is a constant in each mode, so repair left
# it as one net. It is buffered here with its case analysis lifted.
set scan_enable_pins [eval $scan_enable_case]
unset_case_analysis $scan_enable_pins
repair_design
set_case_analysis 1 $scan_enable_pins

# A level may leave the repair out (shift_hold_repair 0)
report_corner_slacks {FF}
if {![info exists shift_hold_repair] || $shift_hold_repair} {
    if {[catch {repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20} message]} {
        puts "hold repair stopped: $message"
    }
}
detailed_placement
check_placement -verbose
global_connect
check_supplies $block
write_db $out_dir/hold.odb

estimate_parasitics -placement
report_corner_slacks {SS FF}
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/hold_paths.txt
