Run 40: run 39 built again from an empty folder
===============================================

The build folder of run 39, with the channel's final database and the top
in detailed routing, was lost before this run. Run 40 builds both levels
again from the RTL of commit 95122d3 with the flow of commit 81a6e8b and
later, on a new machine, eight threads pinned for the channel as before.

The channel
-----------

``make gds LEVEL=mee_channel OUT=build/ch39`` from an empty folder at commit
81a6e8b. Every stage that was read repeats run 39 to the tenth of a
picosecond:

.. list-table::
   :header-rows: 1

   * - stage (flow's own reading, setup at SS and hold at FF)
     - run 39
     - run 40
   * - placement
     - -1.4 ps, 54% (20,695 um²)
     - -1.4 ps, 54% (20,695 um²)
   * - clock stage, after repair (the repairs' last lines)
     - -7.4 and -32.3 ps, 57% (21,835 um²)
     - -7.4 and -32.3 ps, 57% (21,835 um²)
   * - shift hold stage, hold at FF
     - +5.0 ps
     - +5.0 ps
   * - global route, before and after repair
     - -69.2 and -23.4 ps; -52.9 and -3.8 ps
     - the same
   * - routed, on the ECO stage's extraction
     - -86.6 and +0.6 ps
     - -86.6 and +0.6 ps
   * - first ECO round, functional session
     - 595 resized, 16 buffers, 294 hold buffers
     - the same
   * - first ECO round, shift session and route
     - 78 shift hold buffers, 2,505 nets routed, no violations
     - the same (detailed route 39 min 34 s, peak 38.2 GB)
   * - second ECO round, before
     - -47.9 and +4.0 ps
     - -47.9 and +4.0 ps
   * - second ECO round, functional session
     - log lost (see the record of run 39)
     - 362 cells resized (251 to another threshold voltage), 12 buffers,
       11 pin swaps, 14 hold buffers; -22.6 ps estimated
   * - second ECO round, shift session and route
     - 12 shift hold buffers, 1,421 nets routed, no violations
     - the same
   * - third ECO round (swaps, then the slew step)
     - 229 swaps, -23.7 ps; 5 slew pins to none, one driver swapped
     - the same
   * - final database (``finish.log``)
     - -23.4 ps (-1,375 ps in all) and +4.5 ps, 57%
     - -23.4 ps (-1,375 ps in all) and +4.5 ps, 57% (22,113 um²)

The detailed route took 1 h 15 min at eight threads on this machine (run
39: 1 h 0 min), peak 37.5 GB, and ended with no violations. The GDS was
written 4 h 16 min after synthesis started.

``make final-checks LEVEL=mee_channel OUT=build/ch39`` on the final
database: the clock report passes in func, shift and capture at SS and FF
(``clk`` 342.1 to 399.0 ps at SS, mean 358.6 ps, spread 56.9 ps; 53.0 ps at
FF; the shift clocks spread 41.3 to 57.6 ps at SS), SLVT 3,812 of 106,467
cells (3.6%), and the floorplan check passes 12 of 13 items, failing on
utilization 0.573 against its window of 0.47 to 0.57 (``channel_floorplan``
in the pending list). ``make final-image`` drew
``doc/images/channel_routed_run40.png``.

``signoff run signoff/mee_channel.toml -D channel=build/ch39 -j 6 --out
build/signoff/ch40`` on the final database (41 min):

.. code-block:: text

   OPEN  slack        55 of 57 items passed, 1419 s
           fail setup/func/SS: -0.026644 ns (at least 0), wr_valid to u_counter_stage.u_counter_cache/wb_data[95]$_DFFE_PP_/D; 223 of 24073 endpoints miss, by 2.018 ns in all
           fail setup/capture/SS: -0.026644 ns (at least 0), the same path; 223 of 24066 endpoints miss, by 2.018 ns in all
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF OPEN mee_channel (not signed off): 28 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed: lock, design, size, structure, placement,
crossings, grid, lvs, equiv, bench (20 of 20), coverage, power (69.62 mW),
macros, parasitics, electrical (19 of 19), corners, ir (0.801% on VSS,
0.581% on VDD), routing, gatesim, rtl, drc, mutants, clocks (24 of 24),
constrained, exceptions, sdc and goals. The record check passed against the
figures that run 39's ``--record`` wrote, so the two final databases agree
on every recorded figure.

The top
-------

The top's placement on the channel's clock-stage views stopped in its
electrical repair with RSZ-3006: the resizer of this machine's OpenROAD
would not buffer ``test_mode_internal``, whose loads include a held gate (a
NAND2 of ``scan_en`` and ``test_mode_internal`` that feeds the clock muxes'
select inputs). Commit 01830de lets the two held gates on the test controls
go for that repair alone and puts back their masters if the repair resized
them. The placement then read +15.9 ps of setup at SS (run 39's top, placed on the
same views without that change: +48.1 ps).

``make top-gds CHANNEL_OUT=build/ch39 TOP_OUT=build/t40`` then wrote the
channel's final views, each in a session of its own, and built the top's
clock stage on them:

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - what it did
   * - clock stage, before repair
     - -59.6
     - -85.4 at SS, -66.0 at FF
     - 574 endpoints under the hold margin
   * - clock stage, after repair
     - +6.2
     - +31.1 at SS, +14.9 at FF
     - 1,700 hold buffers, below the buffer limit (finding R39 stays
       closed)
   * - shift hold stage
     -
     - +14.7 at FF, +34.8 at SS
     - 105 endpoints, 155 buffers

The routing stage read -67.1 ps of setup at SS at global route (the same
worst figure as run 39's top), and after 62 slew buffers and 39 hold
buffers +10.0 ps of hold at FF. Its detailed route was running when this
record was written; the top has no GDS and no sign-off
from this run.
