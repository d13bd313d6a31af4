Run 41: run 40 built again from an empty folder, and its top
============================================================

The build folder of run 40, with the channel's final database and the top
in detailed routing, was lost before this run. Run 41 builds both levels
again from the RTL of commit 95122d3 with the flow of commit 60bf5d4, which
differs from run 40's (commits 81a6e8b and 01830de) in documents only, on
the same kind of machine, eight threads pinned for the channel and the
flow's own counts for the top (four, and ten for its routing stage and
finishing).

The channel
-----------

``make gds LEVEL=mee_channel OUT=build/ch39`` from an empty folder (synthesis
at 15:35, GDS written at 20:01, 4 h 26 min). Every stage that was read
repeats run 40 to the tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - stage (flow's own reading, setup at SS and hold at FF)
     - run 40
     - run 41
   * - placement
     - -1.4 ps, 54% (20,695 um²)
     - -1.41 ps, 54% (20,695 um²)
   * - clock stage, after repair
     - 57% (21,835 um²)
     - 57% (21,835 um²)
   * - routed, on the ECO stage's extraction
     - -86.6 and +0.6 ps
     - -86.6 and +0.6 ps (detailed route 1 h 14 min, wire 837,773 um)
   * - first ECO round
     - 595 resized, 16 buffers, 294 hold buffers; 78 shift hold buffers
     - the same (+9.3 ps of shift hold at FF after it)
   * - second ECO round
     - -47.9 and +4.0 ps before; 362 resized, 12 buffers, 11 pin swaps,
       14 hold buffers; 12 shift hold buffers, 1,421 nets routed
     - the same
   * - final database (``finish.log``)
     - -23.4 ps and +4.5 ps, 57% (22,113 um²)
     - -23.4 ps and +4.5 ps, 57% (22,113 um²)

``make final-checks LEVEL=mee_channel OUT=build/ch39`` gives run 40's
result: the clock report passes in every mode at SS and FF, SLVT 3,812 of
106,467 cells (3.6%), and the floorplan check fails only on utilization
0.573 against its window of 0.47 to 0.57.

``signoff run signoff/mee_channel.toml -D channel=build/ch39 -j 6 --out
build/signoff/ch41`` on the final database (47 min, beside the top's clock,
hold and routing stages):

.. code-block:: text

   OPEN  slack        55 of 57 items passed, 1260 s
           fail setup/func/SS: -0.026644 ns (at least 0), wr_valid to u_counter_stage.u_counter_cache/wb_data[95]$_DFFE_PP_/D; 223 of 24073 endpoints miss, by 2.018 ns in all
           fail setup/capture/SS: -0.026644 ns (at least 0), the same path; 223 of 24066 endpoints miss, by 2.018 ns in all
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN mee_channel (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, as in run 40, and the record check passed against
the figures that run 39's ``--record`` wrote: power 69.624 mW, hold +6.577
ps, wire 839,300 um, 104,910 cells at synthesis.

The top
-------

``make top-place TOP_OUT=build/t41 CHANNEL_OUT=build/ch39``, started once
the channel had passed its clock stage, placed the top on the channel's
clock-stage views by 16:38 and read +12.4 ps of setup at SS (run 40's
record: +15.9 ps, from the same flow and RTL). The placement report gives
22,585 logic cells, 4,087 added cells, 10,048 buffers in the north strip
and 7,938 taps; ``make top-image`` drew its picture.

``make top-gds CHANNEL_OUT=build/ch39 TOP_OUT=build/t41``, after the
channel's four final views were written side by side (each in a session of
its own, by ``make -j4`` on the four view files), built the top on them:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - what it did
   * - clock stage, before repair
     - -42.6 (run 40: -59.6)
     - -82.3 at SS, -66.4 at FF
     - 601 endpoints under the hold margin (run 40: 574)
   * - clock stage, after repair
     - +5.4 (run 40: +6.2)
     - +33.0 at SS, +14.8 at FF
     - 1,625 hold buffers (run 40: 1,700), below the buffer limit
   * - shift hold stage
     -
     - +14.9 at FF, +34.7 at SS
     - 128 endpoints, 188 buffers at FF (run 40: 105 and 155)
   * - global route, before and after its repair
     - -73.2 (run 40: -67.1)
     - -13.7 and +10.1 at FF
     - 25 slew buffers and 76 hold buffers; no setup repair

The detailed route started at 20:40 at ten threads (peak 21.7 GB) and ran
slower than run 22's (52 to 67 minutes in all):

.. list-table::
   :header-rows: 1

   * - pass
     - ended
     - violations at its end
   * - 0th
     - 21:23 (42 min)
     - 13,706 (run 22: 10,590), most of them end-of-line keep-outs and
       rechecks on M2 and spacing on M4
   * - 1st
     - about 22:18
     - 1,502
   * - 2nd
     - about 22:45
     - 998
   * - 3rd
     - running at 22:58, 222 at 80%
     -

This record was written at 22:58 while the third pass ran, shortly before the
session's end, which stops every run. The top has no routed database, no GDS
and no sign-off from this run; ``make top-gds`` with the same variables
restarts its routing stage from the shift hold stage's database.

Hand-off views
--------------

The channel's hand-off views were written from run 41's final database
(``make -j3`` on the channel's files of ``make handoff-views``, into
``build/handoff/mee_channel``). The top's views, and ``make handoff``, which
writes and reads back both levels, wait for the top's final database, so
no hand-off of run 41 has been read back.
