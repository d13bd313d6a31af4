Vimmerby-MEE specification
==========================

Vimmerby-MEE is an inline counter-mode memory encryption engine for the
protected region of a server processor's eight DDR5 channels. Each channel has
its own engine, hardened once as the partition ``mee_channel`` and placed eight
times in a row along the north edge of the top level ``mee_top``, facing the
memory controllers. The top holds what the channels share: the head of the
register ring, the keys and their expansion, the event log, the per-channel
counters, the shift-phase generator and the test-entry clear. The kit is ASAP7
and the core clock is 1.0 GHz at the slow corner (SS, 0.63 V, 100 C).

The ports, registers and the ordering rules that a user sees are given in the
interface specification. This document gives the design: the function, the
units and their internal interfaces, the clocks, resets and test modes, the
floorplan, the power grid and the budgets.

Rate and sizes
--------------

The protected region carries at most a fifteenth of a DDR5-4800 channel. A
channel moves 4800 MT/s x 8 bytes = 38.4 GB/s, so the region gets 2.56 GB/s,
which is one 64-byte line every 25 ns, or every 25 cycles at 1.0 GHz.

Each line needs five AES-128 blocks (four data pads and one MAC pad), so 50
round operations. With ``ROUND_UNITS`` = 2 units of one round per cycle, a
channel makes exactly 50 rounds in 25 cycles. The round loop therefore runs
full at the peak rate, and the MAC block only uses slots that no data block
needs. The pad engine takes a line's job no sooner than 25 cycles after the
previous one (20 at three units, the data blocks' own time), so every line
brings the free unit time for its own MAC block. Taking jobs as soon as the
data blocks allow (every 21 cycles) looks faster but leaves each MAC block a
one-cycle gap, splits MAC blocks over both park registers and loses about a
cycle a line.

Function
--------

Line and burst
~~~~~~~~~~~~~~

A line is 64 bytes (512 bits). Line bit ``i`` of the plaintext ``P`` or the
ciphertext ``C`` travels in beat ``b = i / 256`` on device ``d = (i % 256) / 32``
at bit ``i % 32`` of that device. A beat on the memory side is 320 bits, 32 bits
from each of ten x4 devices, and device ``d`` holds beat bits ``32d+31`` to
``32d``.

========  ==============================================================
device    content of beat ``b``
========  ==============================================================
0 to 7    ``C[256b + 32d + 31 : 256b + 32d]``
8         ``T[32b + 31 : 32b]``, half of the stored 64-bit MAC ``T``
9         XOR of devices 0 to 8 of the same beat
========  ==============================================================

Within a device the 32 bits are eight DDR transfers of four DQ bits, bit
``4t + q`` being transfer ``t`` on DQ ``q``. On the plaintext and write-data
side a beat is 256 bits, ``P[256b + 255 : 256b]``, with the same device
positions 0 to 7. Beat 0 always goes first, and the two beats of a line are on
consecutive cycles.

Counters
~~~~~~~~

We use split counters as in "A Survey on the Secure Non-Volatile Memory
Technology" (section 2). Each 4 KB page has a 512-bit counter block with one
64-bit major counter and 64 minor counters of 7 bits, one per line.

===================================  ===========================
field                                bits of the counter block
===================================  ===========================
major                                63 to 0
minor of line ``n`` (0 to 63)        ``64 + 7n + 6`` to ``64 + 7n``
===================================  ===========================

A line address ``addr[33:0]`` counts 64-byte lines in the channel's space. Its
page is ``addr[33:6]`` and its line in the page is ``addr[5:0]``.

A write increments its line's minor before its pads are made. A write whose
minor is already 127 is refused and changes nothing. A rekey request sets the
major to major + 1 and every minor to 0. A major that wraps past
2\ :sup:`64` - 1 is not handled, since at one rekey per nanosecond it takes
585 years.

Pads
~~~~

Every line uses five AES-128 blocks under the data key ``K``. The input of
block ``j`` is the 128-bit value

.. code-block:: text

   X[127:111] = 0
   X[110:108] = chan_id
   X[107:44]  = major
   X[43:37]   = minor
   X[36:3]    = addr
   X[2:0]     = j

with ``j`` from 0 to 3 for the data pads and 4 for the MAC pad. That is 111 bits
in use, and no two channels, lines, counter values or blocks share an input.
AES follows FIPS-197 with byte 0 of the input, the key and the output taken
from bits 127 to 120. Pad ``j`` is ``AES_K(X_j)``.

The ciphertext is ``C[128j+127 : 128j] = P[128j+127 : 128j] ^ pad_j`` for ``j``
from 0 to 3. The MAC pad is ``M = AES_K(X_4)``.

MAC
~~~

The hash key ``H`` is a 64-bit value. Field elements of GF(2\ :sup:`64`) are
64-bit words whose bit ``k`` is the coefficient of ``x^k``, reduced by
``x^64 + x^4 + x^3 + x + 1``. Word ``w`` of the ciphertext is
``C[64w+63 : 64w]``. The hash is the Horner sum

.. code-block:: text

   a = 0
   for w in 0..7:  a = (a ^ C_w) * H
   hash = a

A normal line stores ``T = hash ^ M[63:0]``. A line written with ``wr_poison``
stores ``T = hash ^ M[127:64]``. A read recomputes ``hash`` from the ciphertext
that it receives and compares the received ``T`` with ``hash ^ M[63:0]``. A
poisoned line therefore never matches, and because an attacker does not know
``M`` there is no change of stored bits that turns it into a matching line.
Parity (device 9) is always computed over the stored devices 0 to 8.

Read and verification
~~~~~~~~~~~~~~~~~~~~~

On a match the line is returned with status ok. On a mismatch the correction
sequencer tries each device ``e`` from 0 to 8 in turn. It rebuilds device ``e``
of both beats as the XOR of the other nine devices of that beat, and checks
the MAC again with the rebuilt line. If exactly one device ``e`` gives a match,
the line is returned from that rebuilt data with status corrected. If none or
more than one gives a match, the line is returned with status poison and all
plaintext bits zero. Parity is not covered by the MAC, so an error in device 9
alone is not seen and the line is returned ok.

Write
~~~~~

The write data, two beats of 256 bits, waits in the write buffer, which holds
the data of every accepted write, so ``wr_`` never needs to stall. It is
XORed with the pads, the MAC and parity are computed, and the ciphertext
leaves as two beats of 320 bits on ``ct_``.

Counter cache
~~~~~~~~~~~~~

The counter cache has 4 ways of 64 sets, holds whole counter blocks and writes
back. The set of a page is ``page[5:0]`` and its tag is ``page[27:6]``.
Replacement is tree pseudo-LRU with three bits per set: ``r0`` chooses between
the way pairs {0,1} and {2,3}, ``r1`` within {0,1} and ``r2`` within {2,3}. A
bit value of 0 points at the lower way. A hit or a fill of way ``w`` sets the
bits on its path to point away from ``w``. The victim is an invalid way if there
is one (the lowest), else the way that the bits point at.

Requests are handled strictly in order, one at a time in the counter stage, so
a counter update is written before the next lookup starts. A miss holds the
request. A dirty victim is first written back (a ``ctr_`` writeback with the
block on ``ct_``), then the page's block is fetched (``ctr_`` fetch). The
controller verifies it against its integrity tree and returns it on ``wr_``
as two beats marked ``wr_fill``. The fill is installed and the request looks
up again and hits.

Acceptance rule
~~~~~~~~~~~~~~~

``req_ready`` is high only when all of these hold:

- the channel is out of reset and its 64 tag sets have been invalidated,
- its key-valid flag is set and ``rk_hold`` is low,
- the accept-enable bit of its control register is set,
- the counter stage is idle: no request is in lookup and no miss is
  outstanding (so nothing is ever accepted behind a miss),
- the read buffer and the write buffer each have room for one more line,
- the round loop can start a new line's data blocks within 7 cycles (the
  intake samples this one cycle before acceptance and the job follows 6 cycles
  after it), so that a counter hit accepted now has its data pads within 32
  cycles,
