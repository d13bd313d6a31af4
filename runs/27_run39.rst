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
