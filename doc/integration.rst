Integration notes
=================

``mee_top`` is a hard macro of 2,799.6 x 153.1 um that holds the eight
channel engines (``mee_channel``, 342.36 x 115.56 um each) in a row along its
north edge, with the shared logic in a strip along its south edge. It is
placed with its long north edge facing the eight memory controllers, and it
connects to them, to the host's register ring and to the tester. Its
behaviour at the ports is given in the interface specification. Figures
come from the channel's runs 18 and 37 and the top's runs 22 and 37, as named
with each.

Hand-off views
--------------

``make handoff`` writes the views of both levels from their final databases
into ``build/handoff/mee_channel`` and ``build/handoff/mee_top``, and then
reads every view back (see Checks of the views below). Each file is named
after its level, for example ``mee_top_SS.lib``.

==========================================  =====================================
file                                        content
==========================================  =====================================
``.gds``                                    layout (the top's contains the
                                            channel's)
``.v``                                      final netlist, without taps, fill
                                            and decaps
``.def``                                    final placement and routing
``.lef``                                    abstract: outline, signal pins,
                                            supply pins, every routing layer
                                            obstructed
``_SS.lib``, ``_TT.lib``, ``_FF.lib``       timing view of each corner
``_rcmax.spef``, ``_rcnom.spef``,           parasitics at maximum, nominal and
``_rcmin.spef``                             minimum RC
``.func.sdc``, ``.shift.sdc``,              constraints of each mode as signed
``.capture.sdc``                            off
``.pins``                                   pin order (see Placement and pins)
``_SS.clocks``, ``_TT.clocks``,             mean clock arrival at the level's
``_FF.clocks``                              registers, from each clock port
==========================================  =====================================

Each timing view is written in an OpenROAD session of its own, with the
extracted parasitics, no driving cell on the clock ports, and no derate or
uncertainty, since the chip's timing applies its own.

Setup is timed at SS with ``_rcmax.spef`` and hold at FF with
``_rcmin.spef``, with 5% OCV on cells and nets, 30 ps of setup and 8 ps of
hold uncertainty. The kit ships one set of extraction rules, so the three
SPEF files hold the same values. They are the parasitics that sign-off
extracts from the same layout.

The top's Liberty contains the channels' timing through their own views. It
is a functional view. Its shift phases are generated inside the macro from
``test_clk``, and the timing model keeps no arc on a generated clock, so it
has no shift arcs on the chains or the controller ports. It is also written
with the internal test mode held low, because that signal leaves a flop on
``clk`` and would otherwise add a 2.6 ns ``clk`` arc to every ``wr_ready``
output. Shift and capture at the top are timed on the netlist with its SPEF
and the mode's SDC.

The kit's SRAM abstracts (``fakeram_256x128``, ``fakeram7_64x256`` and
``fakeregfile_128x64``) come without a layout, so their cells are empty in
both GDS files. The channel's LEF and DEF give their outlines and pins.

Placement and pins
------------------

The channels stand at x = 3.888 + 349.92 c um (channel c, 0 at the west end)
and y = 32.67 um, 7.56 um apart. Each channel's 1,256 north pins sit on M5 at
a 0.2 um pitch, and the top's north port of each sits right above it on the
top's north edge, so a controller's pins line up with its own channel. The
order is fixed since RTL freeze: per channel from west to east ``req_``,
``ctr_``, ``rd_``, ``pt_``, ``wr_`` and ``ct_``, each data bus by DRAM device
and then by DDR transfer. The top's north ports are the channel's ports
packed with channel 0 in the low bits, so ``rd_data[320c + i]`` is bit i of
channel c's ``rd_data``.

Each line of ``mee_top.pins`` gives the pin, its side, layer, the x and y of
its centre in um, the channel, and for a data bus the place of its bit in
the burst: device, DDR transfer, DQ and content. For example::

    rd_data[32] N M5 27.852 152.990 0 1 0 0 data
    rd_data[352] N M5 377.772 152.990 1 1 0 0 data
    ct_data[280] N M5 248.268 152.990 0 8 6 0 mac

The first two are the same channel pin in channels 0 and 1, 349.92 um apart.

For a 320-bit beat (``rd_data``, ``ct_data``) bit i is DQ ``i % 4`` of
transfer ``(i % 32) / 4`` on device ``i / 32``. Devices 0 to 7 carry data,
device 8 half of the MAC and device 9 the parity. A 256-bit beat
(``pt_data``, ``wr_data``) has devices 0 to 7 only.