- fewer than 2 MAC blocks are waiting or parked,
- no write to the offered line's address is still waiting to leave on ``ct_``
  if the request is a read (the controller could otherwise return the old
  line from memory).

``req_ready`` does not depend on ``req_valid``. The counter stage counts as
busy from acceptance until the request's last handshake (its job and line, or
its event), so the counter update has been written before the next lookup and
no bypass is needed.

Key load
~~~~~~~~

The key unit at the top holds the data key and the hash key. They are written
through the register ring and can never be read. A key load expands the data
key in the core domain and broadcasts the 44 round-key words and the two
words of ``H`` on the ``rk_`` bus. Before the broadcast the top raises
``rk_hold`` to every channel. Each channel stops accepting requests, finishes
all accepted work (including reads whose data is still to come) and answers
with ``rk_idle``. When all eight answer, the 46 words go out, one per cycle,
and ``rk_hold`` falls in the cycle after the last word. A channel's key-valid
flag is cleared by reset and by word 0 and set by word 45.

Pipeline and latency
--------------------

Counter-hit data pads must be ready within 32 cycles of the request, because
the controller may return data 34 cycles after forwarding it. Cycle 0 is the
acceptance cycle (``req_valid`` and ``req_ready`` both high).

========================================================  ======
step                                                      cycles
========================================================  ======
request register and decode                               1
tag read and compare                                      2
data read and counter select                              2
AES input and initial key addition                        1
second data block of each unit, 10 rounds after the
first block's 10                                          20
first pad staged straight from the units, second through
one FIFO write                                            4
total                                                     30
========================================================  ======

