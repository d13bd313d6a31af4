Top: run 21 judged to the end, and run 22
=========================================

Run 21's sign-off had been stopped before its constraint audits ended, its
flat timing had not run to the end and its shift-window IR had not run at all.
This pass ran all three on run 21's layout, then took the top's clock,
tie-cell and hold findings of run 21 into a new top build, run 22, on the
same grid database and the same channel views. The channel was not rebuilt.

Run 21 to the end
-----------------

A whole ``signoff run signoff/mee_top.toml -j 6 --record`` took 2 h 47 min,
most of it in the three constraint audits (the shift mode's alone about two
hours). It ends SIGNOFF FAIL, and every failure is the pending list's:
``sdc``, ``constrained`` and ``exceptions`` now find nothing, so the rows
that still named run 16's misses failed with "nothing fails under the
pending row". Those rows are gone.

.. list-table::
   :header-rows: 1

   * - check
     - run 21
   * - slack
     - setup -225.4 ps at SS (3,558 of 13,377 endpoints), hold -62.0 ps at
       FF, output hold -26.5 ps at FF, shift hold -135.5 ps at SS and
       -101.6 ps at FF
   * - electrical
     - 72 pins over 320 ps at SS, worst 10.1 ns behind one TIEHIx1
   * - clocks
     - clock-pin slew 89.5 ps at TT (at most 60) on 3 of 3,927 pins, the event
       log's capture registers; port skew passes
   * - sdc, constrained, exceptions
     - pass (34 of 35, 26 of 27, 3 of 4, the last item each time the stale
       pending row)
   * - drc
     - pass in the judged rules on 896 windows
   * - gatesim
     - test_mode fails on the final netlist (below)
   * - ir
     - 5.80% on VDD, 5.48% on VSS (at most 1.9%)
   * - levels
     - open, since the channel's run 18 is OPEN
   * - all others
     - pass

