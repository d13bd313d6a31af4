# Extraction of the routed database, in a session of its own
# The extractor (RCX) rewrites every wire of the session's database in order
# from its driver, and the router cannot route incrementally on such wires
# (the record of run 36). The ECO stage therefore reads this SPEF with the
# routed database as the router wrote it.
source flow/$::env(LEVEL).cfg.tcl
source flow/asap7.tcl
set out_dir $::env(OUT_DIR)
read_db $out_dir/route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/route.spef
