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

The picture is the channel after detailed placement (run 18), drawn by
`scripts/layout_image.py` from the placement's box list: the counter and tag
SRAMs at the east end, the pad FIFO's register files at the centre under the
north pin strip.

![The channel routed](doc/images/channel_routed_run37.png)

The channel's final database of run 37 (commit af0ca8e), drawn from its GDS
by `scripts/gds_image.py` (`make final-image`), one colour a layer and upper
layers over lower ones: M6 (purple) over the north strip and the SRAMs, M5
(red), M4 (orange), M3 (green), M2 (blue). The SRAM models are empty in the
GDS, so their areas show only the wires that cross them.

![The top after detailed placement](doc/images/top_placed_run22.png)

The top after detailed placement (run 22), drawn by the same script: the
eight channels in a row over the south strip, whose centre holds the key
unit, the ring head, the event log and the counters.

**The design is not signed off.** Both levels have been built to GDS and
judged by whole `signoff run`s (channel run 18, SIGNOFF OPEN; top run 22,
whose only FAIL items were stale pending rows), and every miss stands in
`signoff/pending` with its figure. Since then the specification's limits
were revised: the channel's north budgets carry the 90 ps of setup and 60 ps
of hold that the top's clock derate takes from each controller port, the IR
limit is shared as 1.0% in a channel and 1.4% at the top, and each SRAM's
power counts once. Run 18's layout was closed to the old budgets, so its
figures in the table are against those.

The channel is being rebuilt to the new budgets. Runs 25 and 31 to 35
(`runs/16_closure.rst`, `runs/21_channel_run32.rst`) traced what limits its
north inputs: the `rd_` ports, which go straight to a register, have a
window of about 10 ps between setup at SS and hold at FF when the capture
register's clock tracks the corners differently from the reference's
(finding R31), and the counter cache's fill enable took 306 ps of logic at
synthesis from `wr_valid`, against about 350 ps that the budget leaves.
Commit 18f180d restructures that enable (246.8 ps), and run 35, rebuilt from
synthesis with it, read setup -11.5 ps at SS at its clock stage (total
-0.05 ns, against -8.7 ns before), and -114.3 ps of setup and -50.6 ps of
hold at FF after the routing stage's repair and incremental route, on
`wr_data` into the counter cache behind hold buffers on the shared net.
Routed without violations, run 35 read -130.8 ps of setup at SS (total
-55.7 ns) and -30.0 ps of hold at FF on the ECO stage's own extraction. A
global route with the router's resistance-aware costs read -65.2 ps of setup
and -18.7 ps of hold before repair, against -173.8 and -87.3 ps, so the
routing stage routes that way since commit 228ee06. Run 36, run 35's routing
stage made again with it, detail-routed without violations in 1 h 25 min and
read -79.4 ps of setup at SS (total -6.3 ns, worst on an `rd_` input into the
read path, finding R31) and -5.0 ps of hold at FF on the ECO stage's
extraction, and its clock report passed in every mode at SS and FF (clk
spread 59.7 ps at SS, against 118.1 ps after run 35's first route). The ECO
stage's detailed route had failed on run 35 because the extraction rewrote
every wire of the database that it then routed (`runs/22_channel_run36.rst`).
Since commits 0eb84ab and a8cbe47 the routed database is extracted in a
session of its own, the stage repairs func on that extraction and shift hold
on the global routes, and the detailed route routes only the nets without a
wire, with the scan enable nets, on which the router had stopped twice with
DRT-1231. Run 36's build folder was lost when its machine was shut down. Run 37
rebuilt the channel from synthesis with `make gds` and repeated runs 35 and 36
exactly up to the ECO stage's repair (464 cells added, 566 resized, 44 shift
hold buffers). Its ECO route of the 2,341 changed and scan enable nets
closed without violations in 1 h 50 min (the full route took 3 h 0 min),
but on the routed result setup at SS read -51.6 ps (total -3.02 ns, 281
endpoints, most behind `rd_` and `req_` inputs) against the repair's
estimate of +10.1 ps, with hold +0.5 ps at FF. The finishing stage had
printed -37.7 ps of hold at FF there because its extraction reached only the
SS corner; it now reads its SPEF into both (commit af0ca8e). The ECO stage
now runs a second round on the first one's routed result and extraction; on
run 37 it estimated +10.0 ps, routed its 1,023 nets clean in 2 h 45 min and
left setup at -36.7 ps at SS (total -2.87 ns) with hold +0.7 ps at FF on the
final database. The failing paths are finding R31's: the north port
registers' clock arrives about 51 ps before the ports' reference at SS, while
the `rd_` paths sit within 1 ps of hold at FF, so no repair of the data
paths opens the window; R31's fix is a change to the clock tree stage and is
not built. Run 37's final database is the first since run 18. Its whole
`signoff run` passes every check but the open setup at SS (-43.6 ps on 327
endpoints, hold +4.5 ps at FF), with DRC, LVS, IR, power, clocks and
electrical passing, and ends SIGNOFF FAIL only on that miss, two pending rows
that had nothing left to hold (removed since) and its record of run 18's
figures (`runs/22_channel_run36.rst`).

