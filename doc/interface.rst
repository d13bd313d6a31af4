Vimmerby-MEE interface
======================

This is what a memory controller, a host and a tester see at the ports of the
channel partition ``mee_channel`` and the top level ``mee_top``. A testbench
can be written from it alone. All times are in cycles of the port's clock.

Channel ports
-------------

North edge, west to east in this order. Within each data bus the order is by
device and then by DDR transfer, which is ascending bit order (see the burst
layout in the specification). The committed pin-order file lists every pin.

==================  ===  =====  ===============================================
port                dir  width  meaning
==================  ===  =====  ===============================================
``req_valid``       in   1      request offered
``req_ready``       out  1      request accepted in a cycle with both high
``req_op``          in   2      0 read, 1 write, 2 reserved, 3 rekey
``req_addr``        in   34     line address
``req_id``          in   6      request ID, returned on ``pt_id`` or ``ct_id``
``ctr_valid``       out  1      counter request offered
``ctr_ready``       in   1      counter request taken in a cycle with both high
``ctr_op``          out  1      0 fetch, 1 writeback
``ctr_page``        out  28     page number
``rd_valid``        in   1      read-data beat
``rd_id``           in   6      ID of the read the beat belongs to
``rd_data``         in   320    ciphertext beat, ten devices
``pt_valid``        out  1      plaintext beat
``pt_id``           out  6      request ID
``pt_status``       out  2      0 ok, 1 corrected, 2 poison
``pt_data``         out  256    plaintext beat
``wr_valid``        in   1      write-data or fill beat
``wr_ready``        out  1      high whenever the core domain is out of reset
``wr_fill``         in   1      the beat is a counter-block fill
``wr_poison``       in   1      store this line as poison (beat 0 counts)
``wr_data``         in   256    plaintext beat, or counter-block half
``ct_valid``        out  1      ciphertext beat
``ct_id``           out  6      request ID (0 for a counter beat)
``ct_status``       out  2      0 data, 1 counter, 2 refused
``ct_data``         out  320    ciphertext beat, ten devices
==================  ===  =====  ===============================================

That is 1,256 pins. South edge:

=======================  ===  =====  ==========================================
port                     dir  width  meaning
=======================  ===  =====  ==========================================
``clk``                  in   1      core clock, 1.0 GHz
``ring_clk``             in   1      ring clock, 100 MHz, asynchronous
``shift_clk0..3``        in   1      shift phases, 100 MHz, from the top
``rst_n``                in   1      core reset, asynchronous, active low
``ring_rst_n``           in   1      ring reset, asynchronous, active low
``test_mode``            in   1      test mode (static in a test)
``scan_en``              in   1      scan shift enable
``scan_in``              in   16     chain inputs
``scan_out``             out  16     chain outputs
``chan_id``              in   3      channel number, tied at the top
``ring_in_valid``        in   1      ring byte in
``ring_in_data``         in   8
``ring_out_valid``       out  1      ring byte out
``ring_out_data``        out  8
``rk_valid``             in   1      round-key word
``rk_addr``              in   6      0 to 43 round keys, 44 and 45 ``H``
``rk_data``              in   32
``rk_hold``              in   1      key load pending: stop accepting and drain
``rk_idle``              out  1      ``rk_hold`` is high and no work is left
``evt_valid``            out  1      event
``evt_code``             out  4      event code
``evt_addr``             out  34     line address of the event
=======================  ===  =====  ==========================================

Requests
~~~~~~~~

A request is taken in a cycle where ``req_valid`` and ``req_ready`` are both
high. ``req_ready`` leaves a register, so nothing in its own cycle changes it.
It is low in the cycle after every acceptance and stays low until that
request's counter lookup has hit, which for a miss is after the fill. The rule
that sets it is the acceptance rule in the specification. Its effect at the
ports is that a counter-hit read's data pads are ready within 32 cycles, that
nothing is accepted while a miss is outstanding, and that ``rd_`` and ``wr_``
never need to stall. A write that clears the accept enable takes effect within
4 cycles of ``clk`` after the ``ring_clk`` edge at which the channel's node
samples the packet's first data byte.