The south edge carries each channel's scan ports right below that channel.
At its centre (x = 1,396.0 to 1,402.4 um) it carries the host's ring input,
``shift_run``, ``test_mode``, ``scan_en``, the resets, the clocks (``clk`` at
x = 1,399.212 um) and the top's own four chains. The host's ring output
leaves from channel 7's ring node, at x = 2,570.2 to 2,573.4 um. Signals are
routed on M2 to M7 and every layer is obstructed in the LEF, so the chip
routes to the macro's pins only.

Power and IR drop
-----------------

The macro has one VDD and one VSS. Its supply pins are the M9 straps of its
mesh (1.5 um wide, one of each net every 5 um, running north to south), where
the chip's bumps land. The mesh was designed for bumps on a 50 um grid
centred on the die, 55 columns by 3 rows starting at (49.788, 26.545) um,
VDD where column plus row is even and VSS elsewhere, each with a 20 um pad
over four straps of its own net. M8 and M9 carry nothing but this mesh, and
M7 straps take the supply down to each channel's M6 straps.

The static IR limit is 3% per rail at 1.25 times the peak, which is 2.4% at
the simulated peak, counted from the bumps. The specification splits it as
1.0% inside a channel and 1.4% at the top, so the two levels use all of it.
Nothing is left for the chip, and the bumps are assumed to be held at the
nominal supply. The functional peak is all eight channels at full rate with
half reads. The SRAMs are counted once each at 4 mW per ``fakeram_256x128``
or ``fakeram7_64x256`` and 3 mW per ``fakeregfile_128x64`` (26 mW a channel),
idle in shift.

