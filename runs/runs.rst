Runs
====

One row a run that decided something, newest last. Setup slack is at SS
with placement parasitics, 5% derates and 30 ps of uncertainty, unless the
row says otherwise. Hold, overflow and DRC stay empty until a run has a clock
tree, global routing or a GDS.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cell area (um²)
     - record
   * - 1
     - channel
     - synthesis
     -
     -
     -
     -
     -
     - 11,300 plus 7,590 of SRAM
     - :doc:`01_first_synthesis`
   * - 2
     - channel
     - detailed placement
     - -2.2 (-202 before repair)
     - -4.0
     -
     -
     -
     - 19,530 (51%)
     - :doc:`02_channel_first_placement`
   * - 3
     - channel
     - detailed placement
     - +4.2
     - 0
     -
     -
     -
     - 19,479 (50%)
     - :doc:`02_channel_first_placement`
   * - 4
     - top
     - detailed placement
     - -702
     - -163
     -
     -
     -
     -
     - :doc:`03_top_first_placement`
   * - 5
     - channel
     - bench (RTL)
     -
     -
     -
     -
     -
     -
     - :doc:`04_channel_throughput`
   * - 6
     - channel
     - mutants (RTL)
     -
     -
     -
     -
     -
     -
     - :doc:`05_channel_mutants`
   * - 7
     - top
     - detailed placement
     - +12.8
     - 0
     -
     -
     -
     -
     - :doc:`06_top_stages`
   * - 8
     - channel
     - clock tree and repair, with 140 inferred clock gates
     - +1.3 (after repair)
     - 0
     - -24 at FF after 13,310 hold buffers
     -
     -
     -
     - :doc:`07_channel_clock_tree`
   * - 9
     - channel
     - clock tree, shift hold, global route and repair, no clock gates
     - +5.3 (global route)
     - 0
     - +33 at SS, +10.9 at FF (global route)
     - 0
     -
     - 21,346 (55%) after the tree
     - :doc:`07_channel_clock_tree`
   * - 10
     - both
     - coverage (RTL), channel mutants
     -
     -
     -
     -
     -
     -
     - :doc:`08_coverage`
   * - 11
     - top
     - clock tree trials on the channel's clock-tree views
     -
     -
     -
     -
     -
     -
     - :doc:`09_top_clock_tree`
   * - 12
     - channel
     - GDS and full sign-off (SIGNOFF FAIL, every miss in signoff/pending)
     - -12.0 (sign-off, SS)
     - -0.053
     - -2.8 at FF (sign-off)
     - 0
     - 0 judged (31,400 markers in rules that stock blocks break)
     - 13,624 (55.7%)
     - :doc:`10_channel_first_pass`
   * - 13
     - top
     - clock distribution and repair, on the channel's clock-tree views
     - -831 (after repair)
     - -31.8
     - -162 at FF (func), -1,304 at FF (shift)
     -
     -
     -
     - :doc:`11_top_first_pass`
   * - 14
     - top
     - global route of the placed top, south strip 16 and 32 um
     - +11.2 (32 um strip)
     - 0
     -
     - 5,134 (16 um), 0 (32 um)
     -
     -
     - :doc:`12_top_south_strip`
   * - 15
     - channel
     - sign-off again on run 12's layout, with crossing, retimed and latch entries (SIGNOFF OPEN)
     - -12.0 (sign-off, SS)
     - -0.053
     - -2.8 at FF (sign-off)
     - 0
     - 0 judged
     - 13,624 (55.7%)
     - :doc:`10_channel_first_pass`
   * - 16
     - top
     - GDS and full sign-off on the channel's final views (SIGNOFF FAIL, misses in signoff/pending)
     - -106.7 (sign-off, SS)
     - -26.5
     - -100.5 at FF in func, -1,669 at SS in shift (sign-off)
     - 0
     - see record
     - 323,252 with the channels (76%)
     - :doc:`13_top_full_pass`
   * - 17
     - top
     - clock tree with a root buffer after each mux, on run 16's placement
     - -100.7 (after repair)
     -
     - -72.3 at FF
     -
     -
     -
     - :doc:`13_top_full_pass`
   * - 18
     - channel
     - rebuilt from synthesis with the idle bit registered and larger repair margins; GDS and full sign-off (SIGNOFF OPEN)
     - -12.0 (sign-off, SS)
     - -0.023
     - -26.2 at FF (sign-off)
     - 0
     - 0 judged
     - 14,108 (57%)
     - :doc:`14_second_pass`
   * - 19
     - top
     - clock stage by hand on scratch copies: one tree per clock, taps, the centre's leaf
     - -55.4 (after repair)
     -
     - -98.8 at FF
     -
     -
     -
     - :doc:`14_second_pass`
   * - 20
     - top
     - placed on the channel's clock-tree views, clock tree and shift hold on its final views; stopped in the repair at global route
     - -80.1 (clock stage)
     - -13.1
     - -92.5 at FF, -185 at FF in shift
     - 0
     -
     -
     - :doc:`14_second_pass`
   * - 21
     - top
     - run 20's placement with the mux copies ahead of the tap chains; routed, GDS and sign-off (judged to the end in :doc:`15_top_run22`)
     - -225.4 (sign-off, SS)
     - -171.8
     - -62.0 at FF in func, -135.5 at SS in shift (sign-off)
     - 0
     - 0 judged
     - 323,410 with the channels (76%)
     - :doc:`14_second_pass`
   * - 22
     - top
     - run 21's grid with split tie cells, phase root buffers, one tap target and hold repair at global route; routed, GDS and sign-off
     - -175.8 (sign-off, SS)
     - -201.5
     - -48.6 at FF in func, -78.9 at SS in shift (sign-off)
     - 0
     - 0 judged
     - 323,483 with the channels (76%)
     - :doc:`15_top_run22`
   * - 23
     - top
     - run 22's placement with a chain ahead of each stretch's mux copies on the phase side; stopped in detailed routing (global route -51.5 ps at SS)
     - -41.0 (after the shift hold stage, func)
     - -1.9
     - +15.0 at FF in shift (shift hold stage)
     -
     -
     -
     - :doc:`15_top_run22`
   * - 24
     - top
     - a new placement on the channel's run-18 views with the phase-side chains and the low tie split first; detailed routing stopped for memory
     - -102.7 (global route)
     - -16.2 (clock stage)
     - +15.0 at FF in shift (shift hold stage, 1,573 buffers), -3.6 at FF in func (global route)
     - 0
     -
     -
     - :doc:`16_closure`
   * - 25
     - channel
     - synthesis to the north budgets with the top's derate term, scan_en buffered before the tree; stopped at global route
     - -158.2 (global route, before repair)
     - -64.9
     - -181.9 at FF (global route, before repair)
     - 0
     -
     -
     - :doc:`16_closure`
   * - 31
     - channel
     - clock stage from run 25's placement with LVT hold buffers and leaf parents moved to their leaves' centre; stopped in the routing stage's repair
     - -120.9 (global route, before repair)
     - -33.4
     - -136.7 at FF (global route, before repair)
     -
     -
     -
     - :doc:`21_channel_run32`
   * - 32
     - channel
     - the same without the move; stopped in the routing stage's first incremental route
     - -120.8 (global route, before repair)
     -
     - -81.6 at FF (global route, before repair)
     -
     -
     - 21,814 (clock stage)
     - :doc:`21_channel_run32`
   * - 33
     - channel
     - trial: leaf parents split across a macro, judged at global route
     - -168.5 (global route, before repair)
     - -28.9
     - -95.8 at FF (global route, before repair)
     -
     -
     - 21,833 (clock stage)
     - :doc:`21_channel_run32`
   * - 35
     - channel
     - synthesis with the counter cache's fill enable restructured (commit 18f180d), detailed routing clean; ECO stage's detailed route stopped; routing stage made again with a resistance-aware global route, stopped in detailed routing
     - -11.5 (clock stage); -114.3 (global route, after repair); -130.8 (routed, ECO stage's extraction); -44.9 (resistance-aware global route, after repair)
     - -0.05 (clock stage); -7.7 (global route, before repair); -55.7 (routed)
     - -40.2 at FF (clock stage); -50.6 at FF (global route, after repair); -30.0 at FF (routed); -2.8 at FF (resistance-aware, after repair)
     - 0
     - 0 (router)
     - 21,792 (clock stage)
     - :doc:`21_channel_run32`
   * - 36
     - channel
     - run 35's hold database through a routing stage with the resistance-aware global route (commit 321bd27), detailed routing clean in 1 h 25 min; its ECO stage (commit 49244f6) repaired func and was stopped in its detailed route when its machine was shut down, and its build folder was lost
     - -65.2 (global route, before repair); -44.9 (after repair); -79.4 (routed, ECO stage's extraction); +10.1 (ECO repair's estimate)
     - -18.7 (global route, before repair); -6.3 (routed)
     - -2.8 at FF (global route, after repair); -5.0 at FF (routed); shift -4.5 at FF and -3.8 at SS (routed)
     - 0
     - 0 (router)
     -
     - :doc:`22_channel_run36`
   * - 37
     - channel
     - the channel from synthesis with ``make gds`` (commit aca095e), repeating runs 35 and 36 to the tenth of a picosecond through the routing stage (detailed routing clean, 3 h 0 min); its ECO stage's first round (commit a8cbe47) routed its 2,341 changed and scan enable nets clean in 1 h 50 min; the finishing stage's FF timing fixed and a second ECO round added (commit af0ca8e), whose 1,023 nets routed clean in 2 h 45 min; final database and GDS; sign-off: setup -43.6 ps at SS on 327 endpoints, hold +4.5 ps at FF, every other check passing (SIGNOFF FAIL on that, two stale pending rows and run 18's record)
     - -65.2 (global route, before repair); -44.9 (after repair); -79.4 (routed, ECO stage's extraction); +10.1 (first ECO round's estimate); -51.6 (after the first round's route, 281 endpoints); +10.0 (second round's estimate); -36.7 (final)
     - -6.3 (routed); -3.02 (after the first round); -2.87 (final)
     - -5.0 at FF (routed); +0.5 at FF after the first round; +0.7 at FF (final); shift +7.8 at FF (final)
     - 0
     - 0 (router)
     -
     - :doc:`22_channel_run36`
   * - 37, ECO rounds 3 and 4
     - channel
     - third ECO round (threshold-voltage swaps timed on the extraction, no wire changed, commit b1a787a), finishing stage and GDS; sign-off SIGNOFF OPEN with every check but the pending setup passing, recorded with --record; fourth round (trunk splits, commits 23d21dd and cecb8c5) ran twice: the first route stopped on DRT-1231, the second ended after 64 iterations with 334 violations in the north-west corner, so the round is out of the flow (commit db2d5fe)
     - -36.7 (second round's final); -19.3 (third round, flow); -26.2 by sign-off (31 endpoints); +5.4 (fourth round before its route, new nets without parasitics; not routed)
     - -2.87 (before); -0.09 (third round, flow); -0.24 by sign-off
     - +0.7 at FF (flow), +6.3 at FF and output hold +4.5 at FF by sign-off; shift +6.4 at FF by sign-off
     - 0
     - 0 (router, second round's wires)
     -
     - :doc:`23_channel_run37_eco`
   * - 37, top
     - top
     - placement with the low tie split (commit 277280e), clock stage, shift hold and global route on run 37's final channel views, by make; detailed route running at the end of its record
     - +24.1 (placement); -14.2 (clock stage); -93.5 (global route, the top's event paths)
     - -0.11 (clock stage); -7.33 (global route)
     - +5.0 at FF (clock stage, 1,694 buffers); shift +15.0 at FF (113 buffers); -0.3 at FF (global route after repair)
     - 0
     -
     -
     - :doc:`24_top_run37`
   * - 38
     - channel
     - run 37's channel rebuilt from synthesis by ``make gds`` at commit 28615ae after the build folder was lost, through the first ECO round's functional session; figures repeat run 37's to the tenth of a picosecond; detailed route 1 h 38 min at eight threads on a faster machine
     - -65.2 (global route, before repair); -44.9 (after repair); -79.4 (routed, ECO stage's extraction)
     - -6.3 (routed)
     - -5.0 at FF (routed)
     - 0
     - 0 (router)
     -
     - :doc:`26_top_run38`
   * - 38, top
     - top
     - the top by ``make`` on run 38's routing-stage channel views (``ABSTRACT_SOURCE=route``), with the select buffers (commit 28615ae) and the routing stage's estimate of the spaced clock wires (commit 4517e58)
     - +1.3 (placement); -41.0 (clock stage, ``rd_data`` pins); -134.8 (global route, merged estimate, event log)
     - -5.90 (clock stage); -55.73 (global route)
     - +14.8 at FF (clock stage, 1,165 buffers); shift +14.9 at FF (180 buffers); +8.6 at FF (global route, 120 buffers)
     - 0
     -
     -
     - :doc:`26_top_run38`
   * - 39
     - channel
     - ``make route`` and then ``make gds`` at commit 95122d3 (the four RTL mends, findings R35 to R38) from an empty folder; detailed route 1 h 0 min with no violations; first ECO round running at the end of its record; sign-off's slack, clocks and electrical checks on the routed database
     - -1.4 (placement); -7.4 (clock stage); -52.9 (global route after repair); -86.6 (routed, ECO stage's extraction); -90.3 by sign-off (397 endpoints)
     - -5.29 (routed); -6.61 by sign-off
     - -32.3 at FF (clock stage); +5.0 at FF (shift hold stage); -3.8 at FF (global route, 261 buffers); +0.6 at FF (routed, by sign-off too)
     - 0
     - 0 (router)
     -
     - :doc:`27_run39`
   * - 39, top
     - top
     - ``make top-hold`` on run 39's clock-stage channel views, with the event log's centre stage (commit 61e6d05) placed for the first time
     - +48.1 (placement); +4.7 (clock stage)
     -
     - -63.1 at FF (clock stage, stopped at the buffer limit after 4,744 buffers, the event log's capture scan inputs); shift +15.0 at FF (1,679 buffers)
     -
     -
     -
     - :doc:`27_run39`
   * - 39, final
     - channel
     - run 39's three ECO rounds (the third with the slew step of commit 3882d8c), fill and GDS; sign-off of the final database
     - -86.6 (routed); -23.4 (final, flow); -26.6 by sign-off (223 endpoints)
     - -1.38 (final, flow); -2.02 by sign-off
     - +4.5 at FF (final, flow); +6.6 by sign-off
     - 0
     - 0 (sign-off's drc)
     - 22,113 (57%)
     - :doc:`27_run39`
   * - 39, top on final views
     - top
     - ``make top-gds`` at commit 81a6e8b on run 39's final channel views (clock stage on, with commit 71a3983); lost in detailed routing with the build folder
     - +7.3 (clock stage); -67.1 (global route, merged estimate)
     -
     - +14.2 at FF (clock stage, 1,771 buffers, finding R39 closed); shift +14.7 at FF (173 buffers); +8.7 at FF (global route)
     - 0
     -
     -
     - :doc:`27_run39`
   * - 40
     - channel
     - ``make gds`` at commit 81a6e8b from an empty folder (the RTL of commit 95122d3), repeating run 39 at every stage read; sign-off SIGNOFF OPEN on setup at SS alone
     - -1.4 (placement); -69.2 (global route); -86.6 (routed); -23.4 (final, flow); -26.6 by sign-off (223 endpoints)
     - -1.38 (final, flow); -2.02 by sign-off
     - +4.5 at FF (final, flow); +6.6 by sign-off
     - 0
     - 0 (sign-off's drc)
     - 22,113 (57%)
     - :doc:`28_run40`
   * - 40, top
     - top
     - ``make top-gds`` on run 40's channel (placement on its clock-stage views with commit 01830de, clock stage on its final views); detailed route running at the end of its record
     - +15.9 (placement); +6.2 (clock stage); -67.1 (global route, merged estimate)
     -
     - +14.9 at FF (clock stage, 1,700 buffers); shift +14.7 at FF (155 buffers); +10.0 at FF (global route, 39 buffers)
     - 0
     -
     -
     - :doc:`28_run40`
   * - 41
     - channel
     - ``make gds`` at commit 60bf5d4 from an empty folder (the RTL of commit 95122d3, the flow of run 40), repeating run 40 at every stage read; sign-off SIGNOFF OPEN on setup at SS alone
     - -1.4 (placement); -86.6 (routed); -23.4 (final, flow); -26.6 by sign-off (223 endpoints)
     - -2.02 by sign-off
     - +4.5 at FF (final, flow); +6.6 by sign-off
     - 0
     - 0 (sign-off's drc)
     - 22,113 (57%)
     - :doc:`29_run41`
   * - 41, top
     - top
     - ``make top-gds`` on run 41's channel (placement on its clock-stage views, clock stage on its final views); detailed route in its third pass (222 violations at 80%) when the session ended
     - +12.4 (placement); +5.4 (clock stage); -73.2 (global route, merged estimate)
     -
     - +14.8 at FF (clock stage, 1,625 buffers); shift +14.9 at FF (188 buffers); +10.1 at FF (global route, 76 buffers)
     - 0
     -
     -
     - :doc:`29_run41`
   * - 42
     - channel
     - ``make gds`` from an empty folder (the RTL of commit 95122d3, the flow of run 41), repeating run 41 at every stage read; sign-off SIGNOFF OPEN on setup at SS alone
     - -1.4 (placement); -86.6 (routed); -23.4 (final, flow); -26.6 by sign-off (223 endpoints)
     - -2.02 by sign-off
     - +4.5 at FF (final, flow); +6.6 by sign-off
     - 0
     - 0 (sign-off's drc)
     - 22,113 (57%)
     - :doc:`30_run42`
   * - 42, top
     - top
     - ``make top-gds`` at commit af0d924 (the top's stages through ``scripts/repeatable.sh``) on run 42's channel to GDS, detailed route with no violations; sign-off not ended when its record was written
     - +9.6 (placement); +5.1 (clock stage); -65.7 (global route, merged estimate); -56.9 (final, flow)
     -
     - +15.0 at FF (clock stage, 1,800 buffers); shift +15.0 at FF (204 buffers); +10.2 at FF (global route, 73 buffers); -22.7 at FF (final, flow)
     - 0
     - 0 (detailed route)
     - 322,738 with macros (76%)
     - :doc:`30_run42`
