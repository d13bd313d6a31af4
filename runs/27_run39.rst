Run 39: four RTL defects mended, and both levels rebuilt from the new RTL
=========================================================================

Four defects were reproduced in simulation of the RTL after run 38, with
layouts of both levels already built. They are mended together at commit
95122d3 (findings R35 to R38), and run 39 starts both levels again from that
RTL, since the build folder of runs 37 and 38 was lost with its machine.

The defects and their mends
---------------------------

**Refused writes overran the write buffer (R35).** The write path's
``wr_room`` was ``~order_full``, read from the line queue's pointers before
the line entering the queue in the same cycle. The counter stage reports its
request done in that same cycle, so the intake raised ``req_ready`` with four
lines already in the write path. A read or a write that takes a pad job is
held off for that cycle by ``pad_start_ok``, but a refused write takes no
job, so a fifth write was accepted and its data written into the slot of a
write still waiting for its MAC. The read path's ``rd_room`` was built the
same way. Both flags now count the line taken in the cycle.

**Write streams at 26 cycles a line (R36).** The staged pads of a write were
released with its second beat, and the next line's pads, read back from the
pad SRAMs one per cycle with the read path first, reached the staging
registers six cycles later: a loop of 26 cycles, one more than the job
spacing, so the line queue filled and ``wr_room`` held ``req_ready`` low.
The pads are now released with the first beat. The next line's first pad
reaches a staging register two cycles after the release at the earliest,
after the second beat has been registered, so the loop is 25 cycles.

**A ring reset with clk stopped repeated a node-0 write (R37).** The ring
head's core side copied the ring side's request level while
``ring_reset_core`` was high. That synchronized reset released at the same
``clk`` edge at which the request synchronizer, which has no reset and holds
its level while ``clk`` is stopped, first showed a level sampled after the
ring reset, so the core side only ever copied the stale level. One flop now
keeps the core side following for one more edge.

**Test entry left secrets for scan (R38).** The entry reset cleared only
registers with a reset branch. In reset, the write buffer's slots are now
filled with zeros through the fill port, the write-data port register,
``pt_data``, the MAC operand, the stored and checked MACs and the MAC word
load zeros, the ring head drops a write's data once the core has taken it,
and the pad SRAMs are written with zeros one entry a cycle, which takes 129
cycles, so the entry reset is held for 256 cycles instead of 32.

Bench cases, before and after
-----------------------------