That leaves 2 cycles of margin. The data pads count as ready when all four are
in the pad FIFO or the staging registers. The channel reports a read's data
pads on ``evt_`` (code ``READ_HIT`` or ``READ_MISS``) in the cycle after the
fourth is written, since ``evt_`` leaves from a register. For a miss the bound counts from the fill's second beat.

Plaintext waits for verification, and so for the MAC pad. With the data
returned at the earliest, 34 cycles after the request, the first plaintext
beat leaves about 56 cycles after the request: 21 cycles from the second
read-data beat for an isolated read, and up to 26 at the full rate, which covers the hash over the received ciphertext, the MAC
compare and the staged pads. A correction adds about 160 cycles to that
line.

Channel units
-------------

``mee_channel`` contains the units below, one module per file. Names in
``code`` are module names.

=============================  ================================================
unit                           function
=============================  ================================================
``mee_request_intake``         request register, decode, acceptance rule,
                               read-after-write hazard table
``mee_counter_cache``          tag and data SRAMs, lookup, PLRU, miss, fill,
                               writeback, refusal, rekey, tag invalidation
``mee_pad_engine``             AES input, round units, round-key file, block
                               scheduler with MAC parking, pad FIFO, staging
``mee_read_path``              read buffer, pad XOR, MAC check, correction
                               sequencer, ``pt_`` output
``mee_write_path``             write buffer, pad XOR, MAC, parity, ``ct_``
                               output of data, counter and refused beats
``mee_mac_unit``               shared GF(2\ :sup:`64`) multiplier and its
                               arbitration between the read and write paths
``mee_ring_node``              register ring node and its crossings
``mee_event_queue``            merge of the units' events onto ``evt_``
``mee_reset_sync``             reset synchronizer wrapper
``mee_clock_mux``              phase-group clock mux wrapper
``mee_clock_gate``             clock gate wrapper (ICG with test enable)
``mee_sram_*``                 SRAM wrappers
=============================  ================================================

Internal interfaces
~~~~~~~~~~~~~~~~~~~

Each internal stream is valid/ready: a transfer happens in a cycle with both
high, and valid never waits for ready. All are in the ``clk`` domain.

**Job stream** (counter stage to pad engine), one per read or non-refused
write, in request order:

===================  =====  ====================================================
signal               width  meaning
===================  =====  ====================================================
``job_valid``        1
``job_ready``        1      from the pad engine
``job_write``        1      1 for a write
``job_miss``         1      the request missed and waited for a fill
``job_addr``         34     line address
``job_major``        64
``job_minor``        7      for a write, the incremented minor
===================  =====  ====================================================

**Line stream** (counter stage to read and write paths), one per read, write
or refused write, in request order, sent in the same cycle as the job (or, for
a refused write, when the refusal is decided):

===================  =====  ====================================================
``line_valid``       1
``line_ready``       1      from the paths (the ``ready`` of the path that the
                            kind selects)
``line_kind``        2      0 read, 1 write, 2 refused write
``line_id``          6      request ID
``line_addr``        34     line address
===================  =====  ====================================================

**Pads** (pad engine to read path, and a second identical set ``wpad_`` to the
write path), one line at a time in job order of that path:

======================  =====  =================================================
``rpad_data_valid``     1      the four data pads are staged
``rpad_data``           512    ``pad_j`` in bits ``128j+127`` to ``128j``
``rpad_mac_valid``      1      the MAC pad is staged (never before the data)
``rpad_mac``            128    ``M``
``rpad_done``           1      from the path: the staged line is used and can be
                               replaced (only while both valids are high)
======================  =====  =================================================

**Counter writeback** (counter cache to write path):

===================  =====  ====================================================
``wb_valid``         1
``wb_ready``         1      from the write path
``wb_data``          512    the victim block
===================  =====  ====================================================

The write path sends the block as two ``ct_`` beats with status counter,
devices 0 to 7 holding the block (beat 0 the low 256 bits), device 8 zero and
device 9 the parity. A writeback's beats go out in order with the data lines,
and never between the two beats of a line.

**Credits and status** between units:

=========================  ===============  ===================================
signal                     from             meaning
=========================  ===============  ===================================
``rd_room``                read path        room for one more read line
``wr_room``                write path       room for one more write line
``wr_sent``                write path       pulse: the oldest outstanding
                                            write (or refused write) has left
                                            on ``ct_``
``pad_start_ok``           pad engine       a job presented 7 or more
                                            cycles from now starts its data
                                            blocks at once
``pad_mac_backlog``        pad engine       number of MAC blocks waiting or
                                            parked (0 to 3)
``*_idle``                 each unit        no accepted work inside
=========================  ===============  ===================================

**Round keys and hash key**: every unit that needs them snoops the ``rk_``
bus. Words 0 to 43 go to the round-key file in the pad engine (round key
``r`` is words ``4r`` to ``4r+3``, word ``4r`` in bits 127 to 96), words 44
and 45 are ``H[31:0]`` and ``H[63:32]`` in the MAC unit. Both are cleared by
reset.

