# Threshold-voltage ECO on the routed database (the third ECO round)
#
# The ECO stage's repair (flow/eco.tcl) times its changed nets on placement
# estimates, and each of run 37's two rounds estimated about +10 ps of setup
# at SS and read 47 to 62 ps less once routed and extracted. Most of its moves
# were threshold-voltage swaps, which change no wire: the kit's RVT, LVT and
# SLVT cells have the same outline and the same pins (their LEFs differ only in
# the implant layers), so a swap needs no routing at all. This stage makes only
# such swaps, on the cells of the paths that miss setup at SS, and times each
# one on the routed database's own extraction, so that what it reads is what
# the finishing stage and sign-off read. A swap that would bring a pin's hold
# slack at FF under the stage's floor is undone. The drivers of nets over the
# slew limit at SS are then swapped the same way. Nothing is routed again.
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
source flow/corners.tcl
source flow/$::env(LEVEL).route.cfg.tcl
source flow/$::env(LEVEL).eco3.cfg.tcl
set out_dir $::env(OUT_DIR)

read_db $out_dir/route.odb
read_corner_libs {SS FF} $vt_list
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc_checked sdc/$design.func.sdc $out_dir/eco_vt_sdc.log
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
foreach corner {SS FF} {
    read_spef -corner $corner $out_dir/route.spef
}

source flow/eco_vt_procs.tcl

vt_report before
set swaps [vt_eco $block $eco_vt_setup_target $eco_vt_hold_floor $eco_vt_passes]
vt_report after

# Then the nets over the slew limit (flow/eco_vt_procs.tcl)
set slew_before [llength [vt_slew_violators $out_dir/eco_vt_slew_before.txt]]
set slew_swaps [vt_slew_eco $eco_vt_hold_floor $out_dir/eco_vt_slew_before.txt]
set slew_after [llength [vt_slew_violators $out_dir/eco_vt_slew_after.txt]]
puts "ECO vt slew: $slew_before pins over the limit, [llength $slew_swaps] drivers swapped, $slew_after pins over after"
set swaps [concat $swaps $slew_swaps]
vt_report after_slew
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $out_dir/eco_vt_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} -digits 1 >> $out_dir/eco_vt_paths.txt

# The swaps, one line each, for the run's record
set file [open $out_dir/eco_vt_swaps.txt w]
foreach swap $swaps {
    puts $file [join $swap "\t"]
}
close $file
puts "ECO vt: [llength $swaps] cells swapped"

# No wire changed, so the database stays routed and the next session reads
# the same extraction.
write_db $out_dir/eco_func.odb
