Channel runs 31 to 35: the north inputs' window
===============================================

This record starts where the hold-margin trial of :doc:`16_closure` stopped:
setup at SS read -46.5 ps after the routing stage's repair and -137.5 ps once
the incremental global route had ended. It traces that step, the causes
behind the north inputs' misses, and the changes that runs 31 to 33 tried
from run 25's placement and dropped. Run 34 started the hold-margin trial's
flow again and was stopped at its clock stage for run 35, which rebuilds the
channel from synthesis with the counter cache's fill enable restructured.

The setup step at the end of the routing stage's repair
-------------------------------------------------------

The trial's ``groute.odb`` was read again and timed three ways
(``report_checks`` at SS, the routing stage's layer adjustments):

=========================================  ==========  ==========
parasitics                                 setup SS    hold FF
=========================================  ==========  ==========
the repair's own estimate (from its log)   -46.5 ps    -5.1 ps
placement estimate                         -47.1 ps    -44.4 ps
a fresh global route of the whole design   -94.0 ps    -68.5 ps
the stage's incremental route (its log)    -137.5 ps   -22.8 ps
=========================================  ==========  ==========

The repair estimates every net that it changes from placement until the
incremental route ends, and the two global routes of the same database
differ by 43 ps at the worst endpoint, so the step is mostly estimate: the
nets that the repair touched are the north inputs' long nets, and their
routes come out longer than their Steiner trees. The worst paths under
either route are the same two families:

- ``wr_data`` into the counter cache's ``wb_data`` and ``job_major``
  (-94.0 ps). A ``wr_data`` bit also feeds the write path's ``beat_data``
  register, whose leaf took 95 ps at FF on its input wire alone (the leaf's
  parent stood 72 um away), so that register saw its clock about 100 ps
  after the channel's mean. Its hold check then asked for 163 ps from the
  port at FF, and the repair put three hold buffers on the shared net, which
  cost the counter cache's branch about 220 ps at SS.
- ``rd_data`` into the read path's ``beat_data`` (-82.2 ps). These are
  port-to-register paths with no logic. At the north budgets (530 or 630 ps
  in, -50 ps hold) the path must take at most 271 ps at SS and, with the
  reference register 25 ps early at FF, at least about 114 ps at FF. Six RVT
  hold buffers and the port buffer made 97 ps at FF and 344 ps at SS: an RVT
  BUFx2 takes about 2.47 times as long at SS as at FF, an LVT one 2.24 times
  (27.8 and 12.4 ps on the port buffer). At 2.47 the window is empty; at 2.24
  it is about 10 ps wide.

Of the 1,753 tree buffers of the trial's clock stage, 77 stood more than
60 um from their driver, nearly all leaves of the last level in the east
half beside the counter SRAMs (up to 101 um).

Changes tried
-------------

- Hold repair at the clock stage, the routing stage and the ECO stage uses
  LVT buffers only (``repair_hold_lvt`` in ``flow/corners.tcl``, which keeps
  the RVT and SLVT buffers from the call and puts them back). On the trial's
  ``hold.odb`` with placement parasitics, one repair took hold at FF from
  -47.9 to -10.3 ps with 1,614 LVT BUFx2 and left setup at SS at -55.0 ps;
  ``rd_data[37]`` then read -2.7 ps of hold and +8.9 ps of setup, and
  ``rd_data[200]`` +1.1 and +4.5 ps.
- The routing stage repairs again on its own routes while setup at SS is
  negative, up to ``route_repair_passes`` (two for the channel).
- Run 31 also moved each leaf parent to the centre of its leaves.

All three were dropped (below), and the flow is the hold-margin trial's
again.

Run 31: leaf parents at their leaves' centre
--------------------------------------------

Run 31 rebuilt the clock stage from run 25's placement with all three
changes (128 parents moved) and was stopped in the routing stage's repair
after its global route had been judged:

=====================================  ==========  ==========  ==========  ==========
database, global route before repair   setup SS    TNS setup   hold FF     TNS hold
=====================================  ==========  ==========  ==========  ==========
hold-margin trial (16_closure)         -99.3 ps    -24.6 ns    -53.2 ps    -2.9 ns
run 31                                 -120.9 ps   -33.4 ns    -136.7 ps   -17.5 ns
=====================================  ==========  ==========  ==========  ==========

The move shortened the write path's slow leaf (its register's clock came
52 ps earlier at FF on placement's estimate), but a parent whose leaves stand
on both sides of the pad FIFO's register files moved into the north strip
above them, took 88 ps at FF on its own wires and 105 ps more to one leaf,
and the hold paths through the pad FIFO and write buffer behind it opened to
-126 ps. Setup skew at SS on placement's estimate did not change (128.0 ps
against 125.6 ps). The move was reverted; the other two changes stay.

