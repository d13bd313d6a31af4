Channel run 36: the ECO stage's detailed route, and run 35 routed again
=====================================================================

Run 35's ECO stage (:doc:`21_channel_run32`) repaired the routed channel
and then stopped in its detailed route at 2,606,320 violations. This record
finds why, changes the stage (commit 2fdf545), and follows run 36: run 35's
database from its shift-hold stage, routed again with the resistance-aware
global route of commit 228ee06 and taken through the changed ECO stage.

Why the ECO stage's detailed route failed
-----------------------------------------

Three sessions on run 35's first routed database (``run1/route.odb``, the
first route's ``route.odb`` kept aside), each reading only what it needs:

- **E1, incremental route on an untouched database.** The wires of 146
  two-pin nets (every 500th) were removed and ``detailed_route`` was run with
  six threads. The router worked in its incremental mode: its first
  iteration routed only the nets without a wire and counted 63 violations
  at 30% and 130 at 80%, at 31 to 33 GB. At the end of that iteration it
  stopped with ``[ERROR DRT-1231] Pin
  u_counter_stage.u_counter_cache/wb_data\[276\]$_DFFE_PP_/SE does not have
  access point``. That pin's net, ``net16817`` (45 pins, a scan enable
  branch), was not one of the 146 and kept its wire. The sign-off manual
  reports the same stop on nets that an ECO did not touch.
- **E2, the ECO stage up to its detailed route**, with each net's wire
  counted (``dbWire count``) before and after: of 108,745 nets, 105,810
  wires had changed, 2,707 had been removed (1,400 of the 2,072 changed
  nets, and 1,307 more that the incremental global route took up), 672 nets
  were new, and only 230 were as read.
- **E4 and E5, extraction alone.** ``extract_parasitics`` on the routed
  database changed the wires of 108,517 nets, and the global route's
  incremental steps changed none more. A DEF of the database shrank from
  138.8 MB to 71.2 MB across the extraction, and its lines with a ``RECT``
  fell from 197,578 to 6: the extractor writes each wire again as one path
  in order from its driver, and the router's patches go. Net ``_0002_``, for
  one, lost its M2 patch ``RECT ( 0 -9 23 9 )`` at (134.721, 2.781) um.

So the ECO stage's extraction, which it needs to time the routed database as
sign-off does, had rewritten every wire of the session before the router
read them. The reading here, from the router's source and not from a trace,
is that the router counted the rewritten wires, without their patches,
against its rules, and that its incremental mode, which it keeps for its
first three iterations when any net comes with a wire, routes only the nets
without one and so could not rip the others up.

The change (commits 2fdf545 and 49244f6)
----------------------------------------

- The detailed route after an ECO removes every signal wire and routes the
  whole design again along its guides. The incremental global routes keep
  the guides of every unchanged net, so the routes follow the routing
  stage's. The sign-off manual reports the same way on a smaller block
  ("Destroying every wire and keeping the guides took 20, and slack stayed
  within 7 ps"). It costs a full detailed route (1 h 25 min at eight threads
  for run 36's routing stage).
- So that the design is routed once, the functional session repairs on the
  extraction, global-routes its changes and writes ``eco_func.odb`` without
  a detailed route. The shift session removes the wires that are left,
  times shift hold on each net's global route (the guides that the database
  keeps; on run 35's ``groute.odb`` this gives the routing stage's own
  -44.9 ps and -2.8 ps exactly), repairs with the same incremental global
  route, and then detail-routes. A routed database that needs nothing is
  passed on as it is.
- The routed database is written before the result is extracted, and a
  session with nothing to repair copies its source database instead of
  writing the one that it extracted, so no written database carries the
  extractor's wires. The finishing stage already wrote ``final.odb`` before
  extracting.
- The incremental global route now ends with the resistance-aware costs, as
  the routing stage's does.
- A miss that the repair leaves is printed and written to
  ``eco_misses.txt`` and the flow goes on to finishing, where sign-off judges
  it; the stage used to stop there. The shift session times its own mode
  after the route, and the finishing stage times func.

A trial of commit 2fdf545's stage on ``run1/route.odb`` (four threads)
reached the same repair as run 35's (672 cells added, 1,019 resized, 2,072
nets changed), removed 105,810 wires and entered the detailed route; it was
stopped there, since the machine holds one full detailed route at a time.
Run 36's functional session with that commit repaired (setup -79.4 ps to
+10.1 ps on its estimate, then 126 hold buffers) and was stopped 30 minutes
into its detailed route for commit 49244f6, once the shift constraints on the
routed database had shown that the shift session would need a second full
route.

Run 36: routing stage
---------------------

