Top: the clock muxes' select slew and the spread between taps
=============================================================

Run 37's top read -93.5 ps of setup at SS at global route on its own event
paths, between event stage 6 and the event log's capture registers, whose
clocks lay 178 ps apart (:doc:`24_top_run37`). This record traces that
spread to the clock muxes' select nets and follows the fix (commit 28615ae).

The trials here ran in a separate work tree on a copy of run 37's top
placement (built by ``make top-place`` at commit 25e06df, placement worst
setup slack +28.4 ps), with the channel's views written from run 37's
clock-stage database (``views_cts``: the LEF and the SS view as ``make``
writes them, the FF view by the same script in a session of its own). Those
views carry about 40 ps more clock latency than the final channel's, so the
figures compare the trials with each other and not with a routed top.
Their build folder was lost with the session; the figures below are the
ones read from the trials' logs and written down at the time.

What the paths show
-------------------

The clock stage's baseline (the committed flow at 25e06df) targeted
886.0 ps at SS and 596.5 ps at FF, and its taps' mean arrivals spread over
18.5 ps at SS. Before repair the clock stage read -129.2 ps of setup at SS,
and hold -121.1 ps at SS and -80.8 ps at FF; after repair +1.6 ps of setup,
and hold -84.5 ps at SS and -65.9 ps at FF, with 4,733 hold buffers. The
shift hold stage took shift hold at FF from -82.5 to +14.9 ps (919 buffers).
At global route: setup -113.5 ps at SS, hold -52.6 ps at FF, no overflow,
413 hold buffers.

The taps' mean arrivals agree, yet the paths between taps carry far more
than 18.5 ps. The event path of run 37's record (event stage 6 into
``capture_code[6][0]``, the centre tap) read in the clock stage's session
with the paths' full clock expansion:

- Each stretch's taps are fed through copies of the clock mux (an AND2
  copy of the functional side, whose B input hangs on the mux select net
  ``_03291_``, 65 copies; an AO21 copy of the phase side, whose A2 input
  hangs on ``select_shift``, 48 copies; two more select nets with 17 copies
  each). Each select net runs the whole die from one small driver (NAND2x1,
  INVx1, INVx8): 10 to 15 ns of slew before the stage's repair and 270 to
  340 ps after it.
- OpenSTA carries the worst slew at a cell's inputs to its output, so the
  slow select slew enters the clock path at each copy: the AO21 copy's
  B to Y arc read 77.5 ps late against 28.5 ps early. The launch register
  (event stage 6) read a late arrival of 980.6 ps and the capture register
  an early one of 812.3 ps, while the mean of the two, which the clock
  report and sign-off's arrival report give, stood at about 894 ps for
  both.
- The 5% derates add about 45 ps each way on the 900 ps of clock that two
  taps of different stretches do not share (they share only the root).

Fix (commit 28615ae)
--------------------

After the original muxes are removed, the clock stage gives each select
net one buffer (``BUFx4_ASAP7_75t_L``) at each stretch's leaf of copies, so
that the copies see a short, fast net: 36 buffers on the four select nets.
The same trial with the fix:

.. list-table::
   :header-rows: 1

   * - clock stage (trial, clock-stage channel views)
     - baseline
     - select buffers
   * - setup at SS before repair
     - -129.2 ps
     - -93.5 ps
   * - hold at SS and FF before repair
     - -121.1 and -80.8 ps
     - -83.7 and -65.5 ps
   * - after repair: setup at SS, hold at SS and FF
     - +1.6, -84.5 and -65.9 ps
     - +3.9, -49.7 and -55.5 ps
   * - event path into ``capture_code[6][0]``
     - -51.7 ps
     - -15.2 ps (AO21 copy 39.1 ps late; launch 958.8 ps, capture 826.9 ps)

What is left of the window between two stretches (about 132 ps) is mostly
the derate on the unshared clock. The channels' paths into the event
stages, for example event stage 7's ``evt_addr_out`` at -83.0 ps in run 37's
global route, cross the same copies, so the fix serves them too.

The fix changes the clock stage only. Neither trial was detail-routed, and
no top with the fix has been routed or signed off when this record was
written.
