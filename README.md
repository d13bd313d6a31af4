# Vimmerby-MEE

Vimmerby-MEE is an inline counter-mode memory encryption engine for the
protected region of a server processor's eight DDR5 channels, on ASAP7 at
1.0 GHz. Each channel has its own engine, hardened once as the partition
`mee_channel` and placed eight times in a row under the top level `mee_top`,
which holds the register ring's head, the keys, the event log, the
per-channel counters and the shift-phase generator. A channel encrypts each
64-byte line with five AES-128 blocks made from split counters (a 64-bit major
per 4 KB page, a 7-bit minor per line), checks a GF(2^64) MAC on reads,
rebuilds a bad device from parity, and returns tampered lines as poison.

![The channel routed](doc/images/channel_routed_run40.png)

The channel's final database of run 40 (runs 41 and 42 repeat it), drawn from its GDS by
`scripts/gds_image.py` (`make final-image`), one colour a layer and upper
layers over lower ones: M6 (purple) over the north strip and the SRAMs, M5
(red), M4 (orange), M3 (green), M2 (blue). The SRAM models are empty in the
GDS, so their areas show only the wires that cross them.

![The top after detailed placement](doc/images/top_placed_run42.png)

The top after detailed placement (run 42), drawn by `scripts/layout_image.py`
(`make top-image`): the eight channels in a row over the south strip, whose
centre holds the key unit, the ring head, the event log and the counters.

![The top routed](doc/images/top_routed_run42.png)

Run 42's top from its GDS, drawn by `scripts/gds_image.py`
(`make top-final-image`) with the same colours as the channel's picture;
at this scale the wiring fills the die and the picture shows little more
than its outline.

## Status

**The design is not signed off.** Only `signoff run`'s SIGNOFF PASS signs a
level off, and neither level has it. Every miss is in `signoff/pending` with
its figure, each row keyed to the sign-off items that it names.

- `mee_channel`: run 42 (`runs/30_run42.rst`), built by
  `make gds LEVEL=mee_channel` from an empty folder with the flow of commit
  60bf5d4, unchanged since, from the RTL of commit 95122d3, which holds the
  four mends of findings R35 to R38. Its figures repeat runs 39 to 41 to the
  tenth of a picosecond at every stage read. Sign-off of its final database
  (`signoff run signoff/mee_channel.toml -D channel=OUT`, with `OUT` the
  build folder, after `make sram-views`) ends **SIGNOFF OPEN**: every check passes, the
  record among them, but setup at SS, -26.6 ps on 223 of 24,073 endpoints
  (2.018 ns in all), worst from `wr_valid` through its hold buffers into
  the counter cache's `wb_data[95]`, pending. Hold is +6.6 ps at FF. The
  project's floorplan check reads a utilization of 0.573 against its
  window of 0.47 to 0.57.
- `mee_top`: run 42's top (`runs/30_run42.rst`), built by `make top-gds`
  with the flow of commit af0d924 on run 42's channel, is routed with no
  violations and written to GDS: placed on the channel's clock-stage views
  (+9.6 ps of setup at SS), clock stage on its final views (+5.1 ps of
  setup at SS, +15.0 ps of hold at FF after 1,800 hold buffers), global
  route -65.7 ps at SS with no overflow, and on its final database the
  flow reads setup -56.9 ps at SS and hold -22.7 ps at FF (the detailed
  route took hold from +10.2 ps; the routing stage repairs neither setup
  nor hold after it). **This top has no sign-off verdict yet**: its
  `signoff run` had not ended when this was written, and of its checks
  that had ended, slack fails (setup -50.9 ps at SS on 1,452 endpoints,
  hold -22.7 ps at FF, shift hold -33.6 ps at FF, output hold in shift
  -50.9 ps at FF, each in `signoff/pending`), electrical is open on one
  pin's slew, and power and ir stopped for want of the channel's report
  in `build/signoff/mee_channel`, so it cannot be SIGNOFF PASS. The last top with a
  sign-off is run 22, built at commit 993268d on channel views of that
  time; it is of the RTL before commits 61e6d05 and 95122d3, so **all four
  defects of findings R35 to R38 are in that layout**. Its sign-off ended
  SIGNOFF FAIL on rows that were pending then: setup -175.8 ps at SS on
  the controller inputs, hold -48.6 ps, output hold -23.7 ps and shift
  hold -78.9 ps, static IR 1.80% against 1.4%, a low tie cell's slew, two
  clock pins' slew and clock spread.
- The top's stages run through `scripts/repeatable.sh`, so that a stage
  repeats for the same command in the same folder (run 42: two placements
  from one database, the same byte for byte; with address randomization on,
  two had read +24.7 and -2.1 ps).