``make gds LEVEL=mee_channel OUT=build/ch35`` from run 35's ``hold.odb``
(commit 321bd27 for the routing stage, 2fdf545 from the ECO stage on; both
have run 35's flow up to the routing stage). The routing stage repeats the
resistance-aware figures of run 35's second try, and its detailed route ends
clean:

================================================  ==============  ==============
figure                                            run 35, first   run 36
================================================  ==============  ==============
global route, before repair, setup / hold         -173.8 / -87.3  -65.2 / -18.7
after repair and incremental route                -114.3 / -50.6  -44.9 / -2.8
detailed route, time at eight threads             1 h 48 min      1 h 25 min
wire length                                       877,151 um      863,647 um
violations after the last iteration               0               0
routed, ECO stage's extraction: setup at SS       -130.8 ps       -79.4 ps
  total setup at SS                               -55.7 ns        -6.3 ns
  hold at FF (func)                               -30.0 ps        -5.0 ps
================================================  ==============  ==============

Setup and hold in ps; the routed rows are the ECO stage's own extraction
and timing before its repair (``eco_func.log``). The worst routed endpoint is
now the read path's ``beat_data[53]``, behind an ``rd_`` input (finding R31),
and no longer the counter cache's ``wb_data``.

Clock arrival, routed
---------------------

The project's clock report (``scripts/clock_report.tcl``, limits 100 ps of
spread and 450 ps of insertion) on each routed database with the ECO
stage's extraction, before the ECO:

======================  ==========================  ==========================
figure                  run 35, first route         run 36
======================  ==========================  ==========================
clk at SS, func         341.7 to 459.8 ps, spread   343.7 to 403.4 ps, spread
                        118.1 ps: FAIL              59.7 ps, mean 363.1 ps
clk at FF, func         not run                     186.9 to 244.0 ps, spread
                                                    57.1 ps
shift_clk0 to 3, SS     spread within 100 ps (PASS) spread 36.0 to 45.5 ps
shift_clk0 to 3, FF     not run                     spread 30.9 to 37.9 ps
verdict                 FAIL at SS in func          PASS in func, shift and
                                                    capture at SS and FF
======================  ==========================  ==========================

On run 35's first route, 44 flops arrived between 430 and 440 ps and two
lockup latches after 450 ps. The late flops sat on six leaves of one
level-5 buffer of clock group 2 (``clkbuf_5_26__f``, at x = 180, y = 112 um
on the north edge), whose leaves stand 26 to 44 um west of it around
x = 150 to 166 um under the north pins, and on one leaf of group 0
(``clknet_leaf_254``, 58 um east of its parent). The same tree, routed with
the resistance-aware costs, keeps those leaf wires on the upper layers, and
the spread falls to 59.7 ps. The clock report is to be read again on the
final database.

Shift hold, routed
------------------