A reading of that sign-off endpoint by endpoint (`runs/23_channel_run37_eco.rst`)
shows the failing capture registers near the mean clock arrival at both
corners (the 51 ps are the two 5% derates on the unshared clock, which the
north budgets already count) and with 20 to 66 ps of hold to spare at FF, so
finding R31's reading was wrong for them. Two causes remain: the ECO
repair's threshold-voltage swaps were timed on placement estimates, and hold
buffers after some input ports delay every load for one load's hold. A third
ECO round swaps threshold voltages on the paths timed on the extraction, with
no wire changed (commit b1a787a): setup -19.3 ps at SS on the flow's reading,
and sign-off on it (commit 23d21dd records its figures) ends SIGNOFF OPEN,
every check passing but setup at SS: -26.2 ps on 31 endpoints (28 behind
`req_valid`, 3 behind `rd_data`), hold +6.3 ps and output hold +4.5 ps at FF,
power 69.88 mW. A fourth round that splits those input chains stopped in its
detailed route on a pin without access point; its fix (commit cecb8c5) has not
run, and until it does `make gds` stops in that round.
LVT hold buffers, a second repair pass and
two changes to the clock tree's leaf parents were each tried on run 25's
placement and dropped, with their figures in the record.

The top's run 24 took the phase-side chains of finding R24 to global
route, where shift hold needed 1,573 buffers instead of 10,348, but its
detailed route was stopped for memory. Review finding R30 traced most of the
rest of the top's port miss to the clock stage's wire estimate, which the
flow has changed but no top has been routed with. The top is placed on run
37's clock-stage views (`make top-place CHANNEL_OUT=build/ch37`, setup
+11.3 ps at placement, commit bcca718) and waits for that channel's final
views. The top's stages of runs 21 and 22 ran by hand with
make's commands in folders of their own and were then copied into the top's
build folder, so those two layouts are not reproducible by `make` as they
stand.