**Events** into ``mee_event_queue``: each unit has ``*_evt_valid``,
``*_evt_code`` and ``*_evt_addr``. The pad engine's data-pad event has
priority and goes out in its own cycle; the others wait in a 4-entry queue.
Codes are in the interface specification.

Top units
---------

============================  ==================================================
unit                          function
============================  ==================================================
``mee_ring_head``             host side of the ring, top's own ring node
``mee_key_unit``              key registers, expansion, ``rk_`` broadcast,
                              hold and idle handshake
``mee_event_log``             16-entry log of error events
``mee_channel_counters``      per-channel counts of reads, writes, hits,
                              misses, corrections and poisons
``mee_shift_phase_gen``       Johnson counter, shift-run flop, phase gates
``mee_test_entry``            clears secrets before test mode takes effect
``mee_key_bus_stage``         register stage of the key bus and the idle answers
``mee_event_stage``           register stage of a channel's events
``mee_reset_stage``           reset stage (asserts at once, releases on ``clk``)
============================  ==================================================

The key unit sits at the centre of the south strip and the end channels are
about 1.4 mm away, which no single cycle covers at the slow corner. The key
bus therefore leaves through a stage for each half of the row and one at each
channel's pins, so a channel sees a word two cycles after the key unit sends
it, and the idle answers come back through the same stages. The key unit
trusts the combined answer only 6 cycles after it raises ``rk_hold``, so an
answer left over from before the load, or from the previous load, is never
taken. Each channel's events pass one stage, placed about 60% of the way to
the centre, so they reach the counters one cycle later. The wire from a far
stage and the log's capture logic took about 840 ps at SS together, which
with the derates on the clock that a stretch and the centre do not share
left -134.8 ps of setup at run 38's global route (finding R34), so the
events pass a second stage at the centre, ahead of the log alone, and reach
the log two cycles later, every channel's alike. Each
channel's ``rst_n`` passes two reset stages, so a channel leaves core reset two
cycles of ``clk`` after the top, and every hop is a short recovery path.

Clocks
------

=====================  =======  ========================================  =========
clock                  period   source                                    levels
=====================  =======  ========================================  =========
``clk``                1.0 ns   top port                                  both
``ring_clk``           10 ns    top port, asynchronous to ``clk``         both
``test_clk``           2.5 ns   top port                                  top
``shift_clk0..3``      10 ns    generated at the top, rising at 0, 2.5,   both
                                5.0 and 7.5 ns; ports of each channel
=====================  =======  ========================================  =========

=============  =============  ==========  ===================================
mode           ``test_mode``  ``scan_en`` clocks that run
=============  =============  ==========  ===================================
``func``       0              0           ``clk``, ``ring_clk``
``shift``      1              1           ``test_clk``, ``shift_clk0..3``
``capture``    1              0           ``clk``, ``ring_clk`` at full rate
=============  =============  ==========  ===================================

Every register belongs to one of four phase groups. Each group's clock comes
from a clock mux that selects ``shift_clkN`` when ``test_mode`` and ``scan_en``
are both high, and the functional clock (``clk`` or ``ring_clk``) otherwise.
Group membership is assigned by placement so that each quarter of the flops
is spread evenly over the area, which divides the local shift current by
four. Registers with an enable keep a feedback mux, and the only clock gates
are the phase generator's. With gates inferred under the muxes, the tree
builder balanced the gated subtrees only to within 80 ps, which cost hold
buffers by the thousand and the gates' own enable timing.

Clock tree
~~~~~~~~~~

Each level's tree is built at SS from its clock ports. Under each phase-group
mux it is one balanced tree of about 2,900 registers in a channel, and the
four groups come out within a few ps of each other. The SRAMs and the reset
synchronizers hang on the clock port's own net, ahead of the muxes, so the
tree would clock them a whole subtree early. They are left off the tree and
driven instead through chains of small buffers from the port, each chain
long enough that its sink's clock arrives within about 20 ps of the
registers' mean at SS. The constraints are read again once the tree is
built, so that the port budgets count from that mean.

=========================  ===========================  ==========================
figure, channel at SS      value                        run
=========================  ===========================  ==========================
registers' mean arrival    396 ps                       run 9, clock tree
SRAM and synchronizer      384 to 412 ps (7 to 11       run 9, clock tree
clocks                     buffers a chain)
=========================  ===========================  ==========================

