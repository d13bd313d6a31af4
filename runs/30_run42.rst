Run 42: run 41's channel built again, and a top on it that repeats
===================================================================

The build folder of run 41 was lost before this run. Run 42 builds both
levels again from the RTL of commit 95122d3: the channel with the flow of
run 41 (commit 60bf5d4, eight threads pinned), and the top with the flow of
commit af0d924, which runs the top's own stages through
``scripts/repeatable.sh`` (four threads, ten for its routing stage and
finishing).

The channel
-----------

``make gds LEVEL=mee_channel OUT=build/ch39`` from an empty folder
(synthesis at 15:47, GDS written at 18:51, 3 h 4 min on this machine; run
41 took 4 h 26 min). Every stage that was read repeats run 41:

.. list-table::
   :header-rows: 1

   * - stage (flow's own reading, setup at SS and hold at FF)
     - run 41
     - run 42
   * - placement
     - -1.41 ps
     - -1.41 ps
   * - routed, on the ECO stage's extraction
     - -86.6 and +0.6 ps (wire 837,773 um)
     - -86.6 and +0.6 ps (wire 837,773 um; detailed route 54 min, peak
       37.1 GB)
   * - first ECO round
     - 595 resized, 16 buffers, 294 hold buffers; 78 shift hold buffers,
       +9.3 ps of shift hold at FF
     - the same
   * - second ECO round
     - -47.9 and +4.0 ps before; 362 resized, 12 buffers, 14 hold buffers
     - the same
   * - final database (``finish.log``)
     - -23.4 and +4.5 ps, 57% (22,113 um²)
     - -23.4 and +4.5 ps, 57% (22,113 um²)

``make final-checks LEVEL=mee_channel OUT=build/ch39`` gives run 41's
result: the clock report passes in func, shift and capture at SS and FF,
SLVT 3,812 of 106,467 cells (3.6%), and the floorplan check fails only on
utilization 0.573 against its window of 0.47 to 0.57.

The four final views (``make -j4`` on the LEF and the three Liberty files,
each in a session of its own) were written at 18:56.

Sign-off of the channel
~~~~~~~~~~~~~~~~~~~~~~~

The first ``signoff run signoff/mee_channel.toml -D channel=build/ch39 -j 4
--out build/signoff/ch42`` ended SIGNOFF FAIL: every timing, power and
netlist check stopped with "there is no file
build/sram/fakeram_256x128.lib", since the SRAM views that sign-off reads
are written by ``make sram-views`` and the empty folder had none. The
checks that ran passed (lvs, grid, bench, coverage, routing, drc, mutants,
placement). After ``make sram-views`` the same command was run again (43
min, beside the top's detailed route):

.. code-block:: text

   OPEN  slack        55 of 57 items passed, 1162 s
           fail setup/func/SS: -0.026644 ns (at least 0), wr_valid to u_counter_stage.u_counter_cache/wb_data[95]$_DFFE_PP_/D; 223 of 24073 endpoints miss, by 2.018 ns in all
           fail setup/capture/SS: -0.026644 ns (at least 0), the same path; 223 of 24066 endpoints miss, by 2.018 ns in all
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN mee_channel (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, as in runs 40 and 41, with run 41's figures:
power 69.624 mW, static drop 0.801%, hold +6.577 ps, 104,910 cells at
synthesis. The README's command table now says that sign-off of a level
follows ``make sram-views``.

The top
-------

Two placements
~~~~~~~~~~~~~~

``make top-place TOP_OUT=build/t42 CHANNEL_OUT=build/ch39``, started once
the channel had passed its clock stage, read +24.7 ps of setup at SS. The
same placement script run again by hand from the same grid database, at the
same four threads, read -2.1 ps (4,047 added cells against 4,013): the two
logs part at the initial placement's first iteration, whose solver residual
differs. Two more runs at one thread also parted there, so the thread count
is not the cause. Two runs with address randomization off
(``setarch -R``) gave the same database byte for byte: the placer's order
follows memory addresses. Run 41's placement (+12.4 ps) and run 40's
(+15.9 ps), from the same flow and RTL, differed the same way.

Commit af0d924 runs every stage of the top's own through
``scripts/repeatable.sh``, which turns address randomization off and runs
the tool with only the variables that the flow's scripts read, since the
environment's size still moves the heap. The top was then built again from
its floorplan with it, and its placement, removed and built once more by
the same ``make`` command, gave the same database (MD5 aa0744e3...) both
times:

- setup at SS after placement +9.6 ps;
- 22,585 logic cells, 4,028 added cells, 10,048 buffers in the north strip,
  7,938 taps; ``make top-image`` drew its picture.

The channel's own stages are not run through the wrapper: runs 39 to 42 of
the channel repeat one another to the tenth of a picosecond without it.

Clock stage to global route
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make top-gds CHANNEL_OUT=build/ch39 TOP_OUT=build/t42`` on the channel's
four final views:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - what it did
   * - clock stage, before repair
     - -54.1 (run 41: -42.6)
     - -84.0 at SS, -65.0 at FF
     - 636 endpoints under the hold margin (run 41: 601)
   * - clock stage, after repair
     - +5.1 (run 41: +5.4)
     - +31.3 at SS, +15.0 at FF
     - 1,800 hold buffers (run 41: 1,625)
   * - shift hold stage
     -
     - +15.0 at FF, +38.0 at SS
     - 129 endpoints, 204 buffers at FF (run 41: 128 and 188)
   * - global route, before and after its repair
     - -65.7 (run 41: -73.2)
     - -0.7 and +10.2 at FF
     - 42 slew buffers and 73 hold buffers; no setup repair; no overflow
       (752,000 um of global wire)

Detailed route, finishing and GDS
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The detailed route started at 19:09 at ten threads, with only the
channel's sign-off (four jobs) beside it, and ended with no violations at
21:10 (2 h 1 min, peak 23.1 GB):

.. list-table::
   :header-rows: 1

   * - pass
     - time
     - violations at its end
   * - 0th
     - 35 min (run 41: 42 min)
     - 13,349 (run 41: 13,706): eol keep-outs 3,894, metal spacing 3,347
       (1,940 on M4), rechecks 3,136, shorts 1,450, end-of-line 771, cut
       spacing 751
   * - 1st
     - 50 min
     - 1,703 (run 41: 1,502)
   * - 2nd
     - 20 min
     - 1,070 (run 41: 998)
   * - 3rd
     - 13 min
     - 10
   * - 4th to 7th
     - 4 min
     - 3, 1, 1, 0

Finishing (``finish.log``, the flow's own reading on its extraction) and the
GDS were written by 21:12:

- setup at SS -56.9 ps (TNS -28.0 ns), hold at SS +10.7 ps;
- setup at FF +164.5 ps, hold at FF -22.7 ps (TNS -0.98 ns): the detailed
  route took hold at FF from the global route's +10.2 ps to -22.7 ps, and
  the routing stage repairs nothing after it;
- 322,738 um² of cells and macros, 76% of the core.

``def2gds.py`` wrote the GDS with 243 cell layouts, the channel's own
among them, and warned that the DEF's ``mee_channel`` had no LEF macro in
its reader, which made a dummy one for it; the sign-off's layout checks
read that GDS.

Sign-off and hand-off
~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/mee_top.toml -D top=build/t42 -D channel=build/ch39
-j 8 --out build/signoff/t42`` started at 21:12 and had not ended when this
record was written (drc and the clock, routing and layout checks were still
running). Of the checks that had ended:

- lock, size, structure, design, placement, crossings, grid, macros,
  bench, coverage, gatesim, parasitics, corners, rtl, equiv, mutants and
  lvs passed;
- slack FAIL, 46 of 59 items: setup -50.9 ps at SS in func (1,452 of
  14,006 endpoints, worst the controller's ``wr_valid[7]`` into channel 7),
  hold -22.7 ps at FF in func and capture (123 endpoints, event stage 0 into
  the log's ``log_addr``) and -6.7 ps at TT (6), shift hold -33.6 ps at FF
  (99) and -16.5 ps at TT (13), output hold in shift at the plaintext
  outputs -14.1, -37.2 and -50.9 ps at SS, TT and FF (145, 532 and 863 of
  5,132); the output hold in func at FF and the shift hold at SS that run
  22 missed now pass, so their pending rows were removed, and the new
  misses have rows of their own;
- electrical OPEN: one pin, ``wire29790/A``, at 356 ps of slew against 320
  ps in every mode and corner (run 22: 13 pins);
- power stopped with "there is no file
  build/signoff/mee_channel/report.json", since the top's configuration
  reads the channel's sign-off report from that folder and the channel's
  run had been given ``--out build/signoff/ch42``; ir stopped with it.
  ``build/signoff/mee_channel`` was then made a link to that folder and
  ``--only power,ir --out build/signoff/t42-power`` was started: power
  passed there (5 of 5 items, each channel counted at its own run's 69.62
  mW), and ir was still running when this record was written;
- routing passed (6 of 6), after 1,721 s of the full run.

So this top's sign-off verdict is not known from this record; with slack
failing it cannot be PASS.

``make -j3 handoff-views CHANNEL_OUT=build/ch39 TOP_OUT=build/t42`` wrote
both levels' views by 21:16, and ``make handoff`` with the same variables,
which reads them back, ended with status 0 at 21:20. Its timing sessions
report on the views, not against a target: the channel's at SS reads
-5.8 ps at ``wr_valid`` in func and capture and hold +2.3 ps at FF; the
top's at SS reads -263.3 ps at ``scan_out`` (132 pins), -17.2 ps at
``ring_out_data`` and -10.1 ps at ``ring_out_valid`` in func, and the top's
Liberty has no shift arcs, so every pin is untimed in shift, as the
integration notes say.