Run 32: LVT hold buffers and a second repair pass
-------------------------------------------------

Run 32 rebuilt the clock stage from run 25's placement without the move. The
LVT buffers fixed less hold per unit of area than the kit's own choice at the
clock stage and left the north strip fuller at the routing stage:

=============================================  ==================  ==================
figure                                         hold-margin trial   run 32
=============================================  ==================  ==================
clock stage, hold at FF after repair           -17.6 ps, -1.4 ns   -33.6 ps, -5.2 ns
clock stage, setup at SS after repair          -32.2 ps            -32.2 ps
clock stage, area                              21,786 um²          21,814 um²
global route before repair, setup at SS        -99.3 ps            -120.8 ps
global route before repair, hold at FF         -53.2 ps            -81.6 ps
routing stage's hold buffers                   215                 1,033
routing stage's first incremental route        whole stage 36 min  over 45 min, stopped
=============================================  ==================  ==================

A stack trace of the routing stage showed the incremental global route in
``FastRouteCore::mazeRouteMSMD`` under ``updateDirtyRoutes``, maze-routing
the changed nets on one thread. The run was stopped there, so the second
pass never ran; the LVT buffers and the second pass were both reverted.

Trial 33: leaf parents split across a macro
-------------------------------------------

The leaf split of :doc:`16_closure` was extended to the parents of leaves:
a parent whose leaves stand on both sides of a macro gives those across it a
new buffer on its own input net (43 buffers split, 164 loads moved, with the
LVT hold repair of run 32). The clock stage improved (setup -40.8 ps,
totals -6.3 and -4.6 ns against run 32's -9.3 and -5.2 ns), but global
route before repair read -168.5 ps of setup and -95.8 ps of hold at FF
(totals -28.9 and -7.2 ns). Its worst setup path is a read-path register
path through three placement buffers whose last net took 247.6 ps at SS, a
wire the routing stage's design repair buffers, so the figure before repair
overstates it; its worst hold paths are read-buffer and write-buffer
register paths. It was not taken.

What limits the north inputs
----------------------------

- ``rd_`` into the read path's ``beat_data``: the window of about 10 ps
  above is set by the corner ratio of the hold buffers and by the capture
  registers' clock running 25 ps behind the reference at FF and 10 ps ahead
  of it at SS. Any leaf whose skew to the reference differs between the
  corners by more than about 10 ps leaves the window empty.
- ``wr_valid`` into the counter cache's block register (``wb_data``): the
  fill enable takes 395 ps from the port at SS on run 32's clock stage
  (port buffer, NAND2, a placement buffer and two repeaters that the design
  repair put on its long wire, OR3, NOR2, AND2x6,
  two clones, then the enable mux AO221 and OA21 into each of 512 flops),
  against about 350 ps that the 530 ps budget leaves. Its hold side is
  ``wr_data`` into the same flops at -52.6 ps at FF after the routing
  stage's repair, which stops there because the same flops are short of
  setup. The enable and the data share the capture clock, so moving the
  clock does not open the window; the fill enable's depth and wire are the
  cause.

The fill enable (commit 18f180d)
--------------------------------

The counter cache's block register loads each half of a fill when the fill
window is open, the write-data port's valid and fill bits are set and the
half matches. Synthesis had put ``wr_valid`` first in a NAND2, OR3, NOR2,
AND2 chain ahead of the enable's three buffer levels and the enable mux
(306.4 ps at SS from the port with no wire, OpenSTA on the synthesized
netlist). The RTL now names the port's part (``fill_take``) and the part
that comes from registers alone (``fill_low_armed``, ``fill_high_armed``) as
kept nets, so the port's bits meet the rest in one gate ahead of the fanout:
246.8 ps on the same reading. The conditions are the old ones with their
common terms named. The channel's lock, design and bench checks pass on it
(``signoff run --only lock,design,bench``: line rate 25, pad latency 29), as
do its coverage and mutants (two survivors, 22 and 105, both listed before).

Run 35
------

Run 35 is ``make gds LEVEL=mee_channel`` from synthesis at commit 18f180d
(the flow of the hold-margin trial, whose figures are run 25's placement's):

==========================================  ==================  ==================
figure                                      hold-margin trial   run 35
==========================================  ==================  ==================
placement, setup at SS                      -2.5 ps             +1.8 ps
clock stage, setup at SS after repair       -32.2 ps, -8.7 ns   -11.5 ps, -0.05 ns
clock stage, hold at FF after repair        -17.6 ps, -1.4 ns   -40.2 ps, -1.9 ns
global route before repair, setup at SS     -99.3 ps, -24.6 ns  -173.8 ps, -7.7 ns
global route before repair, hold at FF      -53.2 ps, -2.9 ns   -87.3 ps, -6.8 ns
routing stage's repair, its own estimate    -46.5 / -5.1 ps     -9.5 / -51.9 ps
after the incremental route, setup / hold   -137.5 / -22.8 ps   -114.3 / -50.6 ps
==========================================  ==================  ==================

The totals of setup fell to a third at every stage before the routing
stage's repair. The worst setup path at global route is again a ``wr_data``
bit into the counter cache's ``wb_data`` behind three hold buffers on the
shared net, one of them driving 26.7 fF of wire with 223 ps of slew before
the design repair. The worst hold path after the repair is a scan input
(``buffer_line[0][189]/SI``), which the repair left at -51.9 ps.

Detailed routing of run 35 ended with no violations (37,585 at the first
iteration, 7,045 and 5,913 at the next two, none after fourteen; 1 h 48
min on eight threads, 37.7 GB at its peak; run 18: 34,469, 5,815, 4,490,
none after six). The ECO stage's own extraction of ``route.odb``, as
sign-off extracts, then read:

=========================  ============================  ==================
figure                     run 35, routed (func)         run 18, routed
=========================  ============================  ==================
setup at SS, worst         -130.8 ps                     -57.4 ps
setup at SS, total         -55.7 ns                      -9.5 ns
hold at FF, worst          -30.0 ps                      -49.3 ps
hold at FF, total          -0.23 ns                      -19.0 ns
=========================  ============================  ==================

Run 18's figures are the ECO stage's reading of its layout against the same
budgets (:doc:`20_channel_eco`), which that layout was not built to. Of the
400 worst setup endpoints of run 35, 343 are the counter cache's
``wb_data`` and 54 its ``job_major``; two are the read path's
``beat_data`` and one the write path's. The worst path is the fill enable
again, now 498 ps from ``wr_valid`` at SS: the port buffer and a BUFx12f
drive 35.6 fF of wire to the enable's NAND2 (172.8 ps with that gate), then
the restructured enable and its fanout (NAND2, INV, AND2, five buffer
levels, then NOR2, AO221 and OA21 into the register). The ``wr_`` pins stand
at x = 134.6 um and beyond in the frozen pin order, and the counter cache's
block registers sit east of x = 200 um beside its SRAMs, so about 170 ps of
the path is the way across the channel. Restructuring the logic took 60 ps
off the logic at synthesis and did not close the routed path; what is left
is the distance from the pins to the counter cache, which placement of the
fill enable near the pins (with the 256 enable loads behind a longer, better
repeated net) or a floorplan with the counter cache nearer its pins would
have to take.

The placed cells of that path show where the wire goes: the port buffer at
(134.1, 114.2) um on the north edge, a repeater at (159.7, 87.2), the
enable's NAND2 back on the north edge at (191.9, 113.4), its inverter and
AND2 70 um south at (195.2, 43.7), the first enable buffer at (227.9, 50.0),
and the 448 ``wb_data`` registers in a column from x = 253.2 to 277.3 um.
The placer left the two gates of ``fill_take`` 70 um apart, so the path runs
about 290 um where a straight one would take about 200.

The ECO stage then repaired func on the routed database (672 cells added,
1,019 resized, 2,072 nets changed, no overflow in its incremental global
route) and started its detailed route. That route read the guides of every
net (over a million), not only of the changed ones, and its first iteration
counted 1,633,548 violations at 30% and 2,606,320 at 60% and 70%, at 43.5
GB (45.4 GB resident) after 16 minutes on eight threads, with the machine's
available memory down to 3.3 GB. The count points to the router routing
every net again from its guides over the wires already in the database (the
cause was not read in the router's source), so the stage does not end in a
clean route as it is built; it was stopped, and run 35
has no ``eco_func.odb``, final database, views or sign-off. Two global-route
trials that were judging the routing stage's options at the same time were
stopped by the project's memory guard at 13:01 and started again after.
The ECO stage needs each unchanged net's wire kept as it is and only the
changed nets given to the router; that is not built.

Global route with the router's resistance-aware costs
-----------------------------------------------------

The routed path above runs its long nets on wires whose delay the placement
estimate did not see. Two options of the global router were judged on run
35's ``hold.odb`` (``gr_judge``: global route with the routing stage's layer
adjustments, timing on its parasitics, before any repair), against the
routing stage's own first global route of the same database:

=================================  ==========  ==========  ==========  ==========
global route                       setup SS    TNS setup   hold FF     TNS hold
=================================  ==========  ==========  ==========  ==========
as the routing stage runs it       -173.8 ps   -7.65 ns    -87.3 ps    -6.81 ns
``-critical_nets_percentage 10``   -173.8 ps   -7.65 ns    -87.3 ps    -6.81 ns
``-resistance_aware``              -65.2 ps    -2.16 ns    -18.7 ps    -1.07 ns
=================================  ==========  ==========  ==========  ==========

The critical-net option changed nothing at all. With resistance-aware costs
the counter cache's ``wb_data`` left the worst paths; the worst setup path is
``req_addr[30]`` into ``req_ready`` (-65.2 ps) and the next two are
``req_valid`` into the request intake's hazard addresses (-34.6 and -32.1
ps). The routing stage now routes that way (commit 228ee06). This was judged
at global route only: detailed routing follows the global route's guides,
but no run has been detail-routed with the option yet.

Run 35's routing stage was then made again with that change (the clock and
shift hold stages unchanged, so make kept them):

==========================================  ==================  ==================
figure                                      first route         resistance-aware
==========================================  ==================  ==================
global route before repair, setup at SS     -173.8 ps           -65.2 ps
global route before repair, hold at FF      -87.3 ps            -18.7 ps
repair's own estimate, setup / hold         -9.5 / -51.9 ps     -0.7 / -3.1 ps
hold buffers added by the repair            8                   43
after the incremental route, setup at SS    -114.3 ps           -44.9 ps
after the incremental route, hold at FF     -50.6 ps            -2.8 ps
==========================================  ==================  ==================

The incremental route now moved setup by 44 ps instead of 105 ps. The
detailed route of this second pass was stopped in its first iteration at
the end of the working session (21,086 violations at 90%; at 70% it counted
15,791 against 15,542 in the first route), so its routed figures are not
in; the next run of ``make gds LEVEL=mee_channel`` on run 35 redoes the
routing stage from ``hold.odb``.