=============================================  ================  ===============
figure                                         measured          run
=============================================  ================  ===============
channel power, SRAMs counted once              69.88 mW          37
drop inside a channel (sign-off's check)       0.687% VDD,       37
                                               0.695% VSS
drop at the top, each channel spread by its    1.85% VDD,        22 with 18
power map (``make spread-ir``)                 1.48% VSS
drop at the top by sign-off, channels loaded   1.80% VDD,        22 with 18
at their via landings, 94.4 mW a channel       1.48% VSS
=============================================  ================  ===============

The top's worst drop sits at the key bus stages' clock taps in the south
strip's top row, not in the channels, which reach 1.14% at most. The top
does not yet meet its 1.4% share.

Clocks
------

==============  ========  ================================================
clock           period    use
==============  ========  ================================================
``clk``         1.0 ns    core and controller ports
``ring_clk``    10 ns     register ring, asynchronous to ``clk``
``test_clk``    2.5 ns    test only; the macro makes four 10 ns shift phases
                          2.5 ns apart from it
==============  ========  ================================================

The three clocks enter at the centre of the south edge, and each is one
balanced tree that reaches the far channels 1.26 mm away. The top's own
registers are balanced to the channels' registers. The budgets of the
controller ports count from the mean arrival of ``clk`` at the top's
registers, so the chip's tree must clock the controllers' registers at that
same time, which is the edge at the macro's ``clk`` pin plus the figure in
``mee_top_SS.clocks`` (``_FF`` for hold). For example, if the chip's tree
reaches the macro's ``clk`` pin 200 ps after its root at SS, the controllers'
registers are to be clocked 1,234 ps after the root.

=================================  ========  ========  ===================
mean arrival from the port (ps)    SS        FF        run
=================================  ========  ========  ===================
top ``clk``                        1,034.2   693.2     22
top ``ring_clk``                   1,053.9   708.3     22
channel ``clk``                    363.2     212.5     37
=================================  ========  ========  ===================

The port is driven by a BUFx2 in these figures, as in the constraints. The
project's clock report reads 1,035 ps for the top's ``clk`` at SS in run 22.

The host launches ``ring_in`` and samples ``ring_out`` on ``ring_clk``. The
macro bounds each ring path to 1 ns between its port and its register and
checks no hold there, so the host must not change ``ring_in`` until the
ring clock has reached the macro's first ring register, 1,053.9 ps after its
pin at SS. The host's ``ring_clk`` is therefore either balanced to the
ring clock's mean arrival in ``mee_top_SS.clocks`` and ``_FF``, as for
``clk``, or the host launches ``ring_in`` on the falling edge. Either leaves
ample setup in the 10 ns cycle.

Port budgets
------------

The top's budgets are the outside delays at its ports, with a BUFx2
driving each input and 2 fF on each output:

==================================================  ========  ========
top ports, against ``clk``                          max (ps)  min (ps)
==================================================  ========  ========
``req_``, ``ctr_``, ``wr_`` inputs                  400       0
``rd_`` inputs                                      500       0
``req_ready``, ``ctr_``, ``wr_ready``, ``ct_``      400       0
``pt_`` outputs                                     450       0
==================================================  ========  ========

In shift mode the controller ports keep these budgets against each shift
phase, the chain ports get 2,000 ps (min 0) from the mean arrival of phase 0
(``scan_in``) or phase 3 (``scan_out``), and ``shift_run`` gets 400 ps from
``test_clk``. The ring, reset and chain ports are otherwise bounded to
1,000 ps between the port and its register, with no hold check.

Each channel is signed off with its own budgets, derived from the top's. A
channel pin sees the top's outside delay plus the top's port buffer and its
wire (31 ps for a BUFx2 at SS, rounded up to 40 ps). The top's reference
and a channel's registers share only the clock port, so the 5% late and
early derates on about 1,100 ps of the top's clock path and 700 ps of the
channel's cost a port 0.05 x 1,800 = 90 ps of setup at SS. At FF the two
paths are about 660 and 430 ps, which costs about 55 ps of hold. The
channel's north ports therefore carry 90 ps more setup and hold down to
-50 ps, a 60 ps margin:

==================================================  ========  ========
channel ports, against ``clk``                      max (ps)  min (ps)
==================================================  ========  ========
``req_``, ``ctr_``, ``wr_`` inputs                  530       -50
``rd_`` inputs                                      630       -50
``req_ready``, ``ctr_``, ``wr_ready``, ``ct_``      530       -50
``pt_`` outputs                                     580       -50
``rk_`` inputs, ``rk_idle`` and ``evt_`` outputs    500       20
``scan_in``, ``scan_out`` in shift                  2,500     10
==================================================  ========  ========

For example a ``rd_`` input: 500 ps outside the top, 40 ps through the port
buffer and 90 ps of derate make 630 ps, which leaves 1,000 - 630 - 30 = 340
ps from the channel's pin to its port register.

Resets
------

``rst_n`` (core) and ``ring_rst_n`` (ring) are asynchronous and active low.
Each must be held low for at least 4 cycles of its own clock with that clock
running. They may be applied alone or together. A core reset is a cold
reset of the protected region: it clears the keys at the top and in every
channel, and dirty counters are lost. A ring reset alone clears only the
ring nodes, and traffic goes on. While a domain is in reset no port behind
it accepts a transfer.

After ``rst_n`` rises the top's core domain leaves reset at ``clk`` edge 6,
``wr_ready`` rises just after edge 6, and the channels invalidate their tags
until edge 70, so the first request can be taken at edge 72, and only after a
key load. After ``ring_rst_n`` rises the host sends the first ring byte in
the sixth ``ring_clk`` cycle or later. A metastable first sample can move
each of these one edge later.

Key load
--------

The keys are written through the ring to node 0 and can never be read. A
write packet is six bytes: ``0x80`` (write, node 0), the register address,
then four data bytes, least significant first. The host writes the data key
to registers 0x04 to 0x07 and the hash key to 0x08 and 0x09, then writes 1 to
0x02 (``80 02 01 00 00 00``). The top raises ``rk_hold``, each channel stops
accepting and drains, and when all eight are idle the top sends the 46
round-key and hash-key words and drops ``rk_hold``. Register 0x01 shows bit 1
(busy) during the load and bit 0 (keys valid) after it. A channel can accept
again in the third cycle after ``rk_hold`` falls at the key unit. Accepted
requests finish under the old keys.

Test
----

The tester's sequence is:

1. Raise ``test_mode`` with ``clk`` running. The macro holds its core reset
   and clears every key, pad and buffer before the internal test mode rises.
   The host keeps keys off the ring while it does, as the interface
   requires.
2. Run ``clk`` for at least 264 cycles, then stop it low and run ``test_clk``
   for at least 8 cycles.
3. Raise ``scan_en``, then ``shift_run``. With ``test_clk`` at 400 MHz every
   frame of four phases (10 ns) shifts one bit through each of the 132
   chains. ``scan_in`` is sampled by phase 0 and ``scan_out`` changes after
   phase 3. The chains are 724 to 974 flops long (runs 18 and 22), so a load
   takes 974 frames.
4. Lower ``shift_run`` at least one frame before ``scan_en`` falls.
5. Capture: with ``scan_en`` low, pulse ``clk`` and ``ring_clk``. The
   capture constraints time them at full rate. The functional clocks must be
   low whenever ``test_mode`` or ``scan_en`` changes.
6. Raise ``scan_en`` and ``shift_run`` again to unload, while the next
   pattern loads.

``scan_in[16c+k]`` and ``scan_out[16c+k]`` are chain k of channel c, and
``scan_in[128+k]`` is the top's chain k. After test mode the host applies
both resets and loads fresh keys.

Checks of the views
-------------------

``make handoff`` reads back what it wrote, and fails where a view cannot be
written or read:

- The pin order against the LEF and the Liberty of every corner: every pin
  listed once, on its LEF side and layer, at its LEF centre within 0.5 nm,
  west to east, with each data bit in its place in the burst, and the same
  pins and directions in all views.
- The GDS against the DEF: the level is the one top cell, on the DEF's
  outline, and every placed master has a cell. Only the kit's SRAMs may be
  empty.
- The DEF, and the netlist with each SPEF, in fresh OpenROAD sessions: the
  netlist has the DEF's cells less taps and fill, every SPEF net is found in
  the netlist, and every driver with a load is annotated.
- The LEF and Liberty at SS and FF in a fresh session around a netlist that
  holds the level once, timed against each mode's SDC. The views count from
  the clock pins, so each port delay is moved by its clock's mean arrival
  from ``.clocks``, derated by 5% at the top, whose reference registers
  share only the clock port with the channels. Commands that name objects
  inside the block are left out and listed. In func and capture every pin
  that is no clock and not held by case analysis must be timed.

The timing part reports slack as the views give it, without failing on it,
since sign-off judges timing on the layout. A view has no clock pessimism
removal and derates each arc as one delay, so its figures are estimates that
differ from the flat sign-off by tens of ps. A bound set with
``set_max_delay -ignore_clock_latency`` (ring, reset and chain ports) reads
the whole clock latency on a view, so its negative slack there is no miss.

Run on the final databases of the channel's run 18 and the top's run 22,
the checks passed, with these figures from the views:

===================================  ===========================  ===========================
check                                channel (run 18)             top (run 22)
===================================  ===========================  ===========================
pin order, each corner               1,399 pins                   10,338 pins
GDS                                  SRAM cells empty             channels' SRAMs empty
DEF and netlist                      109,636 cells in both        54,197 cells in both
SPEF, each corner                    every loaded driver          every driver annotated
                                     annotated (223 unused SRAM
                                     outputs have no wire)
func and capture, setup at SS        -14.0 ps on 1 pin            -124.6 ps on 1,699 pins
                                     (``req_valid``)              (controller inputs)
func and capture, hold at FF         -21.5 ps on 323 pins         -92.8 ps on 4,733 pins
                                     (``ct_`` and ``pt_``         (``ct_`` and ``pt_``
                                     outputs)                     outputs)
shift, setup at SS                   +586.4 ps                    no arcs in the view
shift, hold at FF                    -19.8 ps on 93 pins          no arcs in the view
===================================  ===========================  ===========================

For comparison, the top's sign-off of run 22 on its layout read -175.8 ps
of setup on 3,774 endpoints and -23.7 ps of output hold on 822 outputs. The
channel's run 18 was signed off before its north budgets took the derate
term, so the channel's misses above are against budgets that its layout was
not closed to.

What is open
------------

The design is not signed off, and the sign-off's open items are listed
with their figures in the project's pending list. In short:

- The channel (runs 40 to 42, of the current RTL, the same layout) passes every sign-off check but
  setup at SS, which it misses by 26.6 ps on 223 endpoints, worst from
  ``wr_valid`` into the counter cache, after three ECO rounds on its routed
  database. Its hold is +6.6 ps at FF, its power 69.62 mW and its drop 0.801%. The
  views in the table of checks above are still run 18's; ``make handoff``
  has not been run on runs 40 to 42, since it writes both levels.
- Run 42's top, of the current RTL, is routed and written to GDS; its
  sign-off had not ended when this was written, and its slack check fails
  (setup -50.9 ps at SS on the controller inputs, hold -22.7 ps at FF,
  shift hold -33.6 ps at FF, output hold in shift -50.9 ps at FF). The last signed-off top
  (run 22, of the RTL before the mends of findings R35 to R38, which it
  therefore lacks) misses setup by 175.8 ps on the controller inputs into
  the channels and hold by 48.6 ps in func and 78.9 ps in shift, has 13
  pins over the slew limit, and drops 1.85% on VDD against its 1.4% share.
  On the current channel's final views the top's clock stage closes hold
  (+15.0 ps at FF with 1,800 buffers in run 42) and its global route read
  -65.7 ps of setup at SS in run 42 (-73.2 ps in run 41 and -67.1 ps in
  runs 39 and 40, on the event stages' and the controller's paths), which
  the routing stage does not repair.
- Flat timing of the top with its channels (run 22) reads -209.5 ps of setup
  at SS in func.
- The top's Liberty has no shift arcs, and the ring ports have no hold check
  at the macro's boundary (see Clocks).
- The channel's views carry its own 5% derates in their setup and hold
  arcs, because the top derates only delay arcs. The clock-to-output arcs
  hold the channel's slowest path and are left for the top to derate, so
  hold at the top's outputs behind a channel reads about 16 ps better than
  flat timing at SS.