Flat timing (``make flat-timing``, both levels' final netlists with
sign-off's parasitics, one corner a session) ran on run 21 in two parts: the
first invocation finished func and was then stopped to keep memory for the
routing of run 22, and ``scripts/flat_timing.py --modes shift capture
--jobs 1`` ran the rest.

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - hold WNS (ps)
     - time (s)
   * - func
     - SS
     - -160.5
     - -2.7
     - 836
   * - func
     - FF
     - +116.4
     - -63.0
     - 862
   * - shift
     - SS
     - +647.8
     - -135.5
     - 1,438
   * - shift
     - FF
     - +771.5
     - -101.6
     - 1,404
   * - capture
     - SS
     - -160.5
     - -2.7
     - 811
   * - capture
     - FF
     - +116.4
     - -63.0
     - 729

Flat timing, which times the channels' own registers instead of their
Liberty views, reads setup 65 ps better than sign-off (-160.5 against
-225.4 ps). The cause of that difference has not been traced. Hold in shift
is the same as sign-off's.

The project's shift-window IR (``make shift-ir``, top part) gave 0.977% on VDD
and 0.940% on VSS in window 3, the worst, against the 2.375% that the top's
1.9% share allows at 1.25 times the window's power. Run 16 had 1.32%.

Mutant survivors
----------------

Three of the top's five survivors now have tests, written from the interface
specification, and the specification states what two of them rely on:

.. list-table::
   :header-rows: 1

   * - survivor
     - test
     - what it checks
   * - 24, phase 3's gate enable stuck at 1
     - ``scan_pause``
     - ``scan_en`` raised and lowered twice with ``shift_run`` low and the
       functional clocks stopped; no frame runs, so traffic and register
       reads in flight finish as predicted
   * - 93, a register write issued without waiting for the previous one
     - ``clock_stop``
     - with ``clk`` stopped, a second write to node 0 before the first has
       crossed is dropped (now in the register ring section)
   * - 95, a pop's cycle not counted as freeing the log
     - ``log_pop``
     - an event that reaches a full log in the cycle of a pop is logged and
       does not set overflow (now in the top registers section)

``signoff run --only mutants`` caught 29 of 30 in the general draw and 19 of
20 in control logic (28 and 17 before). Survivors 14 and 105 in the phase
generator stay: in RTL the chains do not exist and ``scan_out`` is tied low,
and 105 differs only when ``shift_run`` is high with ``scan_en`` low, which
the interface forbids. ``clock_stop`` caught mutant 93 on its own seed (9)
but not on seeds 10 to 16 in a trial outside sign-off, so that test depends
on its seed. The dropped write in ``clock_stop`` is what the design does, not
what a host would want, and nothing reports it.

Run 22
------

Each change answers a report of run 21:

- One TIEHIx1 drove 35 pins across the die, the reset stages' D and SETN
  among them (10.1 ns of slew). Placement now runs ``repair_tie_fanout`` for
  the high and then the low tie cell before global placement.
- Each phase's ICGx1 drove the first buffers of its tree and its centre
  branch, up to 100 um away, with 352 ps at its output at SS. A BUFx24 now
  stands beside each gate as the tree's root, as at the clock ports.
- Shift hold's worst paths ran between a ``ring_clk`` tap and a ``clk`` tap.
  In shift both take the same phase, and the ring taps had been sized to the
  ``ring_clk`` target (867 ps) and the others to ``clk``'s (1,059 ps):

  ::

      0.8792 ^ shift_clk0_centre_13/Y
      0.9642 ^ ring_clk_group_tap_centre_7_delay_1/Y    (7 stages)
      1.1386 ^ u_ring_head.posted[19]$_SDFFE_PP0P_/CLK  launch
      1.0171 ^ shift_clk0_centre_13/Y
      1.1350 ^ g_channel_stage_0__u_key_bus_stage_clk_tap_centre_7_delay_1/Y
      ...                                                capture, 13 stages

  Every tap is now sized to the later of the two targets. ``ring_clk``'s
  10 ns period has room for the extra latency.
- After routing, hold at FF had fallen 60 ps below the clock stage's figure.
  The top's routing stage (``flow/top_route.tcl``) now repairs slew and hold
  on the global route's estimate. Setup is not repaired there, since that
  had not finished a pass in seven minutes in run 20.

Run 22 ran from run 21's grid database with make's commands by hand, into a
folder of its own, while run 21's sign-off was running, and was then copied
into the top's build folder with its input hashes written as make writes
them.

.. list-table::
   :header-rows: 1

   * - stage
     - run 21
     - run 22
   * - placement, setup at SS
     - +5.5 ps
     - +40.7 ps
   * - clock stage after repair, setup at SS
     - -93.0 ps
     - -83.5 ps
   * - clock stage, hold at SS and FF
     - +17.7 and +1.4 ps (3,595 buffers)
     - +12.0 and -24.7 ps (4,696 buffers, RSZ-0060)
   * - shift hold stage, before and after (FF)
     - -146 and -109.0 ps (10,154 buffers)
     - -89.8 and -65.0 ps (10,348 buffers, RSZ-0060)
   * - global route, hold at FF before and after repair
     - no repair
     - +2.5 ps, 20 buffers
   * - detailed route
     - 10,408 violations after the first pass, 0 at the end, 52 min
     - 10,590 and 0, 67 min with sign-off sharing the machine
   * - final, the flow's own extraction (setup SS, hold SS and FF)
     - -76.5, -39.3, -35.3 ps
     - -25.9, -38.7, -36.8 ps
   * - cell area with the channels
     - 323,410 um² (76%)
     - 323,483 um² (76%)

Sign-off ran on run 22's folder (``signoff run signoff/mee_top.toml -D
top=build/r22_top -j 8 --record``, into a folder of its own) while run 21's
was ending, with the top bench's three new runs.

.. list-table::
   :header-rows: 1

   * - sign-off
     - run 21
     - run 22
   * - setup at SS, func and capture
     - -225.4 ps, 3,558 endpoints
     - -175.8 ps, 3,774 endpoints
   * - hold at FF, func
     - -62.0 ps, 194 endpoints
     - -48.6 ps, 237 endpoints
   * - output hold at FF, func
     - -26.5 ps, 1,214 outputs
     - -23.7 ps, 822 outputs
   * - shift hold at SS and FF
     - -135.5 and -101.6 ps (1,133 and 1,660 endpoints)
     - -78.9 and -73.4 ps (268 and 915 endpoints)
   * - slew
     - 72 pins, worst 10.1 ns
     - 13 pins, worst 5.4 ns
   * - clocks
     - clock-pin slew 89.5 ps at TT on 3 pins
     - clock-pin slew 70.8 ps at TT on 2 pins
   * - gatesim
     - test_mode fails on the final netlist
     - passes (below)
   * - mutants
     - five survivors
     - two survivors
   * - IR
     - 5.80% and 5.48%
     - 5.80% and 5.48%
   * - drc
     - pass on 896 windows
     - pass on 896 windows
   * - sdc, constrained, exceptions
     - pass
     - pass
   * - verdict
     - SIGNOFF FAIL, only on three stale pending rows
     - SIGNOFF FAIL, only on four stale pending rows (gatesim, sdc,
       constrained, exceptions), which are now removed

