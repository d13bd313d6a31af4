# mee_channel settings of the fourth ECO round (flow/eco_trunk.tcl)
# The loads that keep a hold chain get buffers until their hold slack at FF
# reads this much above the third round's floor. Their new nets are timed
# without parasitics until the route, which makes the buffers read faster
# than they are.
set eco_trunk_hold_extra 5