The top is twenty times as wide as it is high. Its registers sit beside each
channel and in the centre, and the channels' clock pins stand 349.9 um apart
on their south edges. Each of ``clk``, ``ring_clk`` and the four shift phases
has one balanced binary tree along the south strip, rooted at a BUFx24 beside
its port (or, for a phase, beside the phase generator's gate) in the middle
of the die. Its
branches run 700, 350 and 175 um with a BUFx12f every 100 um, so every leaf
sits under one channel's clock pin with the same wire and the same buffers
behind it, and each tree runs on its own line of the strip. The trees' wires
and the delay chains keep three times the minimum spacing from other wires,
where the extraction rules give a quarter of the coupling, so a wire extracts
at 0.08 to 0.107 fF/um whatever runs beside it, and the clock stage estimates
clock wires at 0.09 fF/um. At minimum spacing, stages of the same 100 um took
6.4 to 17.6 fF and 31 to 54 ps at SS in run 22, depending on the wires beside
them, so the routed leaves came 1 to 108 ps ahead of the placement estimate,
each by its own amount. The centre's
logic straddles the middle of the die, where the two halves of a tree share
only the root, so it takes a ninth leaf of its own. That branch has a leaf's
length and buffers, but runs out along the strip and back to the root, so
that it follows the other leaves from corner to corner. A compact chain of
buffers of the same delay at SS came out 180 ps early at FF, because its
stages have almost no wire.

A leaf drives its channel's pin directly and, through one buffer, the feed
of its stretch of the die. The phase-group muxes are copied for every tap, a
piece of one group's flops at most 175 um long, and each copy drives a BUFx24
under which the tree builder makes the local tree. Under a small tap the tree
builder makes one level of two buffers, each over half the tap, which can
leave a flop at the tap's edge 100 um or more from its buffer. Each local
buffer with flops more than 50 um away therefore gets a twin at their centre
on the same input net. A tap's functional input
comes from its stretch's feed through a delay chain, and its shift input from
the same leaf of the phase's tree through a chain of seven buffers. That
chain makes up the roughly 125 ps at SS by which a channel's port registers
take each phase after the top's taps, so that the controller ports need no
hold buffers in shift mode. The flops on a raw clock (reset
synchronizers, reset stages and the test-entry counter) get a tap of their
own in each stretch. Every chain is sized until its flops' mean arrival meets
the channels' registers at SS, that is the arrival at a channel's pin plus
the channel's own latency, read from its timing view (midway between its
shortest and longest clock tree path). A compact stage speeds up more from SS
to FF (18 to 11.5 ps) than a channel's own tree does (361 to 244 ps), so the
taps come out ahead of the channels' registers at FF, each by an amount that
depends on how much of its path is chain. Of the counts around
the one that meets SS, each chain therefore takes the one that keeps its FF
arrival nearest the median of all taps. The common offset, 34 ps on run 24's
placement, is left, because moving it would cost the SS target. In run 22
the channels' ``clk`` registers came out at 1,059 ps at SS and their
``ring_clk`` registers at 867 ps, and every tap is sized to the later of the
two. In shift mode the taps of both clocks take the
same phase, so a chain link from a ``ring_clk`` flop to a ``clk`` flop would
otherwise see the whole difference as hold skew.

Two flops of one stretch then share their path down to the feed, a flop and
its channel down to the leaf, and neighbouring stretches down to their last
split, so that the 5% derates leave about 20 to 35 ps of hold pessimism
between them instead of the whole tree. Only paths between the centre, the
two halves of the die and the channels share nothing but the root, and hold
repair takes those.

The project's clock report (``make final-checks``) holds each level's trees to
these limits at SS and FF, with each register's arrival taken midway between
early and late:

==========================================  ==========  =================
clock                                       spread      insertion
==========================================  ==========  =================
channel, every clock                        100 ps      450 ps
top, ``clk`` and ``ring_clk``               100 ps      1,100 ps
top, ``shift_clk0`` to ``shift_clk3``       100 ps      reported only
==========================================  ==========  =================

The top's clocks enter at the middle of a 2.8 mm die and must reach the end
channels 1.26 mm away. On M7 a leaf is about 560 ps from the port, and the
channel's own tree adds at most 450 ps, so the top's registers, balanced to
the channels' registers, come at about 1,010 ps, and the limit is 1,100 ps.
The shift phases start at the phase generator's gates and carry only hold at
their 10 ns period, so only their spread is limited.

Shift phases
~~~~~~~~~~~~

The phase generator is a two-flop Johnson counter on ``test_clk``, held at
state 00 while the internal test mode is low. Its states run 00, 01, 11, 10,
and the phases are ``q0``, ``q1``, ``~q0`` and ``~q1``. Each phase is high for
5 ns and leaves through a clock gate whose enable is the shift-run flop. That
flop samples ``shift_run & scan_en`` on the falling edge of ``test_clk`` while
the counter is in state 00, so the enable changes only between a frame's
phase 3 and the next frame's phase 0 and every gate sees it while its own
phase is low. A frame is therefore always four whole phases, 0 to 3. The
tester lowers ``shift_run`` at least one frame before ``scan_en`` falls, and
raises it after ``scan_en`` has risen, so all four phases are parked low
whenever the chains are not shifting. The functional clocks are stopped low
while ``test_mode`` or ``scan_en`` change, so a clock mux only ever switches
between two low inputs.

