# mee_channel settings from the clock tree on, by stage
# Clock tree
# Clock buffers are LVT, like the flops. The delay chains of the early sinks
# use a small buffer, about 30 ps a stage at SS.
set cts_root_buffer BUFx24_ASAP7_75t_L
set cts_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set cts_delay_buffer BUFx4_ASAP7_75t_L
set cts_root_delay_buffer BUFx8_ASAP7_75t_L
set early_sink_masters {fakeram* fakeregfile* DFFASRHQN*}
# The ring group shares shift_clk0 with phase group 0
set ring_group_net ring_clk_group
set ring_phase_net {g_clock_group\[0\].u_clock_mux.clk_out}
# Run 12 read +5.3 ps of setup at global route and -12.0 ps at sign-off, so
# the setup margin covers that gap with a few ps to spare. The north ports'
# constraints now carry 60 ps of hold margin themselves, and a flow margin of
# 20 ps on top made the clock stage add about 7,000 hold buffers whose
# legalization cost setup. With 5 ps, run 25's trial read -99.3 ps of setup
# and -53.2 ps of hold at global route instead of -147.1 and -68.3 ps.
set setup_margin 25
set hold_margin 5
# Slew repair aims this far under the kit's limit. Run 12 repaired to the
# limit on placement's wires and ended with 185 pins over it on long data
# nets in the write path once routed.
set slew_margin 20
# Nets that cross the SRAMs route well beyond their estimate, because M5 and M6
# over the macros are shared with the north crossing. In run 18 the port buffers
# of wr_data drove 104 to 114 um (220 um routed) to the counter cache's fill
# muxes and reached 469 ps at SS. Repair buffers every net longer than this.
set max_wire_length 60

# Shift hold
# The pins whose case analysis holds the scan enable constant
set scan_enable_case {get_ports scan_en}

# Routing
set clock_min_layer M4
set layer_adjustments {M2 0.5 M3 0.3 M4 0.2 M5 0.2 M6 0.2}

# ECO
# The stage times the extracted routed database, as sign-off does, so its
# margins only cover the new wires. Hold buffers may add a tenth to the cells.
set eco_stage 1
set eco_setup_margin 10
set eco_hold_margin 10
set eco_buffer_percent 10

# Finishing
set fill_cells {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
set netlist_skip_cells {TAPCELL* FILLER* DECAP*}