While an accepted write (refused or not) has not yet left on ``ct_``, the
read-after-write check is made on the offer of the cycle before. ``req_ready``
then rises only in the cycle after one with ``req_valid`` high, and stays low
while the offer is a read of such a write's line. The controller must
therefore raise ``req_valid`` without waiting for ``req_ready``, and hold an
offer unchanged (op, address and ID) until it is taken. For example, while a
write to line A waits, ``req_ready`` stays low on an idle port. A write to
line B offered in cycle n can then be taken in cycle n + 1, and a read of A no
earlier than the second cycle after A's last ``ct_`` beat.

A read is answered by two ``pt_`` beats. A write is answered by two ``ct_``
beats with status data, or by one beat with status refused and all data bits
zero when its line's minor is already 127 (its data is then dropped). A rekey
changes only the counter block of ``req_addr``'s page and is answered by
nothing at the ports except the event. A request with op 2 is accepted, does
not look up the counter cache and is reported as ``BAD_OP``.

Reads, writes and rekeys look up the counter cache alike, so a rekey or a
refused write can miss and cause a writeback and a fetch. A hit or a fill
updates the replacement bits. A fill is installed clean. A write marks its
block dirty and a rekey does too, while a refused write leaves the block
unchanged. A refused write and a rekey raise only their own event, never a
``WRITE_*`` or ``READ_*`` event, so the counters do not count them as writes,
hits or misses.

Read data
~~~~~~~~~

The controller returns each read's ciphertext as two ``rd_`` beats on
consecutive cycles, beat 0 first, in the order of the read requests. It may
send them from the cycle after the read was accepted. ``rd_id`` must be the
read's ID and is returned on ``pt_id``. Plaintext beats leave in read order,
beat 0 first, on consecutive cycles, with the same status on both beats. A
poisoned line has all plaintext bits zero.

Write data and fills
~~~~~~~~~~~~~~~~~~~~

The controller sends each accepted write's data as two ``wr_`` beats on
consecutive cycles with ``wr_fill`` low, in write order, from the cycle after
the write was accepted. ``wr_poison`` of beat 0 marks the line as poison. A
refused write's data is sent as usual and dropped.

A fill answers a ``ctr_`` fetch: two beats on consecutive cycles with
``wr_fill`` high, beat 0 holding counter-block bits 255 to 0. Its first beat
comes no earlier than the cycle after the fetch handshake. Fill beats at any
other time are ignored. A fill's beats
and a write's beats never interleave. ``wr_ready`` is high whenever the core
domain is out of reset, so the controller never needs to wait.

Counter channel
~~~~~~~~~~~~~~~

On a miss the channel first writes back a dirty victim: a ``ctr_`` request
with op writeback and the victim's page, and, from the cycle of that
handshake on, two ``ct_`` beats with status counter that hold the block
(devices 0 to 7, beat 0 the low half, device 8 zero, device 9 the parity).
In the cycle of the writeback's second ``ct_`` beat it sends a fetch for the
missed page and waits for the fill.
``ctr_valid``, ``ctr_op`` and ``ctr_page`` leave registers and are held
unchanged from the cycle ``ctr_valid`` rises until the handshake, and
``ctr_valid`` is low in the cycle after it. The controller fetches the block,
verifies it against its integrity tree and returns it. It must finish a
writeback of a page before it returns a fill of the same page, or an old
counter would come back.

When a write is refused, the controller re-encrypts the page: it reads every
line of the page, sends a rekey request for the page, and writes every line
back. A line that it read as poison is written back with ``wr_poison`` so that
it still reads as poison.

Key bus
~~~~~~~

``rk_valid`` with ``rk_addr`` and ``rk_data`` writes one word: round key ``r``
is words ``4r`` to ``4r+3`` (word ``4r`` is bits 127 to 96 of the round key,
FIPS-197 ``w[4r]``), and words 44 and 45 are ``H[31:0]`` and ``H[63:32]``.
Word 0 clears the channel's key-valid flag and word 45 sets it. A word keeps
its value until it is written again, and a core reset clears every word to
zero, so a load that leaves a word out after a core reset uses zero for it.

