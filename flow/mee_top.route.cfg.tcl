# mee_top settings from the clock tree on, by stage

# Clock tree
# The trees' wires and the delay chains keep three times the minimum spacing,
# where the extraction rules give a quarter of the coupling, so that a 100 um
# stage extracts alike wherever it runs (6.4 to 17.6 fF at minimum spacing in
# run 22). At 0.144 um global routing stopped with GRT-0228.
set clock_wire_spacing {M2 0.054 M3 0.054 M4 0.072 M5 0.072 M6 0.096 M7 0.096}
# Clock wires at that spacing, 0.08 to 0.107 fF/um in the rules
set clock_wire_rc {-resistance 0.0193 -capacitance 0.09}
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_delay_buffer BUFx12f_ASAP7_75t_L
set raw_sink_masters {DFFASRHQN* DFFHQN*}
set clock_ports_tree {clk ring_clk}
# One buffer every 100 um of tree keeps each stage's wire short on M5, about
# 25 ps a stage at SS.
set tree_buffer BUFx12f_ASAP7_75t_L
set tree_stage_um 100.0
set test_clock_buffer BUFx4_ASAP7_75t_L
# One buffer for each select net at each stretch's leaf
set select_buffer BUFx4_ASAP7_75t_L
# The centre's logic hangs on a branch of its own at each tree's root.
# Synthesis names a register after the top-level net that it drives, so the
# event log's centre stage appears as log_code and log_addr as well as under
# u_event_log_stage: left out, those registers took the nearest channel's
# stretch and shared only the root with the log that they feed (finding R39).
set centre_modules {u_key_unit/* u_key_unit.* u_ring_head/* u_ring_head.* u_event_log* log_* g_counters* u_test_entry* u_shift_phase_gen* u_core_reset_sync* u_ring_reset_sync* u_ring_head_reset_sync* u_ring_reset_core_sync* reg_* channel_ring_rst_n* ring_link_*}
# Each phase group's flops are cut into taps of at most 175 um along the die,
# so that no local tree spans more than half a channel. A tap sees its mux
# copy, a BUFx24 and a local tree, about 150 ps, where a channel's registers
# see about 360 ps of their own tree, so each tap's chain starts at nine
# stages.
set tap_width 175.0
set tap_stages_start 9
# At 77 to 98 um from its buffer a flop saw 57 to 71 ps of clock-pin slew
# at TT (run 22) against the 60 ps limit, and at 43 um 44 ps
set leaf_reach_um 50
# A compact BUFx12f stage took 18 ps at SS and 11.5 ps at FF in run 22's
# clock stage
set chain_stage_ps {SS 18.0 FF 11.5}
set chain_spacing_um 100.0
# About 125 ps at SS, the gap between the channels' shift port registers and
# the top's taps in run 22's sign-off, at 17 to 25 ps a compact stage
set phase_feed_stages 7
set setup_margin 5
set hold_margin 15
# With one tree per clock, hold misses come from the paths between the
# tree's halves and between neighbouring stretches, a few hundred endpoints,
# so repair may add up to 10% more cells.
set hold_buffer_percent 10
# Slew repair aims this far under the kit's limit (run 16 ended with 163
# pins over it)
set slew_margin 20

# Shift hold
# The pins whose case analysis holds the scan enable constant
set scan_enable_case {concat [get_ports scan_en] [get_pins -of_objects [get_nets test_mode_internal] -filter "direction == output"]}

# Routing
set route_hold_margin 10
set clock_min_layer M4
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2 M7 0.2}

# Finishing
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set netlist_skip_cells {TAPCELL* FILLER* DECAP*}