Scan
~~~~

Every flop except the reset synchronizers and reset stages, the phase
generator with its shift-run flop, and the test-entry counter is a scan
flop. Each channel has 16
chains and the top 4. At the top, ``scan_in[16c+k]`` and ``scan_out[16c+k]``
are chain ``k`` of channel ``c``, and ``scan_in[128+k]`` is the top's chain
``k``.

Within a frame the phases capture in the order 0, 1, 2, 3. A link from a flop
of phase ``a`` to one of a later phase ``b`` would let a bit pass through both
in one frame, so it needs a lockup latch that is closed while phase ``a`` is
high. That latch holds the old bit for 5 ns, which covers ``b = a + 1`` and
``b = a + 2`` (where the latch opens on the same edge that clocks the flop
and hold is timed as usual) but not ``b = a + 3``. Each chain is therefore
stitched as four segments by phase, 0 then 1 then 2 then 3, with a lockup
latch (DLLx1) at each of the three joins. A link to an earlier or the same
phase needs no latch. No chain ends on a synchronizer's first stage.

Test entry
~~~~~~~~~~

The keys are write-only, so scan must not shift them out, and neither may it
shift out plaintext, a pad or a value derived from the data key or ``H``. When
``test_mode`` rises at the top, ``mee_test_entry`` holds the core reset of the
top and of every channel asserted from the cycle it sees ``test_mode`` high.
After 256 cycles of that reset (258 cycles after ``test_mode`` rises, 259 with
a metastable first sample) the internal test mode rises, which switches the
clock muxes, holds the reset synchronizers released and passes ``scan_en``.
The tester must run ``clk`` for at least 264 cycles after raising
``test_mode``, and then ``test_clk`` for at least 8 cycles, before raising
``scan_en``. The second rule is there because phases 2 and 3 are high while the Johnson
counter is held, so their clock gates keep their power-up state until the
counter runs. When ``test_mode`` falls the internal test mode falls at once.
The counter is not in a chain and is cleared while ``test_mode`` is low. After
test mode the host applies both resets, since the ring framing is random after
a shift, and loads fresh keys.

The reset clears every register and SRAM entry that can hold a secret, as the
table shows. The SRAM clocks are ``clk`` itself, so the pad SRAMs run through
the reset.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - held value
     - cleared by
   * - key registers, key schedule, round-key files, hash keys, AES state,
       park and data-pad registers, staging registers
     - their reset branch
   * - key bus stages at the top
     - zeros from the key unit, a cycle a stage
   * - write buffer
     - zeros written into every slot through its fill port
   * - pad SRAM entries
     - zeros written into one entry a cycle, 128 cycles in all, while the read
       port reads a wiped entry, so the macro's output register ends at zero
   * - MAC operand and multiplier stage, stored MAC, read check value
     - loaded from the cleared write word and from the multiplier, which
       gives zero once ``H`` is clear (within three cycles)
   * - plaintext out (``pt_data``), write-data port register
     - loaded with zero
   * - register-write data of the ring head
     - a reset branch on the core side, and on the ring side a write's data
       is kept only until the core has taken it

Every core reset does the same, and a shorter one stops the SRAM wipe part
way. That is harmless, because an entry is read only after a pad has been
written to it since the reset. The ring's pass-through stages hold whatever
``ring_in_data`` carried in the last cycles, and no core reset can clear
them, so the interface asks the host to carry no key on the ring during test
entry.

Resets
------

``rst_n`` resets the core domain and ``ring_rst_n`` the ring domain. Both are
asynchronous active-low inputs at both levels. Each level synchronizes each
reset into its domain (asynchronous assertion, release after two clock edges).
All other flops have a synchronous reset, or none where their content does
not matter until it is written. The top drives each channel's ``rst_n`` and
``ring_rst_n`` from its own synchronized resets.

A register access crosses between the two domains by a toggle handshake.
The ring side's request level is reset to 0. The core side follows the ring
side's level while it is in reset and while the ring domain is (the top
synchronizes ``ring_rst_n`` into the core domain for this), so a reset of
either side alone never creates a transfer and never repeats one. After a ring
reset the core side follows up to and including the third ``clk`` edge after
``ring_rst_n`` rises, one edge past its synchronized reset. The request
synchronizers have no reset and hold their levels while ``clk`` is stopped, so
after a ring reset with ``clk`` stopped they show the ring side's reset level
only from the second edge, and the third is the first that can copy it. A write is
performed at most once. It is dropped only when a reset meets it before the
core domain has taken it, and a read whose fetch meets a core reset returns
0. Copying the other side's level on release, which looks simpler, fails: a
ring side that copies a lagging acknowledge toggles its request back and the
core repeats the write (a second event pop, for example).