``rk_hold`` makes the channel stop accepting and drain. ``req_ready`` and
``rk_idle`` are registers, so both follow ``rk_hold`` one cycle late.
``req_ready`` is low from the cycle after ``rk_hold`` rises and can be high
again from the cycle after it falls. ``rk_idle`` is high no earlier than the
cycle after ``rk_hold`` rises, and only once every accepted request has
finished at the ports, including a request taken in the first cycle of
``rk_hold`` and reads whose data is still to come. It falls in the cycle after
``rk_hold`` falls. The tag invalidation after a core reset does not delay it.
Words are only sent while ``rk_idle`` is high.

Events
~~~~~~

One event per cycle at most. A data-pad event (``READ_HIT``, ``READ_MISS``,
``WRITE_HIT`` or ``WRITE_MISS``) goes out in the cycle after the line's fourth
data pad is written. Counting the acceptance cycle as cycle 0, it is on
``evt_`` in cycle 33 at the latest, so the pads are ready within 32 cycles.
For a miss, cycle 0 is the cycle of the fill's second beat. Other events may
wait a few cycles in a 4-entry queue and keep their order. Within one request
``WRITEBACK`` comes before the data-pad event, and ``CORRECTED`` or ``POISON``
after it. The order between events of different requests follows from their
timing and is not otherwise defined.

