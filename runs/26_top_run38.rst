Run 38: the channel of run 37 rebuilt, and a top routed on its routing-stage views
==================================================================================

The build folder was lost again between sessions, so run 37's channel was
rebuilt from synthesis by ``make gds LEVEL=mee_channel OUT=build/ch37`` at
commit 28615ae (no channel input has changed since run 37's). The top of
run 38 was built by ``make`` on that channel's views, taken from the
routing stage's database before the ECO rounds
(``make top-final CHANNEL_OUT=build/ch37 TOP_OUT=build/t38r
ABSTRACT_SOURCE=route``), so that a routed top with the clock stage's select
buffers (commit 28615ae) and the routing stage's new estimate (commit
4517e58, below) could be read in the same session. Such a top is not the
one that is signed off: its channel views miss the ECO rounds' repairs at
the north pins, and sign-off reads the final channel.

The channel, again
------------------

Each figure repeats run 37's to the tenth of a picosecond:

.. list-table::
   :header-rows: 1

   * - stage (flow's own reading)
     - run 37
     - run 38 (the same commit's channel, rebuilt)
   * - clock stage, setup at SS and hold at FF after repair
     - -11.5 and -40.2 ps
     - -11.5 and -40.2 ps
   * - global route before repair, setup at SS and hold at FF
     - -65.2 and -18.7 ps
     - -65.2 and -18.7 ps
   * - global route after repair
     - -44.9 and -2.8 ps
     - -44.9 and -2.8 ps
   * - routed, on the ECO stage's extraction
     - -79.4 and -5.0 ps
     - -79.4 and -5.0 ps
   * - first ECO round's functional session
     - 464 cells added, 566 resized, 1,713 nets changed
     - the same

The machine was faster this time: the detailed route took 1 h 38 min at
eight threads (``DRT-0267``: 10 h 46 min of processor time, peak 37.5 GB),
against 3 h 0 min for run 37's, and its first iteration 20 min against
36 min 49 s. Synthesis to the start of the routing stage took 18 minutes,
and that stage's global route and repair about 42 minutes.

The top's global route read its clock trees twice as heavy as drawn
--------------------------------------------------------------------

In run 37's top the clocks at global route arrived about 250 ps later than
at the clock stage, and the event stages and the event log's capture
registers about 178 ps apart (:doc:`24_top_run37`). The clock stage gives
the trees and chains a rule of three times the minimum spacing and times
their wires at 0.09 fF/um, the extraction rules' figure at that spacing.
The routing stage's ``estimate_parasitics -global_routing`` takes each
layer's own capacitance for every wire (0.147 to 0.189 fF/um on M4 to M7 in
the platform's settings) and scales only the resistance of a wider rule;
the spacing of a rule does not enter (OpenROAD's ``MakeWireParasitics::layerRC``,
read in its source). Written out with ``-spef_file``, a spaced clock net's
capacitance at global route was 1.8 to 2.0 times its estimate with the
spaced capacitance on every layer (``shift_clk1_tree_0_0_1_net_2``:
2.661 fF against 1.450 fF).

So the routing stage (commit 4517e58, ``flow/top_route_parasitics.tcl``)
now estimates the global route twice, once with each layer's capacitance
and once with 0.09 fF/um on every layer, resistance unchanged, and
``scripts/merge_spef.py`` takes the second estimate's section for each net
under the clock_wire rule (1,443 nets) into the first; both corners read the
merged file. The script stops on a listed net without a section in either
file (tried with a made-up net name) and on a section without its end.
``read_spef`` replaces every net's parasitics, so a file of the clock nets
alone left 55,718 drivers without any (seen in a trial with
``report_parasitic_annotation``); the merged file leaves none.

On the trial database of :doc:`25_top_select_slew` (run 37's top
placement, the channel's clock-stage views, the select buffers), read in
the same session before the routing stage's repair:

.. list-table::
   :header-rows: 1

   * - global route (trial)
     - each layer's capacitance
     - spaced clock wires at 0.09 fF/um
   * - setup at SS
     - -139.2 ps
     - -123.3 ps
   * - hold at SS and FF
     - -19.9 and -42.6 ps
     - +3.8 and -26.0 ps

The FF hold left in the trial is on the controller inputs into the
channels (``req_valid``, ``wr_data``), where the clock-stage views carry
about 40 ps more latency than the routed channel's. With the merged
estimate the routing stage's hold repair inserted 183 buffers and left
-26.0 ps there (RSZ-0064).

A setup repair at this point was tried on the same database, limited to the
worst tenth of the failing endpoints (``-repair_tns 10``): it took setup at
SS from -123.3 to -54.3 ps in about 20 minutes and then stopped with
``[ERROR GRT-0232] Routing congestion too high`` in its own incremental
route, so it is not in the flow.

Run 38's top
------------

Built by ``make`` at commit 4517e58 on the routing-stage views:

.. list-table::
   :header-rows: 1

   * - stage (flow's own reading)
     - run 38's top
     - run 37's top (final channel views, old estimate)
   * - placement, worst setup slack
     - +1.3 ps
     - +24.1 ps
   * - clock stage: targets at SS and FF
     - 845.2 and 551.2 ps (tap means spread 17.6 ps at SS)
     - 845.2 ps at SS
   * - clock stage after repair: setup at SS, hold at SS and FF
     - -41.0 ps (849 endpoints, total -5.90 ns, all on the controller's
       ``rd_data`` pins into the channels), +36.7 and +14.8 ps (1,165 hold
       buffers)
     - -14.2 ps, hold +5.0 ps at FF (1,694 buffers)
   * - shift hold stage at FF and SS
     - +14.9 ps (180 buffers) and +38.6 ps
     - +15.0 ps (113 buffers) and +37.9 ps
   * - global route before repair (merged estimate): setup at SS, hold at FF
     - -134.8 and -4.9 ps, no overflow
     - -93.5 and -10.7 ps (each layer's capacitance)
   * - after the routing stage's hold repair
     - hold +8.6 ps at FF (120 buffers), +32.9 ps at SS
     - -0.3 ps at FF (50 buffers)

The routing-stage views put the same clock latency in the channel as the
final ones (the taps' targets are equal to the tenth of a picosecond), but
not the ECO rounds' repairs of the channel's north paths, so the ``rd_data``
pins read about 27 ps worse at the clock stage than on run 37's final
views.

At global route, read with the routing stage's own merged estimate in a
session of its own (``report_tns``: -55.73 ns at SS), the worst endpoints are
the event log's capture of event stage 6 (-134.8 ps into
``capture_code[6][1]``), event stage 7's inputs from its channel (-79.7 ps)
and then the ``rd_data`` pins (-69.1 ps and below). The worst path's clock is
now what the clock stage built: the launch tap arrives at 947.0 ps and the
capture tap at 824.8 ps at SS (late and early), and the 122 ps between them
are mostly the two 5% derates on the 900 ps of clock that a stretch and the
centre do not share. The data path takes 834 ps after the clock-to-output:
two hold buffers (105 ps) that serve another load of the same register, the
log's decode, and the wire to the centre through three repeaters. The clock
stage's setup repair cannot see the wire as the global route draws it, and a
setup repair at global route stopped on GRT-0232 (above).

The event log's centre stage (commit 61e6d05)
---------------------------------------------

So that path leaves the cycle that it cannot fit: each channel's events pass
a second register stage at the centre, ahead of the log only (instances
``u_event_log_stage[c].u_stage``, which the clock stage's centre list
already takes in with ``u_event_log*``), and the log takes every channel's
events one cycle later; the counters keep the first stage. The top's bench
(15 of 15 items), coverage (3 of 3) and mutant run (3 of 3, the same two
survivors in the phase generator, the second now numbered 106) passed on it
in a separate work tree, and the CI passed from a clean clone of the commit
(14 passed, 0 failed in 1,081 s). It has not been synthesized into a placed
or routed top yet.