Minimum lengths and the rule for ports during reset are in the interface
specification.

Area and outline
----------------

The plan estimated 27,000 cells for a channel and 11,000 for the top's own
logic. The first synthesis of the full RTL (run 1 in the run records) gave about
90,300 cells for a channel (about 78,300 without buffers) and about 18,700 for the top's own
logic. The estimate had the datapath far too small. The biggest units are:

============================  ======  =============================================
unit                          cells   main content
============================  ======  =============================================
``mee_pad_engine``            46,900  32 S-boxes (17,900), the round-key file
                                      with its two 11-way read ports (11,300),
                                      the pad FIFO's staging registers (10,600)
``mee_read_path``             13,300  read buffer (4 lines of 640 bits), XOR,
                                      correction sequencer
``mee_write_path``            12,300  write buffer (4 lines), XOR, parity,
                                      ``ct_`` staging
``mee_gf64_mult``              9,400  64 x 64 carry-less product and reduction
``mee_counter_cache``          5,700  tag compare, PLRU, counter update, fill
============================  ======  =============================================

``ROUND_UNITS`` stays at 2, the smaller of the two allowed values, because a
third unit only adds cells. Nothing was cut or padded to reach an estimate.
The plan's figures were corrected to the measured RTL: 80,000 cells for a
channel, with clock gates at the leaves in place of the about 10,500 enable
muxes that the channel has now, and 20,000 for the top's own logic. Each
level's cell limit is twice its figure, 160,000 and 40,000. The channel has
89,063 logic cells at synthesis and the top 20,088 (runs 18 and 22).

Placed, with buffers, taps, the clock trees and the top's 10,048 port
buffers, the whole design holds 8 x 109,629 + 54,189 = 931,221 cells (runs 18
and 22), about four times the requirements' estimate of 227,000.

The outline was frozen at RTL freeze and is held as a goal on the die area:
342.36 x 115.56 um (39,563 um\ :sup:`2`) for the channel and 2,799.6 x 153.1 um
(428,587 um\ :sup:`2`) for the top.

The channel's core follows from its area at the planned 52% utilization. The
first placement filled 51% of a 340.2 x 113.4 um core (420 rows of 0.27 um)
with cells, taps and the seven SRAMs, so the core is 3:1 with the long side
north, as planned, but about 26% wider and taller than the plan's 270 x 90 um.
The north pins still need only 251 um of the edge.

Floorplan
---------

The channel is drawn from its data flow. The north strip, about 5 um deep,
holds the port registers under their pins, which run west to east as
``req_``, ``ctr_``, ``rd_``, ``pt_``, ``wr_`` and ``ct_`` at a pitch of 0.2 um on M5.
The read buffer, pad XOR, verification and correction sequencer lie at the
west under ``rd_`` and ``pt_``. The pad FIFO's two register files stand at the
centre just south of the north strip, with the round units, the round-key file
and the MAC multiplier around and south of them. The four counter SRAMs
(16.72 x 84 um) stand unrotated and flush with the south edge at the east end,
as two mirrored pairs whose pin edges face a shared channel, with the tag SRAM
beside them. Fills arrive on ``wr_`` and writebacks leave on ``ct_``, both
directly above them. The clock pins are at the centre of the south edge.
Channels narrower than 14 um between macros get no taps, so they are blocked.

The top's die is a row of the eight channels, at most 10 um apart, under a
north strip of about 4 um that holds one buffer for each top port right above
its channel pin, and over a south strip of about 32 um that holds the top's
own logic with the key unit, ring head, event log, counters and phase
generator at its centre. These 10,048 port buffers are counted apart from the
top's logic.