====  ==============  ==========================================================
code  name            meaning (``evt_addr``)
====  ==============  ==========================================================
1     ``READ_HIT``    a counter-hit read's data pads are ready (line)
2     ``READ_MISS``   a read's data pads are ready after a fill (line)
3     ``WRITE_HIT``   a counter-hit write's data pads are ready (line)
4     ``WRITE_MISS``  a write's data pads are ready after a fill (line)
5     ``CORRECTED``   a read line was corrected (line)
6     ``POISON``      a read line was returned as poison (line)
7     ``REFUSED``     a write was refused at minor 127 (line)
8     ``REKEY``       a page was rekeyed (the request's line)
9     ``WRITEBACK``   a dirty counter block was written back (page, line 0)
10    ``BAD_OP``      a request with op 2 (line)
====  ==============  ==========================================================

Register ring
-------------

The ring is eight bits wide in the ``ring_clk`` domain. It runs from the
host's ``ring_in`` through the top's node and channels 0 to 7 back to the
host's ``ring_out``. Every node is one register stage. At the top a byte
sampled from ``ring_in`` at ``ring_clk`` edge k leaves on ``ring_out`` just
after edge k + 8, and the host samples it at edge k + 9, so the ring's latency
is 9 cycles (1 cycle at a channel on its own). Bytes are qualified by
``ring_in_valid`` and may have gaps. Every packet is six bytes:

====  ======================================================================
byte  content
====  ======================================================================
0     bit 7: 1 write, 0 read. Bits 3 to 0: node (0 top, 1 to 8 channel 0 to 7).
      Bits 6 to 4 are ignored, and a packet to node 9 to 15 returns unchanged
1     register address
2..5  data, least significant byte first
====  ======================================================================

A write packet passes on unchanged and writes the register. A read packet is
posted: in its data bytes the addressed node returns the value fetched by the
previous read packet to that node (0 after a ring reset) and fetches the
register that the packet names. The host therefore reads a register with two
packets. Writes to an unknown address do nothing; reads of one return 0.
Packet framing restarts at ring reset.

The top takes one register write at a time into its core domain. While
``clk`` runs, a write crosses within about three ``ring_clk`` cycles of its
last byte, long before the next packet can end. If ``clk`` is stopped, a write
packet to node 0 whose last byte arrives before the previous write has crossed
is dropped, and the previous write is performed once ``clk`` runs again.
Nothing reports the dropped write. While ``clk`` is stopped the host should
therefore send at most one write to node 0. A read packet to node 0 fetches
only after every earlier write packet to node 0 has been performed or
dropped.

After a ring reset the top's core domain takes its first transfer from node 0
after the third ``clk`` edge that follows ``ring_rst_n`` rising (the fourth
with a metastable first sample). A write or read to node 0 whose last byte
(for a read, its address byte) comes before then, or within two ``ring_clk``
cycles after it, may be dropped. A dropped read fetches nothing, so the next
read to node 0 returns 0. With ``clk`` running this never happens, because the
first packet after a ring reset ends long after that edge. After a ring reset
with ``clk`` stopped, the host should send nothing to node 0 until ``clk`` has
run for four cycles and then three ``ring_clk`` cycles have passed.

Top registers (node 0)
~~~~~~~~~~~~~~~~~~~~~~

===========  ====  =============================================================
address      kind  content
===========  ====  =============================================================
0x00         RO    identification, 0x4D454501
0x01         RO    bit 0 keys valid (cleared when a load starts, set when it
                   ends), bit 1 key load busy
0x02         WO    key load: writing bit 0 as 1 starts a load
0x04..0x07   WO    data key, word ``i`` is bits ``32i+31`` to ``32i``
0x08..0x09   WO    hash key ``H``, word ``i`` is bits ``32i+31`` to ``32i``
0x10         RO    event head: bit 31 valid, bit 30 overflow, bits 29 to 27
                   channel, bits 26 to 23 code, bits 1 to 0 ``addr[33:32]``
0x11         RO    event head ``addr[31:0]``
0x12         WO    event pop: writing any value removes the head and clears
                   overflow
0x20+8c+k    RO    counter ``k`` of channel ``c``: 0 reads, 1 writes, 2 hits,
                   3 misses, 4 corrections, 5 poisons (32 bits, wrapping)
0x60         WO    writing any value clears every counter
===========  ====  =============================================================

Bits that are not listed read 0. Write-only registers read as 0, and writes
to read-only registers are ignored.

The event log holds 16 events of codes 5, 6, 7 and 10. Each channel has a
capture register, and a round-robin arbiter moves one event per cycle into the
log, so events of one channel stay in order while events of different channels
within 8 cycles of each other may be logged in either order. An event that
finds its channel's capture register still busy, or the log full, is dropped
and sets overflow. A pop frees the head entry in the cycle it is performed, so
an event that reaches a full log in that cycle is logged and does not set
overflow. An empty log reads only the overflow bit at 0x10 and 0 at 0x11, and
a pop of an empty log only clears overflow. A counter clear takes effect in
the cycle after the write. A core reset clears the key registers, the event
log and the counters. The counters count the channels' events: reads are codes
1 and 2, writes 3 and 4, hits 1 and 3, misses 2 and 4.

Channel registers (node 1 + c)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=======  ====  =================================================================
address  kind  content
=======  ====  =================================================================
0x00     RO    bit 0 keys valid, bit 1 tags invalidated, bit 2 miss outstanding
               (from a lookup's miss until its fill is installed), bit 3 idle
               (no accepted request is unfinished at the ports), bits 6 to 4
               ``chan_id``
0x01     RW    bit 0 accept enable (1 after a ring reset)
=======  ====  =================================================================

Bits that are not listed read 0 and are not stored, so a write to the control
register changes bit 0 only. Writes to the status register are ignored.

Top ports
---------

The top's north ports carry the channel port names above, eight channels
packed with channel 0 in the low bits (``req_valid[7:0]``, ``req_addr[271:0]``
and so on). Its south ports:

=====================  ===  =====  =============================================
port                   dir  width  meaning
=====================  ===  =====  =============================================
``clk``                in   1      core clock
``ring_clk``           in   1      ring clock
``test_clk``           in   1      test clock, 400 MHz
``rst_n``              in   1      core reset
``ring_rst_n``         in   1      ring reset
``test_mode``          in   1      test mode
``scan_en``            in   1      scan shift enable
``shift_run``          in   1      shift frames run while high
``scan_in``            in   132    chain inputs (``16c+k`` channel, ``128+k`` top)
``scan_out``           out  132    chain outputs
``ring_in_valid``      in   1      host to ring
``ring_in_data``       in   8
``ring_out_valid``     out  1      ring to host
``ring_out_data``      out  8
=====================  ===  =====  =============================================

Key load
~~~~~~~~

The host writes the four data-key words and the two hash-key words, then
writes 1 to the key-load register. The top raises ``rk_hold`` to all
channels. Each stops accepting and drains. When all eight answer ``rk_idle``,
the top sends the 46 words, one per cycle, and drops ``rk_hold`` in the cycle
after the last. Each channel sees the key bus two register stages after the
key unit and behaves at its own ``rk_`` pins as described under Key bus, so
its ``req_ready`` can rise again in the third cycle after ``rk_hold`` falls at
the key unit. While a load is busy (status bit 1), writes to the key-load
register and to the key registers are ignored. The key registers keep their
values after the load, so a later load without new writes repeats the key.

Ordering rules
--------------

Where requests meet on one line, page, set or resource, the outcome is:

==============================  ===============================================
case                            outcome
==============================  ===============================================
read after write, same line     The read is not accepted until the write's
                                ciphertext has left on ``ct_``, so the read
                                returns the new data.
write after write, same line    Both are accepted. The second write's minor is
                                the first's plus one, and the ciphertexts leave
                                in order.
read after read                 Plaintext leaves in read order.
request after a miss            Not accepted until the miss has been filled
                                and its lookup hit.
two pages in one set            Handled in order. A dirty victim is written
                                back before its replacement is fetched.
fill against writeback, same    The controller must finish the writeback
page                            before it returns the fill.
rekey                           Affects only requests accepted after it.
                                Requests before it keep their counters.
write at minor 127              Refused, one ``ct_`` beat with status refused
                                in write order, minor unchanged, data dropped.
poisoned write-back             Stored with ``T = hash ^ M[127:64]``, so it
                                reads back as poison under any later counter,
                                whatever bits of device 8 are changed.
``ct_`` between kinds           Data, refused and counter beats leave in the
                                order the counter stage produced them. A
                                line's two beats are never split.
``pt_`` against ``ct_``         Independent; their relative order is free.
read and write at the MAC       The multiplier is shared; which goes first is
multiplier                      free and not visible at the ports.
events in one cycle             A data-pad event goes first; others queue in
                                order.
key load during traffic         Accepted requests finish under the old keys.
                                New requests wait for the new keys.
==============================  ===============================================

Resets
------

=====================  ========================================================
reset                  effect
=====================  ========================================================
``rst_n`` alone        A cold reset of the protected region. All accepted
                       work is lost, dirty counters are lost, the keys are
                       cleared at the top and in every channel. After release
                       each channel invalidates its 64 tag sets, with
                       ``req_ready`` low. The host must load fresh keys before
                       traffic resumes. The ring goes on working. A register
                       write crossing into the top's core domain is performed
                       at most once, and a read crossing returns 0 or the
                       register's value.
``ring_rst_n`` alone   Clears the ring nodes and their crossings. A ring packet
                       in flight is lost and framing restarts. Each channel's
                       accept enable returns to 1. Traffic goes on.
both                   Both effects.
=====================  ========================================================

Minimum lengths: ``rst_n`` low for at least 4 cycles of ``clk``, and
``ring_rst_n`` low for at least 4 cycles of ``ring_clk``, with the clock
running. These cover the two-flop synchronizer, one synchronous-reset edge,
and the settling of the handshake synchronizers, which are not reset.

While a domain is in reset no port behind it accepts a transfer: ``req_ready``
and ``wr_ready`` are low, ``ctr_valid``, ``pt_valid``, ``ct_valid``,
``evt_valid`` and ``rk_idle`` are low, and ``rd_``, ``wr_`` and ``rk_`` input
beats are ignored. A core reset ends an offer on ``req_``, and ``req_`` is
ignored in reset. In the ring domain ``ring_out_valid`` is low and input bytes
are ignored. Both resets assert at once. ``wr_ready`` falls with ``rst_n``, the
other core outputs are low from the first ``clk`` edge after it, and
``ring_out_valid`` is low from the first ``ring_clk`` edge after ``ring_rst_n``
falls.

Release is counted in rising edges of the domain's clock, edge 1 being the
first one after the reset input rises. At the top the core reset reaches each
channel through two reset stages and the channel's own synchronizer, and the
ring reset reaches every node, the top's included, through two synchronizers
in series.

=================================================  =============  =============
after ``rst_n`` rises (``clk`` edges)              channel        top
=================================================  =============  =============
core domain leaves reset at edge                   2              6 (the top's
                                                                  own logic 2)
``wr_ready`` rises just after edge                 2              6
first edge that samples ``rd_``, ``wr_``, ``rk_``  3              7
tag invalidation, ``req_ready`` low                edges 3 to 66  edges 7 to 70
first edge that can take a request                 68             72
=================================================  =============  =============

=================================================  =============  =============
after ``ring_rst_n`` rises (``ring_clk`` edges)    channel        top
=================================================  =============  =============
ring nodes leave reset at edge                     2              4
first edge that takes a ring byte                  3              5
=================================================  =============  =============

A metastable first sample in the input synchronizer can move each figure one
edge later. A request also needs valid keys, so after a core reset the first
request is taken only after a key load, which at the top comes through the
ring long after edge 72. The host sends byte 0 of the first packet in the
sixth ``ring_clk`` cycle after ``ring_rst_n`` rises or later, so that it is
sampled at edge 6 or later. That is safe at both levels, a metastable first
sample included.

Test
----

Raising ``test_mode`` at the top asserts the core reset of the top and of
every channel at once, as ``rst_n`` does, so ``req_ready`` and every core
valid are low from the first ``clk`` edge after it. Test entry clears all
secrets before the internal test mode rises, 258 ``clk`` edges after
``test_mode`` (see the specification): run ``clk`` for at least 264 cycles
after raising ``test_mode``, then ``test_clk`` for at least 8 cycles, before
raising ``scan_en``. The nine pass-through stages of the ring take
``ring_in_data`` in every ``ring_clk`` cycle, and no core reset clears them.
So from raising ``test_mode`` until the internal test mode rises, the host
sends no packet and drives no key on ``ring_in_data`` while ``ring_clk`` runs
for at least 9 cycles. In shift mode ``test_clk`` runs at 400 MHz and frames of four phases run while ``shift_run`` is high.
Chain inputs are sampled by phase 0 and chain outputs change after phase 3.

``shift_run`` must be low whenever ``scan_en`` is low. It is raised after
``scan_en`` has risen and lowered at least one frame before ``scan_en`` falls,
because the clock muxes switch with ``scan_en`` and must find every phase
parked low.

In capture mode every register takes its functional next state at each
``clk`` and ``ring_clk`` edge, so the core and the ring work as in functional
mode. A shift loads
every ring stage from the chains, so the bytes in flight are lost, and after
``shift_run`` frames ``ring_out_valid`` and ``ring_out_data`` show chain data,
which can be a valid byte with any value. Each ``ring_clk`` edge moves every
byte one node on, in capture as in functional mode, and no node ever raises a
byte of its own. With ``ring_in_valid`` held low, ``ring_out_valid`` is
therefore low from the ninth ``ring_clk`` edge after a shift, and the bytes
that leave before then carry no packet. For example, a capture of two
``ring_clk`` edges leaves on ``ring_out`` the byte that the shift put into
channel 5's node.

A shift also leaves the framing of every node random, and ``test_mode``
falling resets nothing in the ring. The host therefore holds
``ring_in_valid`` low and ignores ``ring_out`` from the first shift until it
has applied the ring reset that follows test mode. After test mode the host
applies both resets and loads keys.