RTL freeze: commit 800dd65 ("Clock tree, shift hold, routing and finishing
stages ..."), which brought the last RTL change (rk_idle waits for a request
taken in the same cycle). The channel's pin order, `flow/mee_channel.pins`,
is frozen at the same commit. Later RTL changes need a reason from a report,
a review finding or a failing test. Two have been made since. Commit dd2400b
registers the channel's idle status bit on `clk` before the ring node's
synchronizer, because sign-off's crossings check of run 15 found the
combinational bit feeding the synchronizer's first stage. Commit 18f180d
builds the counter cache's fill enable from two kept nets (the write-data
port's valid and fill bits, and the part that comes from registers), because
run 32's clock stage read 395 ps at SS from `wr_valid` to the block register
against about 350 ps that the port's budget leaves, 306 ps of it logic at
synthesis (246.8 ps with the change); the function is unchanged.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 C), 5% OCV, 30 ps | slack >= 0 | channel -26.2 ps on 31 of 24,059 endpoints (0.24 ns in all; sign-off on run 37 after its third ECO round, figures recorded at commit 23d21dd, 28 behind `req_valid` and 3 behind `rd_data`), -43.6 ps on 327 after its second round (commit af0ca8e), -12.0 ps on run 18 to the budgets before R22; top -175.8 ps on 3,774 of 13,377 (controller inputs into the channels); flat timing -209.5 ps on run 22 with the port reference on the top's own registers as in sign-off (it read -110.1 ps with the reference 100 ps early); sign-off on the channel's views with their derated checks -211.8 ps | runs 18, 21, 22 |
| hold at FF, 8 ps | slack >= 0 | channel +4.5 ps (sign-off on run 37), -26.2 ps on run 18; top -48.6 ps on 237 endpoints in func (output hold -23.7 ps), -73.4 ps in shift (-78.9 ps at SS) | runs 18, 22 |
| throughput | 1 line per 25 cycles (`bench_line_cycles` <= 25) | 25 (channel bench, and the workload fails above 25.00) | runs 10, 18 |
| counter-hit data pads | within 32 cycles (`bench_max_pad_latency_cycles`) | 29 | run 18 |
| SLVT share | at most 25% of cells | channel 1.0%, top 14.3% (final) | runs 18, 22 |
| size | twice the plan's corrected figures: 160,000 cells for a channel (plan 80,000) and 40,000 for the top's own logic (plan 20,000) | channel 89,063 and top 20,088 logic cells at synthesis; 8 x 109,629 + 54,189 = 931,221 placed cells in all, against the requirements' estimate of 227,000 | runs 18, 22 |
| channel outline | about 3:1, long side north, 52% utilization; die at most 39,570 um² as frozen | 340.2 x 113.4 um core (die 342.36 x 115.56 um, 39,563 um²), 53% placed, 57% final | run 18 |
| top | channels at most 10 um apart, routing to M7; die at most 428,600 um² as frozen | 7.56 um gaps, 2,799.6 x 153.1 um die (core 2,798.5 x 152.0 um, 76% used counting the channels), routed on M2 to M7 with no violation | runs 14, 22 |
| clock trees | spread at most 100 ps at each level at SS and FF; insertion at most 450 ps in a channel and 1,100 ps for the top's clk and ring_clk, shift phases reported | channel clk 363.2 ps mean insertion at SS (at most 403.4 ps), spread 59.7 ps at SS and 57.1 ps at FF, shift clocks 36.2 to 45.6 ps at SS, `make final-checks` and sign-off's clocks check passing on run 37 (run 18: 172 ps, shift_clk0 296 ps); top clk 1,035 ps and ring_clk 1,055 ps mean insertion with 159 ps of spread at SS, shift clocks 1,127 to 1,285 ps | runs 18, 22 |
| static IR, functional | 1.0% in a channel, 1.4% at the top, at simulated peak | channel VDD 0.69%, VSS 0.54% at 69.3 mW with each SRAM counted once (0.98% and 1.02% at 94.4 mW with them counted twice); top VDD 1.85%, VSS 1.48% by `make spread-ir` with each channel spread by its power map, worst at the key bus clock taps in the south strip (sign-off's check, channels loaded at their via landings: 1.80% and 1.48% at 94.4 mW) | runs 18, 22 |
| static IR, shift window | same shares, at 1.25 times each 2.5 ns window's power | channel 0.193% at worst (window 3) against 1.25%; top 0.323% on VDD and 0.280% on VSS at worst (window 3) against 1.75%, with each channel spread by its window's power map (0.98% with each channel loaded on its centre line) | runs 18, 22 |
| DRC, LVS, antennas | clean | channel DRC and LVS pass; top LVS passes (no LVS deck in the kit, metal traced to pins) and top DRC passes in the judged rules on the 896 windows that the deck drew; the kit has no antenna rules | runs 18, 22 |
| scan | 16 chains a channel, 4 at the top, every chain shifts | all 132 chains (724 to 974 flops, 396 lockup latches) shift through both levels' final netlists (load, capture, unload) | runs 18, 22 |
| mutants | the bars of sign-off | both levels pass; the top's survivors are down to two in the phase generator | runs 18, 22 |

Figures come from the runs listed in `runs/runs.rst`, each with a record in
`runs/`. The maps of each level's worst shift window, drawn by
`scripts/ir_map.py`, are `doc/images/ir_shift_channel.png` and
`doc/images/ir_shift_top.png`. The functional peak's maps are
`doc/images/ir_func_channel_run18.png` (sign-off's check on run 18's layout at
69.3 mW, worst 0.69% on VDD) and `doc/images/ir_func_top_run22.png`
(`make spread-ir` on run 22's top with the channels at 69.3 mW, worst 1.85% on
VDD at the key bus clock taps).

## Using the repository

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog,
KLayout's Python module, Python 3 with pytest, and rumur for the protocol
models. The ASAP7 platform files are read where `$FLOW_HOME` puts them.

| command | what it does |
|---|---|
| `bash .ci/run` | the test command: runs `make ci` and prints `N passed, N failed` (14 steps; 14 passed, 0 failed in 2,015 s (34 minutes) from a clean clone of commit 60cb455 with an empty HOME, beside run 37's sign-off on twelve jobs; 1,872 s at commit 014d534 beside a detailed route; 1,982 s at commit 08cc352 beside its clock tree and routing stages, and 1,403 s at commit b7803ed beside a routing run. The top's synthesis and early sign-off, started first, make the longest chain) |
| `make ci` | model tests, four-state reset check, signoff's design, bench and coverage checks of both levels, the mutants of both levels, the channel through placement with its early sign-off, floorplan and scan-rule checks, and the top's synthesis with its early sign-off |
| `make place LEVEL=mee_channel` | the channel through synthesis, floorplan, scan swap, grid and placement with stitching |
| `make gds LEVEL=mee_channel` | the channel on through clock tree, shift hold, routing, the timing ECO on the routed database (extraction in a session of its own, func repair on it, shift hold repair on the global routes, then a detailed route of the changed nets and the scan enable nets), fill and GDS; the ECO stage runs twice, the second round on the first one's routed result (run 37: about 1 h 45 min from synthesis to the routing stage's detailed route, 3 h 0 min for that route, 1 h 50 min and 2 h 45 min for the two ECO routes) |
| `make abstract top-synth ... top-final top-gds` | the top on the channel's views (LEF and Liberty of each corner, from the final database by default) |
| `make handoff` | the hand-off views of both levels in `build/handoff` (GDS, netlist, DEF, SPEF at maximum, nominal and minimum RC, LEF, Liberty at SS, TT and FF, the SDC of each mode, the pin order and each clock's mean arrival), then reads them back: the pin orders against the LEFs and Liberty, and each level's LEF and Liberty timed against its constraints in a fresh session |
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
- `doc/integration.rst`: placing, feeding, clocking, resetting and testing the top, its port budgets, and the hand-off views.
- `doc/design_review.rst`: the reviews' failing cases and what covers them, including the open findings on the clocking and the top's power grid.
- `runs/`: the table of runs and a record of each that decided something.