The south strip's height is set by the wires that run along it, not by the
cells. The global router keeps about 50 horizontal tracks a micron on M2, M4
and M6, and the centre's own wires, with the key bus, events and scan chains
passing to the channels, need several hundred of them at its busiest columns.
A strip of 16 um (the plan's first figure) overflowed there and the router
spilled wires over channel 4, while 32 um routes with room to spare (run 14).

Power grid and IR drop
----------------------

One VDD and one VSS. The channel grid has M1/M2 rails and M5/M6 straps, with
M5 crossing the SRAMs' M4 supply pins, and exposes its supplies on M6. The top
grid adds M7 straps down to each channel's M6 straps and a mesh of wide M8/M9
straps fed from bumps on a 50 um grid in a VDD/VSS checkerboard, so each
rail's bumps are 70.7 um apart. Each bump is given to sign-off as several
source points on the M9 straps under its pad.

Most of the top's drop is the spreading of each bump's current through the
M8/M9 mesh, so the mesh is as dense as the kit allows. Each net has a 1.5 um
strap every 5 um on both layers, which keeps the 1 um spacing that M8 and M9
need between wide straps, and a 20 um bump pad covers four straps of its own
net. M8 and M9 carry no signals at the top. The south strip's rails reach M7
through two-cut via stacks, whose cuts stand 80 nm apart because the kit's
V6 spacing rule does not allow the 34 nm of the default via.

The limit is 3% per rail at 1.25 times the peak, so 3 / 1.25 = 2.4% at the
simulated peak. The drops of the two levels add, and the limit is shared as
1.0% inside a channel (fed at its M6 pins) and 1.4% at the top (bumps to
channel pins), for both workloads. The first split, 0.5% and 1.9%, assumed
that the top's mesh would be the harder part, and the first full pass showed
the opposite. The top's M8/M9 mesh carries only power, and a resistive model
of the routed top with each channel's current spread over its area gives
about 0.9% at 94 mW a channel. The channel's M5/M6 straps share their layers
with the 1,256 north pins, and sign-off measured 0.98% and 1.02% inside the
channel at that power (run 18). The split leaves the margin at the top,
whose figure rests on a model.

The functional peak is all eight channels at full rate with half reads. The
SRAMs count 4 mW per ``fakeram_256x128`` or ``fakeram7_64x256`` and 3 mW per
``fakeregfile_128x64``, 26 mW a channel, and nothing else. The kit's SRAM views
charge internal power on every clock edge, whether or not the SRAM is
accessed (about 25 mW a channel), and sign-off adds the figures above to each
SRAM on top of its view's power. We therefore give sign-off views of the
SRAMs with the kit's timing and without power (``scripts/sram_power_view.py``,
``make sram-views``), so that each SRAM is counted once. A channel then draws
about 69 mW (43 mW of logic and clock and 26 mW of SRAM), about 0.75% inside
the channel by scaling run 18's drop.

The channel's abstract draws each M6 strap as a shape of its supply pin and,
over the strap, each M5-M6 via landing as a shape of its own (1,344 shapes a
net). The landings add no metal, but they mark where the channel's own grid
takes its current from the straps. Sign-off's IR solver ties the centre of
every shape of a block's supply pin to one node and feeds the block's whole
current in at that node. With the straps alone, those centres lay on the
channel's centre line. With the landings, each channel becomes one ideal
conductor between them, which reads too low at the channels. The top is
therefore also judged by ``make spread-ir``. It solves the same grid from the
same bump points and sheet resistances, turns each channel's pins into plain
straps, and puts the channel's current on its landings by the channel's own
power map (a cell's power goes to the nearest landing of each net, and an
SRAM's is shared by the landings above it). ``make shift-ir`` loads the
channels the same way, with a map for each phase window.

The shift peak is random patterns through every chain in the worst 2.5 ns
phase window, with the SRAMs idle. The project's shift-window script
(``make shift-ir``) solves each window at 1.25 times its power on the same grid
and sources, against the same share (1.25% inside a channel and 1.75% at the
top at that power).

Timing budgets
--------------

Setup is timed at SS (0.63 V, 100 C) with maximum RC and hold at FF with
minimum RC, with 5% OCV on cells and nets and 10% on the SRAMs, whose views
are typical only. Uncertainty is 30 ps for setup and 8 ps for hold.

At the top's ports the outside delays are 400 ps on ``req_``, ``ctr_``, ``wr_``
and ``ct_``, 500 ps on ``rd_`` and 450 ps on ``pt_``, counted from the mean
arrival of the top's ``clk`` at its registers. The channel sees these plus the
top's port buffer and its short wire, 31 ps for a BUFx2 at SS rounded up to
40 ps.

The top's reference clock and a channel's registers share only the clock
port. The reference runs about 1,100 ps from the port and a channel's
registers about 700 ps past the top's share of the path, and with 5% late and
early derates on both a port path loses about 0.05 x (1,100 + 700) = 90 ps of
setup at SS. At FF the two paths are about 660 and 430 ps, and a port loses
about 55 ps of hold. The channel closes its north ports with these margins,
so that the top closes on the channel's views:

==================================  ==========  ==========  ===================
north ports                         max (ps)    min (ps)    pin to register
==================================  ==========  ==========  ===================
``req_``, ``ctr_``, ``wr_`` inputs  530         -50         about 440 ps
``rd_`` inputs                      630         -50         about 340 ps
outputs but ``pt_``                 530         -50         about 440 ps
``pt_`` outputs                     580         -50         about 390 ps
==================================  ==========  ==========  ===================

The maximum is 400 + 40 + 90 ps for a 400 ps port, and the minimum of -50 ps
is the top's 10 ps less a hold margin of 60 ps. A 530 ps budget leaves 1,000 -
530 - 30 (uncertainty) = 440 ps from a north pin to its port register, which
is why every port has a register right under its pin. The key bus and the
event outputs get half the cycle on each side (500 ps, 20 ps minimum).

SLVT cells are at most 25% of each level's cells. Synthesis maps in LVT and
RVT, and timing repair may use SLVT up to that share.
