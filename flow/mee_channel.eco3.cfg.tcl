# mee_channel settings of the third ECO round (flow/eco_vt.tcl)
# The round swaps cells on the paths under this setup slack at SS to a faster
# threshold voltage, and keeps a swap only while the hold slack at FF at the
# cell's outputs stays at the floor or above. The flow's own timing read hold
# at FF about 4 ps worse than sign-off on run 37 (+0.7 against +4.5 ps), and
# flat timing reads hold inside a block 4 to 6 ps worse than the block alone,
# which the floor leaves. The target leaves the 6.9 ps by which sign-off read
# setup at SS worse than the flow on run 37 (-43.6 against -36.7 ps).
set eco_vt_setup_target 10
set eco_vt_hold_floor 10
set eco_vt_passes 6
