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

![The channel after detailed placement](doc/images/channel_placed.png)

The picture is the channel after detailed placement (run 12), drawn by
`scripts/layout_image.py` from the placement's box list: the counter and tag
SRAMs at the east end, the pad FIFO's register files at the centre under the
north pin strip.

**The design is not signed off.** This is the first full pass: the channel
is routed, streamed to GDS and judged by a whole `signoff run`, and every miss
stands in `signoff/pending` with its figure. The top has its clock
distribution on the channel's clock-tree views, but its hold misses are
large and its global route had not converged when this pass ended, so it has
no routed database, GDS or sign-off run yet (run 13).

RTL freeze: commit 800dd65 ("Clock tree, shift hold, routing and finishing
stages ..."), which brought the last RTL change (rk_idle waits for a request
taken in the same cycle). The channel's pin order, `flow/mee_channel.pins`,
is frozen at the same commit. Later RTL changes need a reason from a report,
a review finding or a failing test.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C), 5% OCV, 30 ps | slack >= 0 | channel -12.0 ps on 13 of 24,057 endpoints (routed, sign-off's extraction) | run 12 |
| hold at FF, 8 ps | slack >= 0 | channel -2.8 ps on 3 endpoints (routed); shift +14.9 ps before routing | runs 9, 12 |
| throughput | 1 line per 25 cycles (`bench_line_cycles` <= 25) | 25 (channel bench, and the workload fails above 25.00) | runs 10, 12 |
| counter-hit data pads | within 32 cycles (`bench_max_pad_latency_cycles`) | 29 | run 12 |
| SLVT share | at most 25% of cells | channel 0.2% (final); top 17.6% at placement | runs 7, 12 |
| channel size | 27,000 cells planned (limit 54,000, synthesis up to 1.5 times) | 89,076 at synthesis, buffers and ties aside: over the 81,000 | run 12 |
| channel outline | about 3:1, long side north, 52% utilization | 340.2 x 113.4 um core (die 342.36 x 115.56 um), 53% placed, 56% final | run 12 |
| top | channels at most 10 um apart, routing to M7 | 7.56 um gaps, 2,799.6 x 137.2 um die | run 7 |
| top timing | setup and hold met in every mode | after its clock distribution: setup -831 ps (chain inputs into the ring clock's flops; the event log at -200 ps), hold -162 ps at FF and -1,304 ps in shift | run 13 |
| static IR, functional | 0.5% in a channel, 1.9% at the top, at simulated peak | channel VDD 1.29%, VSS 1.02% | run 12 |
| static IR, shift window | same shares, at 1.25 times each 2.5 ns window's power | routed channel 0.16% at worst (window 0, map below); top after its clock distribution 1.41% against 2.375% (window 3) | runs 12, 13 |
| DRC, LVS, antennas | clean | channel DRC and LVS pass (84 of 420 windows drawn by the deck; no LVS deck in the kit, metal traced to pins); the kit has no antenna rules | run 12 |
| scan | 16 chains a channel, 4 at the top, every chain shifts | the channel's 16 chains shift through its final netlist; all 132 shift through the whole top at placement and with the channel's clock-tree netlist | run 12 |

Figures come from the runs listed in `runs/runs.rst`, each with a record in
`runs/`. The map of the channel's worst shift window, drawn by
`scripts/ir_map.py`, is `doc/images/ir_shift_channel.png`.

## Using the repository

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module, Python 3 with pytest, and rumur for the protocol
models. The ASAP7 platform files are read where `$FLOW_HOME` puts them.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` and prints `N passed, N failed` (13 steps; 23 minutes from a clean clone with an empty HOME, with flow runs sharing the machine) |
| `make ci` | model tests, four-state reset check, signoff's design, bench and coverage checks of both levels, the channel's mutants, the channel through placement with its early sign-off, floorplan and scan-rule checks, and the top's synthesis with its early sign-off |
| `make place LEVEL=mee_channel` | the channel through synthesis, floorplan, scan swap, grid and placement with stitching |
| `make gds LEVEL=mee_channel` | the channel on through clock tree, shift hold, routing, fill and GDS |
| `make abstract top-synth ... top-final top-gds` | the top on the channel's views (LEF and Liberty of each corner, from the final database by default) |
| `make handoff` | GDS, netlists, SPEF, DEF, LEF, Liberty, the SDC of each mode and the pin order of both levels in `build/handoff` |
| `make signoff` | everything from a clean checkout to GDS, `signoff run` of both levels, and the project's own checks below (hours, outside CI) |
| `make xcheck`, `make scan-rules`, `make shift-sim` | the project's own checks: no unknown control output after reset, chain rules, a shift of every chain through the placed netlist |
| `make final-checks`, `make shift-ir`, `make final-shift-sim`, `make flat-timing` | the own checks on the final layouts: floorplan targets, clock skew and insertion delay, IR drop of each shift window with maps, netlist shift simulation of all 132 chains through both levels' netlists, and flat timing of the top with its eight channels |
| `make model` | the Murphi models of the counter channel and the counter stage (outside CI) |
| `signoff run signoff/mee_channel.toml` | sign-off of a level |

Make `build/` a link to a folder under `/var/cache` before building; every
stage reruns only when the content of its inputs changes.

## Documents

- `doc/spec.rst`: the specification, with floorplan, clocking, scan, power
  grid and the derivation of the main sizes and margins.
- `doc/interface.rst`: ports, registers, ordering rules and resets.
- `doc/design_review.rst`: the review's failing cases and what covers them.
- `runs/`: the table of runs and a record of each that decided something.