The shift constraints on run 36's routed database with the same extraction
read hold at -3.8 ps at SS and -4.5 ps at FF (total -9.3 ps, three
endpoints in the ring node's chain inputs under zero, and others within
the ECO's 10 ps margin), so the ECO stage's shift session repairs too.

Run 37: the whole channel again
-------------------------------

Run 36's build folder was lost when its machine was shut down, before the ECO
stage's detailed route had finished. Run 37 is ``make gds
LEVEL=mee_channel OUT=build/ch37`` from an empty folder at commit aca095e,
whose stages up to and including the routing stage have the same inputs as
runs 35 and 36. With eight threads pinned, it repeats their figures to the
tenth of a picosecond:

=============================================  ==============  ==============
figure (setup at SS / hold at FF, ps)          runs 35 and 36  run 37
=============================================  ==============  ==============
clock stage, after repair                      -11.5 / -40.2   -11.5 / -40.2
global route, before repair                    -65.2 / -18.7   -65.2 / -18.7
after repair and incremental route             -44.9 / -2.8    -44.9 / -2.8
=============================================  ==============  ==============

Synthesis took 5 minutes, floorplan to placement 10, the clock tree stage
25, shift hold 4, and the routing stage's global route and repair about an
hour before its detailed route started (the clean-clone CI ran beside it
twice).

The routing stage's detailed route took 3 h 0 min at eight threads
(``DRT-0267``: 19 h 44 min of processor time, peak 38.0 GB), the CI running
beside it for its first 45 minutes, and ended with the same wire length as
run 36, 863,647 um, and no violation. Run 36's record gives 1 h 25 min for
that route; its log went with its build folder, so that figure could not be
read again. Run 37's ECO stage with commit 49244f6 repeated run 36's repair
exactly: setup -79.4 ps at SS and hold -5.0 ps at FF before it, 464 cells
added, 566 resized, 1,713 nets changed, 2,026 nets left to the shift
session; the shift session timed shift hold at 6.5 ps at FF on the global
routes, added 44 hold buffers and left 2,113 nets to the detailed route.

A detailed route of every net at that stage would take as long as the
routing stage's, about three hours, so the stage was changed to route only
the nets without a wire (commits 0eb84ab and a8cbe47):

- The routed database is extracted in a session of its own
  (``flow/extract.tcl``, ``route.spef``), and the functional session reads
  that SPEF, so no session that writes a database has extracted it and the
  wires stay as the router drew them.
- The shift session keeps the wires of the unchanged nets and times every
  net on its global route; it read the same 6.5 ps and added the same 44
  buffers as with every wire removed.
- The detailed route then routes the nets without a wire. Its first try
  stopped at the start of its first iteration with ``[ERROR DRT-1231] Pin
  u_datapath.u_write_path/buffer_data\[2\]\[37\]$_DFFE_PP_/SE does not
  have access point``, after 6 min 50 s of pin access, on a scan enable net
  of 53 pins that had kept its wire; run 35's trial had stopped the same way
  on another scan enable net. The router's Tcl error names only the code,
  so the stage's first fallback, a route of every net, started instead; it
  was stopped. The stage now removes the wires of the 228 scan enable nets
  (12,055 pins) with the changed nets, reads a stop's pin from the
  session's log, removes that net's wire and routes again, up to five
  times, before it falls back to routing every net.

With the scan enable nets routed again, run 37's second try at the ECO
stage's route passed pin access without a stop and went into its first
iteration with 2,341 nets to route. That iteration still walks the whole
channel: it ended with 18,500 violations after 28 min 35 s (peak 38.0 GB),
against 36,870 after 36 min 49 s for the routing stage's full route, whose
next three iterations took 47, 34 and 17 minutes. On this block the
incremental route therefore saves little of the three hours. It was stopped
in its second iteration, so whether it closes, and in how long, was not
known then; the next run of ``make gds`` from run 37's folder started again
at the shift session (below).

Run 37: the ECO stage's route, finished
---------------------------------------

``make gds LEVEL=mee_channel OUT=build/ch37`` at commit a8cbe47 started
again at the shift session on the kept functional result. The shift session
repeated its figures (6.5 ps of shift hold at FF on the global routes, 44
hold buffers, 88 nets changed, 228 scan enable nets' wires removed, 2,341
nets to route) and its detailed route closed without a stop:

==========  ===========  ===========
iteration   violations   minutes
==========  ===========  ===========
0           18,500       26.3
1           4,918        32.1
2           3,645        7.2
3           2,392        5.9
4 to 11     1,780 to 64  3 to 4 each
12 to 16    17, 12, 12, 12, 0
==========  ===========  ===========

The route took 1 h 49 min 41 s at eight threads (``DRT-0267``: 10 h 38 min
of processor time, peak 38.9 GB), against 3 h 0 min for the routing stage's
full route of the same design, and left 865,932 um of wire and 1,284,410
vias. Its first two iterations walk the whole channel and take about as
long as the full route's; the later ones touch only the regions with
violations, where the full route's third iteration alone took 34 minutes.
On the new wires the session read shift setup 688.6 ps at SS and shift hold
8.8 ps at FF.

The finishing stage (filler, netlist, DEF, extraction) then printed setup
+33.7 ps at SS and hold -37.7 ps at FF in func, the hold misses on the
counter cache's tag SRAM pins with the SRAM's clock 43 ps after the
launching register's. A session with FF alone and the written SPEF read
+2.9 ps of hold on the same database (launch clock 199.0 ps, not 131.7):
the stage's in-session extraction had given its parasitics to the first
corner only, so FF was timed without wires. The stage now reads the written
SPEF into both corners, as the ECO stage does (commit af0ca8e), and the
same database then reads:

=====================  =====================  =======
func (ps)              SS                     FF
=====================  =====================  =======
setup, worst (total)   -51.6 (-3,019.8)       +142.5
hold, worst            +26.7                  +0.5
=====================  =====================  =======

So the first ECO round's estimate of +10.1 ps at SS became -51.6 ps once
its changed nets were routed. A session with SS alone lists 281 failing
endpoints: 150 ``beat_data`` registers of the read path behind ``rd_``
inputs (finding R31's window, each behind a chain of hold buffers), 103
``hazard_addr`` registers of the request intake and 13 ``request_addr``
behind ``req_`` inputs, and a few others. The repair estimates the nets
that it changes from placement; how each of these paths moved from the
estimate to its routed wires was not traced. The ECO stage therefore runs a second round on the first one's routed
result and its extraction (commit af0ca8e); its changed nets are fewer, so
its estimate errs on fewer paths. GDS files are now written without time
stamps, so a database streams to the same bytes.

Run 37: the ECO stage's second round
------------------------------------

``make gds LEVEL=mee_channel OUT=build/ch37`` at commit af0ca8e took the
first round's routed database and its extraction into the second round. Its
functional session read the finishing stage's figures (setup -51.6 ps at SS,
hold +0.5 ps at FF) and repaired 452 setup endpoints: 367 cells resized
(229 of them to a faster threshold voltage in place, 138 to a larger size),
3 buffers and 17 hold buffers added, 553 nets changed, with an estimate of
+10.0 ps of setup. The shift session read 5.4 ps of shift hold at FF on the
global routes, added 4 hold buffers and sent 1,023 nets to the detailed
route, 228 of them the scan enable nets.

The first try of that route was killed by the kernel's out-of-memory killer
in its first iteration (37.1 GB resident), when a CI run from a clean clone
was started beside it; the CI's placement step was stopped too, so that CI
run counts for nothing. The route was started again alone. Its first
iteration ended with 16,221 violations in 28 min 10 s, against 18,500 for
the first round's 2,341 nets, so most of that iteration's violations come
with the scan enable nets, which both rounds route again.
The route closed without violations after 33 iterations (0 to 32), with 18
violations left from iteration 13 to 15 and 5 to 2 from 20 to 31. It took
2 h 44 min 51 s (``DRT-0267``: 13 h 35 min of processor time, peak 38.3 GB),
longer than the first round's 1 h 50 min for fewer nets, and left 866,745
um of wire and 1,288,038 vias. Shift read 688.4 ps of setup at SS and 7.8 ps
of hold at FF on the new wires. The finishing stage (commit af0ca8e) then
read, with its SPEF in both corners:

=====================  =====================  =======
func (ps)              SS                     FF
=====================  =====================  =======
setup, worst (total)   -36.7 (-2,873.0)       +125.5
hold, worst            +26.7                  +0.7
=====================  =====================  =======

The second round's estimate of +10.0 ps became -36.7 ps, as the first
round's +10.1 ps had become -51.6 ps, and the total moved only from -3.02 to
-2.87 ns. Another round would repeat that. The worst paths are the same
class as before: ``req_valid`` into ``rk_idle`` and the request intake's
registers, and ``rd_data`` into the read path's ``beat_data``. On the worst
of them the capture register's clock arrives at 333.2 ps at SS against
384.2 ps for the port's reference, the mean arrival, so the register loses
51 ps of the 1,000 ps cycle before any logic, while at FF the ``rd_`` paths
sit within 1 ps of hold behind their hold buffers. That is finding R31's
cause, the north port registers' clock tracking the corners differently
from the reference, and no repair of the data paths on the routed database
can open the window; the clock fix that R31 names (a branch for the north
port registers balanced to the mean arrival at both corners) is a change
to the clock tree stage, and is not built.

Run 37: sign-off
----------------

``signoff run signoff/mee_channel.toml -D channel=build/ch37 --out
build/signoff/ch37 -j 12`` on the final database (commit af0ca8e, 60
minutes, beside a CI run and the clock report) ended SIGNOFF FAIL with 25
checks passing, among them equiv, lvs, drc, grid, ir, power, gatesim,
routing, corners, constrained and sdc. Its lines:

.. code-block:: text

   FAIL  electrical   19 of 20 items passed, 1812 s
           fail pending/*: nothing fails under the pending row mee_channel:electrical: remove the row
   OPEN  slack        55 of 57 items passed, 1819 s
           fail setup/func/SS: -0.043583 ns (at least 0), req_valid to rk_idle$_SDFF_PP0_/D; 327 of 24059 endpoints miss, by 4.81 ns in all
   FAIL  clocks       24 of 25 items passed, 3590 s
           fail pending/*: nothing fails under the pending row mee_channel:clocks: remove the row
   FAIL  record       16 of 19 items passed, 0 s
           fail hold_slack_ns: 0.004461, recorded as -0.026224 (within 0.02)
           fail power_mw: 69.875, recorded as 94.42 (within 1.89)
           fail setup_slack_ns: -0.043583, recorded as -0.012031 (within 0.02)

So the write buffer's slow leaf, the counter cache's port skew and the 13
slew pins of run 18 are gone, and their pending rows are removed. Setup at
SS reads -43.6 ps (the flow's own reading: -36.7 ps), the same class as
above. The record compares with run 18's figures, which only a whole run
with ``--record`` writes again; that has not been run on run 37. The
project's clock report (``make final-checks``) passes in func, shift and
capture at SS and FF (clk spread 59.7 ps at SS and 57.1 ps at FF, mean
insertion 363.2 ps at SS), and its floorplan check fails one item:
utilization 0.572 against the window 0.47 to 0.57, with the ECO's cells.
The CI from a clean clone with an empty HOME at commit 60cb455 passed 14 of
14 steps in 2,015 s beside this sign-off.
