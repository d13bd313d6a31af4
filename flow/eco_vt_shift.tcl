# Shift mode on the third ECO round's result (flow/eco_vt.tcl): the swaps are
# timed in func, so this session times shift hold at FF and setup at SS on
# the same extraction and stops the flow if either misses. It repairs
# nothing; the database passes on as it is.
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
source flow/corners.tcl
source flow/$::env(LEVEL).route.cfg.tcl
source flow/eco_vt_procs.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/eco_func.odb
read_corner_libs {SS FF} $vt_list
set ::clock_tree_built 1
read_sdc_checked sdc/$design.shift.sdc $out_dir/eco_shift_sdc.log
set_propagated_clock [all_clocks]
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/route.spef
}
set setup [vt_worst_slack max]
set hold [vt_worst_slack min]
vt_report shift
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/eco_shift_paths.txt
if {$setup < 0 || $hold < 0} {
    error [format "shift mode misses after the swaps: setup %.1f ps, hold %.1f ps" $setup $hold]
}
file copy -force $out_dir/eco_func.odb $out_dir/eco.odb
# The copy keeps its source's date, which make would read as out of date
file mtime $out_dir/eco.odb [clock seconds]
