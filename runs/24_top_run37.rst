Top run 37: the top on run 37's final channel views
====================================================

Run 37's top (``build/t37``) is built by ``make`` from committed files on the
views of run 37's final channel database, the third ECO round's:

.. code-block:: text

   make abstract CHANNEL_OUT=build/ch37
   make top-gds CHANNEL_OUT=build/ch37 TOP_OUT=build/t37

It is the first top since run 22 to get past its clock stage, and the first
with the channel's north budgets that carry the top's derate term (finding
R22), the clock stage's wire estimate of finding R30 and the phase-side
chains of finding R24. Placement ran on run 37's clock-stage views
(``views_cts``), as the flow does, and every later stage on the final ones.

Placement: the low tie cell
---------------------------

Run 22 left the channels' ``chan_id`` bits that are 0 on one TIELOx1 (5.4 ns
of slew, pending row ``mee_top:electrical``), and the flow had since put the
low tie's repair first, on the reading that run after the high tie's repair
it split nothing. The first placement of run 37 again inserted only the 47
high ties. On the grid database alone, ``repair_tie_fanout`` on the low tie
inserted 20, so the cause was earlier in the placement script: the low tie
also drives the test enable of the phase groups' clock gates, so the script
held it with the clock muxes and their gates (``set_dont_touch``), and the
repair skips a held instance. Tie cells are no longer held with the clock
cells (commit 277280e):

.. code-block:: text

   Clock muxes and their gates held: 16
   [INFO RSZ-0042] Inserted 16 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0042] Inserted 47 tie TIEHIx1_ASAP7_75t_L instances.
   worst slack max 24.08

(17 cells held before, setup +11.3 ps at placement.)

Clock stage, shift hold and global route
----------------------------------------

The channel's views were written each in a session of its own (``make
abstract``). Two sets written from the same database in different sessions
list their check arcs in a different order but hold the same 13,416 values.

.. list-table::
   :header-rows: 1

   * - stage
     - run 22
     - run 37
   * - clock stage, targets at SS (clk, ring_clk)
     - 1,059 and 867 ps
     - 845.2 and 824.8 ps (551.4 and 537.5 ps at FF)
   * - clock stage after repair, setup at SS
     - -83.5 ps
     - -14.2 ps (total -0.11 ns), worst an event stage into the event log
   * - clock stage, hold at SS and FF
     - +12.0 and -24.7 ps (4,696 buffers, RSZ-0060)
     - +20.8 and +5.0 ps (1,694 buffers)
   * - shift hold stage at FF, before and after
     - -89.8 and -65.0 ps (10,348 buffers)
     - -79.6 and +15.0 ps (113 buffers); +37.9 ps at SS
   * - global route, setup at SS and hold at FF before repair
     - (hold +2.5 ps)
     - -93.5 and -10.7 ps; no overflow
   * - global route, hold at FF after repair
     - +2.5 ps, 20 buffers
     - -0.3 ps, 50 buffers

Finding R24's phase-side chains took shift hold from 10,348 buffers to 113,
and R30's wire estimate brought the clock stage's setup from -83.5 to
-14.2 ps.

The global route's setup miss (read in a session of its own on ``groute.odb`` with the
routing stage's own commands, total -7.33 ns) is on the top's own logic, not
on the controller ports:

.. code-block:: text

   u_event_log.capture_code[6][0]$_DFFE_PP_/D                 -93.51
   g_event_stage[7].u_event_stage.evt_addr_out[23]$_DFF_P_/D  -83.00
   u_event_log.capture_addr[6][32]$_DFFE_PP_/D                -59.98
   g_event_stage[0].u_event_stage.evt_addr_out[8]$_DFF_P_/D   -59.81
   g_channel[7].u_channel/req_valid                           -28.94

The worst path leaves event stage 6 with its clock at 1,183.7 ps at SS and
reaches the event log at the die's centre through three BUFx16f wire
buffers (217 ps), with the log's clock at 1,005.8 ps: 178 ps of the top's
own clock spread stand against it (163 ps at the clock stage). Both arrivals
are about 250 ps later than at the clock stage, so the global route's
estimate puts more delay on the clock trunks than the clock stage's. At FF
the controller ports' reference (the top's registers) reads 678.8 ps and a
channel's clock pin 568.2 ps, so a channel's registers (212.5 ps inside it)
run about 100 ps after the reference. The routing stage repairs no setup.

Detailed route
--------------

The detailed route (10 threads) started at 18:21 and ended its first
iteration at 19:45 with 13,587 violations (run 22: 10,408 after the first
pass and none at the end, 52 min in all). Its second iteration had reached
30% with 10,011 violations at 20:17, after which this record was closed.
The route was left running; ``make top-gds`` goes on to the finishing stage
and the GDS if it ends. Nothing after global route has been read, and the
top has no sign-off on run 37's channel.

Next
----

- Read the routed top's extraction (finishing stage) for setup at SS and
  hold at FF, and run sign-off on it, leaving out ``drc`` until the rest
  passes.
- The top's own event paths: the event stages and the event log's capture
  registers are 178 ps apart in clock at global route; balance them at the
  clock stage (their taps), or give the routing stage a setup repair.
- The channels' clock pins against the ports' reference at FF (about
  100 ps) on the routed extraction (finding R30).
