# Fill, final database, netlist and parasitics
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
source flow/corners.tcl
source flow/$::env(LEVEL).route.cfg.tcl
set out_dir $::env(OUT_DIR)

# A level with an ECO stage (eco_stage 1) finishes the database of its third
# round (Makefile)
if {[info exists eco_stage] && $eco_stage} {
    read_db $out_dir/eco3/eco.odb
} else {
    read_db $out_dir/route.odb
}
set block [ord::get_db_block]

# Fill
# Decaps go first, so the rows between the cells hold as much of them as fits.
# Each Vt has its own implant, so the fill comes in every flavour in use.
set fill_masters {}
foreach vt $vt_list {
    foreach cell $fill_cells {
        lappend fill_masters [regsub {_[A-Z]+$} $cell _[vt_suffix $vt]]
    }
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supplies $block
write_db $out_dir/final.odb

# Netlist and layout for hand-off
write_verilog -remove_cells $netlist_skip_cells $out_dir/final.v
write_def $out_dir/final.def

# Parasitics and timing at both corners
read_corner_libs {SS FF} $vt_list
set ::clock_tree_built 1
read_sdc_checked sdc/$design.func.sdc $out_dir/finish_sdc.log
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/final.spef
# The extraction's parasitics reach the first corner only, so FF was timed
# without wires (run 37: hold -37.7 ps at FF here, +2.9 ps with the SPEF read
# into FF alone). Both corners read the written SPEF, as the ECO stage does.
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/final.spef
}
report_corner_slacks {SS FF}
report_tns -max
report_tns -min
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/final_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $out_dir/final_paths.txt
report_design_area
