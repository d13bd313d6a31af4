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

The change (commit 2fdf545)
---------------------------

- After the incremental global route, every signal wire is removed and the
  whole design is detail-routed again along its guides. The incremental
  route keeps the guides of every unchanged net, so the routes follow the
  routing stage's. The sign-off manual reports the same way on a smaller
  block ("Destroying every wire and keeping the guides took 20, and slack
  stayed within 7 ps"). It costs a full detailed route (1 h 48 min at eight
  threads for run 35's first route).
- The routed database is written before the result is extracted, and a
  session with nothing to repair copies its source database instead of
  writing the one that it extracted, so no written database carries the
  extractor's wires. The finishing stage already wrote ``final.odb`` before
  extracting.
- A miss that the repair leaves is printed and written to
  ``eco_func_misses.txt`` (``eco_misses.txt`` for shift) and the flow goes on
  to finishing, where sign-off judges it; the stage used to stop there.

A trial of the changed stage on ``run1/route.odb`` (four threads) reached
the same repair as run 35's (672 cells added, 1,019 resized, 2,072 nets
changed), removed 105,810 wires and entered the detailed route; it was
stopped there, since the machine holds one full detailed route at a time.

Clock arrival on run 35's first route
-------------------------------------

The project's clock report on ``run1/route.odb`` with its extraction reads
``clk`` from 341.7 to 459.8 ps at SS (mean 361.9 ps, spread 118.1 ps against
100 ps) in func, and passes in shift. Of 11,613 register pins, 44 flops
arrive between 430 and 440 ps and two lockup latches after 450 ps. The late
flops sit on six leaves of one level-5 buffer of clock group 2
(``clkbuf_5_26__f``, at x = 180, y = 112 um on the north edge), whose leaves
stand 26 to 44 um west of it around x = 150 to 166 um under the north pins,
and on one leaf of group 0 (``clknet_leaf_254``, 58 um east of its parent).
That is the far-leaf pattern of runs 31 and 33, which moved the leaf parents
and lost setup and hold; it stays open under the channel's clock row.