Each case was run on the RTL before commit 95122d3 with the new benches
(sign-off's bench check, or the harness for the last row) and on the
commit's RTL:

.. list-table::
   :header-rows: 1

   * - case
     - before the mends
     - after
   * - channel ``overflow`` (four refused writes behind a waiting write; every
       test checks ``req_ready`` against the buffers' occupancy)
     - BENCH FAIL, "req_ready high with 4 writes in the write buffer"
     - BENCH PASS
   * - channel ``write_stream`` (250 counter-hit writes back to back)
     - BENCH FAIL, 25.87 cycles a line
     - BENCH PASS, 25.00 (``bench_write_line_cycles``)
   * - top ``ring_reset_stop``
     - BENCH FAIL, "byte 2 of packet 17 is 0a, expected 09" (a second pop)
     - BENCH PASS
   * - top ``entry_wipe`` (``pt_data`` in test mode)
     - BENCH FAIL, plaintext on ``pt_data`` in channel 0
     - BENCH PASS
   * - harness ``tests/unit/entry_wipe`` (2,393 places inside the design)
     - 577 places not zero in test mode (seed 11)
     - 0 (seeds 11, 12 and 13)
   * - channel ``core_reset`` check of ``pt_data`` (every test)
     - BENCH FAIL in ``keys``, ``reset``, ``reset_min`` and ``ring``
     - BENCH PASS

At commit 95122d3 the channel bench passes 20 of 20 items and the top bench
17 of 17. Coverage is 99.83% of lines and 99.869% of branches in the channel,
99.865% and 99.89% at the top. The mutant runs pass their bars: 28 of 30
(19 of 20 in control logic) in the channel and 29 of 30 (19 of 20) at the
top. The channel's survivors 22 and 105 cannot be told apart at any port,
and survivor 23 (the wipe's address bit 6 stuck at 0) is caught by the
``entry_wipe`` harness, which was checked by applying the change by hand;
``tb/README`` gives each reason. The datapath and infrastructure unit
benches were brought to the new release timing and entry length and pass.
``make xcheck`` passes at both levels.

Not run: a gate-level scan shift after test entry, which would show on a
netlist that no chain unloads a secret. The full-rate read latency quoted in
the specification (26 cycles from the second read-data beat) was not
measured again; the read path's timing is unchanged by these mends.

Layout
------

The channel is ``make gds LEVEL=mee_channel OUT=build/ch39`` at commit
95122d3, eight threads pinned. Its stages read, against run 37 (the RTL
before the mends):

.. list-table::
   :header-rows: 1

   * - stage (flow's own reading, setup at SS and hold at FF)
     - run 37
     - run 39
   * - placement
     - not recorded
     - -1.4 ps, 54% utilization (20,695 um²)
   * - clock stage, after repair
     - -11.5 and -40.2 ps
     - -7.4 and -32.3 ps, 57% (21,835 um²)
   * - shift hold stage, hold at FF
     - not recorded
     - +5.0 ps
   * - global route, before repair
     - -65.2 and -18.7 ps
     - -69.2 and -23.4 ps, no overflow
   * - global route, after repair and incremental route
     - -44.9 and -2.8 ps
     - -52.9 and -3.8 ps (261 hold buffers)

The worst setup endpoints at the clock stage and at global route are the
counter cache's ``wb_data`` and the intake's read-after-write table, as in
run 37; the new reset gates on the write-data port register do not show
among them. The detailed route took 1 h 0 min at eight threads (peak
37.6 GB) and ended with no violations and 837,773 um of wire (run 36:
863,647 um). ``make route`` stops there, and ``make gds`` was started on the
routed database afterwards.

On the ECO stage's extraction the routed channel reads -86.6 ps of setup at
SS (total -5.29 ns) and +0.6 ps of hold at FF (runs 37 and 38: -79.4 ps and
-5.0 ps), worst at the read path's ``beat_data[277]`` behind ``rd_data``.
The first ECO round's functional session resized 595 cells, added 16
buffers and 294 hold buffers, and estimates -22.3 ps after them; its
shift session and route had not ended when this record was written.

Sign-off of the routed database
-------------------------------

With the pending rows narrowed to the items that they name, sign-off's slack,
clocks and electrical checks were run on the routed database before the ECO
rounds (``signoff run signoff/mee_channel.toml -D channel=build/ch39s
--only slack,clocks,electrical``, where ``build/ch39s`` links ``final.odb``
to the routing stage's database). It is not the database that the flow
signs off, which is the third ECO round's:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 437 s
           fail slew/func/SS: 5 pins over; worst _6651_/A2 0.345 ns (at most 0.32), _6647_/A2 0.345 ns (at most 0.32)
           fail slew/shift/SS: 5 pins over; the same pins
           fail slew/capture/SS: 5 pins over; the same pins
   OPEN  slack        55 of 57 items passed, 438 s
           fail setup/func/SS: -0.090305 ns (at least 0), rd_data[277] to u_datapath.u_read_path/beat_data[277]$_DFF_P_/D; 397 of 24073 endpoints miss, by 6.612 ns in all
           fail setup/capture/SS: -0.090305 ns, the same path; 397 of 24066 endpoints miss

Every other slack item passes under the narrowed rows, among them hold at FF
in func (+0.6 ps) and in shift (+1.3 ps). The slew misses are not on the
pending list, so on this database they fail sign-off; the ECO rounds'
repair has not yet run on them. The clocks check passed 24 of 24 items
(1,735 s). The run ended SIGNOFF FAIL on the electrical check alone, with
slack open. No sign-off of the top was run in this session, because
no top of run 39 was routed.

The top is ``make top-hold CHANNEL_OUT=build/ch39 TOP_OUT=build/t39
ABSTRACT_SOURCE=cts``, on the channel's clock-stage views, with the event
log's centre stage of commit 61e6d05 placed for the first time. Placement
read +48.1 ps of setup at SS (run 38: +1.3 ps). The clock stage repaired
setup from -49.9 ps (event stage 7's ``evt_valid_out``) to +4.7 ps at SS
(run 38: -41.0 ps on the controller's ``rd_data`` pins, on routing-stage
views). Its hold repair found 6,033 endpoints under the margin, worst -97.1 ps
at the event log's capture registers' scan inputs (``capture_addr[4][27]``),
and stopped at the buffer limit (RSZ-0060) after 4,744 buffers with -69.3 ps
at SS and -63.1 ps at FF left, worst at ``capture_addr[6][23]``'s scan
input (run 38: +14.8 ps at FF with 1,165 buffers). The flow's functional
constraints leave ``scan_en`` free, so these are chain links into the log's
capture registers timed on the functional clocks. The worst path in the
stage's report (``cts_paths.txt``) runs from the centre stage's
``log_code[27]``, clocked at 820.4 ps at SS, through one hold buffer into
``capture_addr[6][23]``'s scan input, clocked at 966.2 ps: the centre stage
sits 146 ps earlier on the tree than the log that it feeds, and the chain
joins them. The same report shows functional hold paths from the far event
stages into the counters. The tree's placement of the centre stage was not
read further. The
shift hold stage then read +15.0 ps at FF (1,679 buffers) and +37.3 ps at
SS. This is a new finding (R39), open. The top cannot be routed beside the channel's
detailed route in this machine's memory, and a top on clock-stage views is
not the one that is signed off.

The channel's ECO rounds and final database
-------------------------------------------

``make gds LEVEL=mee_channel OUT=build/ch39`` went on through the three ECO
rounds on the routed database. Each figure below is the flow's own reading
on the ECO stage's extraction (setup at SS, hold at FF, functional mode):

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold at FF (ps)
     - what it did
   * - routed, before the first round
     - -86.6
     - +0.6
     -
   * - first round, functional session
     - -22.3 (estimate)
     -
     - 595 cells resized (513 of them to another threshold voltage), 16
       buffers, 294 hold buffers
   * - first round, shift session
     -
     - +9.3 (shift)
     - 78 shift hold buffers; detailed route of 2,505 nets, 36 min, no
       violations
   * - second round, before
     - -47.9
     - +4.0
     - the first round's estimate of -22.3 ps routed to -47.9 ps
   * - second round, shift session
     -
     - +9.4 (shift)
     - 12 shift hold buffers; detailed route of 1,421 nets, 38 min, no
       violations
   * - third round (threshold-voltage swaps)
     - -42.2 before, -23.7 after
     - +4.4
     - 229 swaps in the first pass, none in the second (8 cells held by
       their hold slack)
   * - third round, slew step (commit 3882d8c)
     - -23.4
     - +4.5
     - 5 pins over 320 ps at SS (0.341 to 0.343 ns, the clock-mux selects
       behind one NAND2) came to none, with that one driver swapped
   * - final database (``finish.log``)
     - -23.4 (173 endpoints, -1,375 ps in all)
     - +4.5
     - 57% utilization

The second round's functional session log was overwritten when the build
was resumed in a fresh checkout, whose scripts were newer than every build
product: the second and third rounds followed file dates, not the content of
their inputs (mended at commit 81a6e8b), and the resumed build restarted
the second round's functional session and the third round's swaps before
it was stopped. Neither database was rewritten; the third round's log above
was read before it was overwritten.

The worst path of the final database runs from ``wr_valid`` (input budget
530 ps) through its two hold buffers and nine buffers of its fan-out to the
counter cache's ``wb_data[95]``, whose clock arrives 55.6 ps ahead of the
reference at SS (327.7 against 383.3 ps).

Sign-off of the channel's final database
----------------------------------------

``signoff run signoff/mee_channel.toml -D channel=build/ch39 -j 6`` on the
final database:

.. code-block:: text

   OPEN  slack        55 of 57 items passed, 1355 s
           fail setup/func/SS: -0.026644 ns (at least 0), wr_valid to u_counter_stage.u_counter_cache/wb_data[95]$_DFFE_PP_/D; 223 of 24073 endpoints miss, by 2.018 ns in all
           fail setup/capture/SS: -0.026644 ns, the same path; 223 of 24066 endpoints miss
   FAIL  record       15 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_write_line_cycles
           fail excepted_endpoints: 310, recorded as 302 (within 0.02)
           fail synth_cells: 1.0491e+05, recorded as 1.0259e+05 (within 2.05e+03)
           fail wire_length_um: 8.393e+05, recorded as 8.6674e+05 (within 1.73e+04)
   SIGNOFF FAIL mee_channel (not signed off): 27 passed; failed: record; open: slack

Every other check passed: among them electrical 19 of 19 (the slew step's
pins), drc, lvs, routing, equivalence, gate-level simulation, ir, power,
coverage and mutants. Hold reads +6.6 ps. The record check compares the
run's figures with ``runs/signoff.csv``, which held run 37's; the run was
repeated with ``--record``, which wrote run 39's figures into
``runs/signoff.csv`` (synthesis 104,910 cells, 839,296 um of wire, 310
excepted endpoints, power 69.62 mW, setup -26.6 ps at SS, hold +6.6 ps).
The console output of that second run, with its verdict, was lost with the
build folder (below), so its verdict is not recorded here.

The top on the channel's final views
------------------------------------

``make top-gds CHANNEL_OUT=build/ch39 TOP_OUT=build/t40`` at commit 81a6e8b
placed the top on the channel's clock-stage views and took the final
database's views, each corner written in a session of its own, from its clock
stage on. The flow's own readings:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - what it did
   * - clock stage, before repair
     - -35.1
     - -88.7 at SS, -65.9 at FF
     - 673 endpoints under the hold margin
   * - clock stage, after repair
     - +7.3
     - +34.0 at SS, +14.2 at FF
     - 1,771 hold buffers; the repair ended below its buffer limit
   * - shift hold stage
     -
     - +14.7 at FF, +37.5 at SS
     - 113 endpoints, 173 buffers
   * - global route, after repair
     - -67.1
     - +8.7 at FF
     - 87 hold buffers, 46 slew buffers

So finding R39 closes at the clock stage on the final views. The top flow
repairs only slew and hold after its clock stage, and global route read 298
endpoints under zero at SS on the merged estimate: 205 of them the
controller's ``rd_data`` ports into the channels' pins (worst -16.7 ps), 31
the channels' ``evt_addr`` into the event stages' ``evt_addr_out`` (worst
-67.1 ps, channel 7's ``evt_addr[30]`` through eight wire repeaters, about
760 ps, into a register of event stage 7 clocked 805 ps from the root), four
``evt_code_out`` (-50.7 ps), and single paths from ``wr_fill`` (-30.7 ps),
``wr_valid`` (-27.7 ps), ``req_valid`` (-15.5 ps), ``req_addr`` (-13.6 ps),
the ring head's ``read_data`` (-11.7 ps) and the test-entry synchronizer to
``evt_valid_out`` (-46.6 ps). Detailed routing had started when the build
folder, with the channel's final database and this top, was lost with the
session's machine. No sign-off of this top was run.