Flat timing of run 22 (``scripts/flat_timing.py --jobs 2 --out
build/flat_r22`` with sign-off's netlist and parasitics of run 22) gave
setup -110.1 ps at SS and hold -5.1 ps at SS and -49.7 ps at FF in func and
capture, and hold -76.2 ps at SS and -99.6 ps at FF in shift. The project's
clock report gives ``clk`` 1,035 ps of mean insertion with 159.3 ps of spread
at SS, ``ring_clk`` 1,055 ps, and the shift clocks 1,127 to 1,285 ps with 115
to 193 ps of spread (``make final-checks``). All 132 chains shift through the
final netlists (``make final-shift-sim``), and the shift-window IR is 0.977%
at worst, as in run 21, since the grid and the channels are the same.

The tie repair split only the high tie. The low one's loads, among them 12
of the channels' ``chan_id`` bits that are 0, still hang on one TIELOx1 with
up to 5.4 ns of slew. Run on run 22's grid database with the low tie first,
the same two commands inserted 20 low and 47 high tie cells, so the second
call found nothing to do after the first. The flow now repairs the low tie
first, but no run has yet been placed with that order.

The gate-level test_mode run passes on run 22's final netlist, but nothing
was fixed for it. After a shift of zeros each chain's registers alternate,
because SDFH has only QN, and the register behind ``ring_out_valid`` now
stands at an even position of its chain. The bench's reading that the ring
output is empty after a shift still holds only by that chance, and the
interface specification does not yet say what the ring output shows between
a shift and the ring reset.

Controller ports in shift mode
------------------------------

The setup misses of both runs are the controller inputs into the channels,
and each such input carries two to four BUFx2 hold buffers (about 25 ps
each at SS) that the shift hold stage put in. In shift mode the ports keep
their functional budgets, counted from the top's register at the phase's
mean arrival, while a channel captures them on its own phase tree. Sign-off's
shift hold report of run 22 at SS, times after the phase's edge:

::

    1.187   reference register at the mean arrival (input delay 0)
            wr_data[733] through its port buffer and two hold buffers, 79 ps
    1.025   g_channel[2].u_channel/shift_clk1
   -0.043   clock reconvergence pessimism
   +0.288   library hold time (the channel's shift tree and port register)
   -0.012   slack

The channel's port registers take the phase about 125 ps after the top's mean
register, so without the buffers each input would miss by about that much.
The flow's shift hold stage saw a larger gap (119 ps from the pin to its
reference and 349 ps of library hold), because with both corners loaded the
reference register is the one nearest the mean at SS and FF together. The
tree should give the top's own taps the channels' shift latency too, so that
the ports need no hold buffers in shift. This is finding R24 in the design
review.

Run 23, to the shift hold stage
-------------------------------

Run 23 tried that on run 22's placement: each stretch's mux copies take the
phase through a chain of seven BUFx12f from the phase's leaf (about 125 ps at
SS), and nothing else changed. It ran the clock and shift hold stages by hand
with make's commands. Functional timing of both hold databases was then read
with the func constraints at SS alone and placement parasitics.

.. list-table::
   :header-rows: 1

   * - after the shift hold stage
     - run 22
     - run 23
   * - shift hold endpoints before repair (FF)
     - 4,875
     - 755
   * - shift hold buffers
     - 10,348 (RSZ-0060)
     - 1,162
   * - shift hold at SS and FF after repair
     - -66.6 and -65.0 ps
     - +18.9 and +15.0 ps
   * - hold buffers in the design
     - 14,388
     - 5,228
   * - functional setup at SS, worst and total
     - -89.8 ps, -32.0 ns
     - -41.0 ps, -1.9 ns
   * - worst functional hold on a controller input (SS)
     - +74.3 ps
     - +26.5 ps

The worst setup path is still ``req_valid`` into the far channels, now 41 ps
short at this stage. Run 23's global route then read -51.5 ps of setup at SS
(run 22's -98.2 ps), and its detailed routing had not ended when this pass
closed, so it was stopped. The flow keeps the chain. Run 23 has not been
judged by sign-off, so the top's figures in the README and the pending list
stay run 22's.

Not run
-------

- The channel was not rebuilt and its sign-off was not run again. Its views
  are run 18's.
- Run 23 was stopped in detailed routing, and no run has been placed with
  the low tie cell first.
- The ECO stage on the routed database is not in the top's flow.