- The hand-off views (`make handoff`) of both levels were written from run
  42's final databases; their read-back (`make handoff`) ended with
  status 0 (run 42's record gives its timing lines).

## Targets and results

Each figure names the run that made it and the commit that the run was
built from; `runs/runs.rst` has one row a run and a record for each. The
channel's figures are of the current RTL; the top's (run 22) are of the RTL
before commits 61e6d05 and 95122d3.

| target | specification | measured | run, commit |
|---|---|---|---|
| setup at SS (0.63 V, 100 C), 5% OCV, 30 ps | slack >= 0 | channel -26.6 ps on 223 of 24,073 endpoints, 2.018 ns in all (sign-off); top -175.8 ps on 3,774 of 13,377 (sign-off, run 22); run 42's top, on run 42's final channel views, -65.7 ps at global route and -56.9 ps on its final database (flow), no sign-off yet | channel runs 40 (81a6e8b), 41 (60bf5d4) and 42 (af0d924); top run 22, 993268d; run 42's top, af0d924 |
| hold at FF, 8 ps | slack >= 0 | channel +6.6 ps (sign-off); top -48.6 ps in func, output hold -23.7 ps, shift -73.4 ps (-78.9 ps at SS) (run 22); run 42's top +10.2 ps at global route and -22.7 ps on its final database, shift +15.0 ps after its hold stage (flow) | channel runs 40 to 42; top runs 22 and 42 |
| throughput | 1 line per 25 cycles | 25 cycles a line for the mixed workload and 25.00 for a stream of counter-hit writes, counter-hit pads within 29 cycles (limit 32) | channel bench at commit 95122d3, and sign-off's bench check of runs 40 to 42 |
| power and IR, functional peak | 1.0% in a channel, 1.4% at the top | channel 69.62 mW, static drop 0.801% on VSS and 0.581% on VDD (sign-off's ir check); top 1.85% on VDD, 1.48% on VSS by `make spread-ir` (sign-off's check 1.80% and 1.48%) | channel runs 40 to 42 (sign-off); top run 22 |
| IR, worst shift window | same shares at 1.25 times the window's power | channel 0.193%; top 0.323% on VDD, 0.280% on VSS | runs 18 and 22 (`make shift-ir`), not run on runs 40 to 42 |
| clock trees | spread at most 100 ps at SS and FF; insertion at most 450 ps in a channel, 1,100 ps for the top's clk and ring_clk | channel clk 358.6 ps of mean insertion at SS, spread 56.9 ps at SS and 53.0 ps at FF (`make final-checks`); top clk 1,035 ps and ring_clk 1,055 ps, spread 159.3 ps at SS | channel runs 40 to 42; top run 22 |
| size | 160,000 cells for a channel, 40,000 for the top's own logic | channel 104,910 cells at synthesis, 106,467 in the final database; top 20,088 logic cells at synthesis, 54,189 placed | channel runs 40 to 42; top run 22 |
| outline | channel die at most 39,570 um² (3:1, long side north), top at most 428,600 um² | channel 342.36 x 115.56 um (39,563 um²), 57.3% utilization; top 2,799.58 x 153.09 um (428,587 um² as frozen) | runs 40 to 42; run 22 |
| DRC, LVS | clean | channel DRC and LVS pass (sign-off); top LVS and DRC pass (run 22) | channel runs 40 to 42; top run 22 |
| scan | 16 chains a channel, 4 at the top, every chain shifts | all 132 chains shift through both levels' final netlists (load, capture, unload) | runs 18 and 22 (`make final-shift-sim`), not run on runs 40 to 42 |
| coverage and mutants | sign-off's bars | channel 99.83% of lines, 99.869% of branches, 28 of 30 mutants (19 of 20 in control logic), survivors 22, 23 and 105; top 99.865% of lines, 99.89% of branches, 29 of 30 and 19 of 20, survivors 14 and 107; each survivor listed with its reason in `tb/README` | sign-off's coverage and mutant checks at commit 95122d3, and with the same figures at commit 3410095 (CI) |
| SLVT share | at most 25% of cells | channel 3.6% (3,812 of 106,467 cells, `make final-checks`), top 14.3% | channel runs 40 to 42; top run 22 |

Placed cells in all: 8 x 106,467 + 54,189 = 905,925 (channel runs 40 to
42, top run 22), against the requirements' estimate of 227,000; the datapath is
larger than the first estimates, as the specification's area section
explains.

Maps: `doc/images/ir_func_channel_run37.png` (run 37's channel, the RTL
before commit 95122d3, at its functional peak of 69.88 mW, sign-off's ir
check, worst 0.687% on VDD and 0.695% on VSS, `make channel-ir-map`),
`doc/images/ir_func_top_run22.png` (run 22's top at the functional peak
with each channel spread by its power map at 69.3 mW, worst 1.85% on VDD,
`make spread-ir`), `doc/images/ir_shift_channel.png` and
`doc/images/ir_shift_top.png` (the worst shift window of runs 18 and 22,
`make shift-ir`).

## Using the repository

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module, Python 3 with pytest, and rumur for the protocol
models. The ASAP7 platform files are read where `$FLOW_HOME` puts them.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` and prints `N passed, N failed`; 15 passed, 0 failed in 834 s (14 minutes) from a clean clone of commit 3410095 with an empty HOME on an otherwise idle machine (15 passed, 0 failed in 1,167 s from a clean clone of commit e2a7cd5 with an empty HOME, at low priority beside the top's detailed route at ten threads). The top's synthesis and early sign-off, started first, make the longest chain |
| `make ci` | model tests, four-state reset check, signoff's design, bench and coverage checks of both levels, the mutants of both levels, the channel through placement with its early sign-off, floorplan and scan-rule checks, the top's synthesis with its early sign-off, and the test-entry wipe bench `tests/unit/entry_wipe` |
| `make place LEVEL=mee_channel` | the channel through synthesis, floorplan, scan swap, grid and placement with stitching |
| `make gds LEVEL=mee_channel` | the channel on through clock tree, shift hold, routing, three ECO rounds on the routed database (two of timing repair with a route of the changed nets, one of threshold-voltage swaps with no wire changed), fill and GDS (run 37: about 1 h 45 min to the routing stage's detailed route, 3 h 0 min for that route, 1 h 50 min and 2 h 45 min for the two ECO routes; run 40: 57 min to the detailed route, 1 h 15 min for it, 4 h 16 min to GDS in all; run 41: 4 h 26 min; run 42: 54 min for the detailed route, 3 h 4 min to GDS) |
| `make abstract top-synth ... top-final top-gds` | the top on the channel's views (LEF and Liberty of each corner from the final database, each in a session of its own) |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, netlist, DEF, SPEF, LEF, Liberty at SS, TT and FF, the SDC of each mode, the pin order and each clock's mean arrival), read back by a fresh session |
| `make signoff` | everything from a clean checkout to GDS, `signoff run` of both levels, and the project's own checks below (many hours, outside CI) |
| `make xcheck`, `make scan-rules`, `make shift-sim` | own checks: no unknown control output after reset, chain rules, a shift of every chain through the placed netlist |
| `make final-checks`, `make shift-ir`, `make spread-ir`, `make channel-ir-map`, `make final-shift-sim`, `make flat-timing` | own checks and maps on the final layouts: floorplan targets, clock skew and insertion, IR of each shift window and of the top's functional peak, the channel's IR map, netlist shift simulation of all 132 chains, flat timing of the top with its eight channels |
| `make model` | the Murphi models of the counter channel and the counter stage (outside CI) |
| `make sram-views`, then `signoff run signoff/mee_channel.toml` | sign-off of a level, which reads the SRAM views that `make sram-views` writes (without them its timing, power and netlist checks stop) |

Make `build/` a link to a folder under `/var/cache` before building; every
stage reruns only when the content of its inputs changes.

Two flow trials that the layouts do not use are kept as patches, outside the
build and CI: `runs/trials/eco_trunk_split.patch`, run 37's fourth ECO round
(splits of the hold-buffer chains after the input ports), applies at commit
db2d5fe, and `runs/trials/leaf_clock_gates.patch`, the channel's leaf clock
gate trial, applies at commit 9742d38.

Where sign-off cannot serve the design, the pending row's reason starts with
`tool:` and a project script stands in; today no row does. The top's `ir`
row keeps sign-off's figure beside `make spread-ir`'s, which loads each
channel by its own power map (finding R19).

## RTL freeze

Commit 800dd65. The channel's pin order, `flow/mee_channel.pins`, is frozen at
the same commit. The RTL has changed since, each time for a report, with no
port or pin changed:

| commit | change | reason |
|---|---|---|
| dd2400b | the channel's idle status bit is registered on `clk` before the ring node's synchronizer | sign-off's crossings check of run 15 |
| 18f180d | the counter cache's fill enable is built from two kept nets, with the same function | run 32's clock stage read 395 ps from `wr_valid` against about 350 ps that the port's budget leaves |
| 61e6d05 | a second register stage of each channel's events at the top's centre, ahead of the event log only, so the log takes every channel's events one cycle later | run 38's global route read -134.8 ps at SS from a far event stage into the log's capture (finding R34) |
| 95122d3 | the write and read paths' room flags count the line taken in the same cycle; the write path releases its staged pads with the first beat; the ring head's core side follows a ring reset for one more `clk` edge; test entry loads zeros into every register and pad SRAM entry that can hold plaintext, a pad or a value made from `K` or `H`, and holds the core reset for 256 cycles instead of 32 | four defects reproduced in simulation (findings R35 to R38): a refused write could overwrite a waiting write's data, writes streamed at 26 cycles a line, a ring reset with `clk` stopped repeated the last node-0 write, and test entry left secrets where scan could read them |

Each of the four mends has a bench case that fails on the RTL before it and
passes after it (the record of run 39). The channels of runs 40 to 42 and the top
of run 42 are of the current RTL; the layouts of runs 37 and 38 and the top of run 22 are of the
RTL before the last change.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, scan, power
  grid and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers, ordering rules and resets.
- `doc/integration.rst`: placing, feeding, clocking, resetting and testing
  the top, its port budgets, and the hand-off views.
- `doc/design_review.rst`: the reviews' findings and the run or test that
  covers each.
- `runs/`: the table of runs and a record of each that decided something;
  `runs/signoff.csv` holds the figures of the last recorded sign-off of each
  level.
