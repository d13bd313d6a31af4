Design review
=============

The plan was given, with the requirements alone, to reviewers who had no part
in it. They worked concrete cases through it and reported the faults that they
could show. A second reading of the plan against the requirements added the
cases S1 to S4. Each fault below was fixed in the plan before the RTL was
written, and each row names the test or run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A hit accepted behind a miss waits for the fill, and the fill, if it came
       back on ``req_``, waits behind the hit: a deadlock. Write data ahead of a
       fill on ``wr_`` blocks it the same way.
     - high
     - ``req_ready`` stays low from each acceptance until its lookup hits.
       Fills come on ``wr_`` marked ``wr_fill`` into a fill register of their
       own, and the write buffer has room for every accepted write, so ``wr_``
       never blocks.
     - Murphi models of the counter channel and the counter stage (deadlock);
       channel bench ``test=miss`` and ``test=random``
   * - R2
     - Every channel has the same round keys, so the same line written in two
       channels after a rekey used the same pads.
     - high
     - ``chan_id`` is part of the AES input (111 bits used).
     - model test ``test_same_line_in_two_channels_differs``; top bench ``test=channels``
   * - R3
     - A core reset in mid-traffic either loses dirty counters, so a refetched
       minor repeats a pad under the same key, or keeps tags full of random
       bits.
     - high
     - A core reset is a cold reset of the protected region. Keys are cleared
       everywhere, the tags are invalidated after release, and the host loads
       a fresh key before traffic resumes.
     - channel bench ``test=reset`` and ``test=reset_min``; top bench
       ``test=reset``; ``make xcheck``
   * - R4
     - The Johnson counter parked with two phases high, so switching the clock
       muxes when ``scan_en`` changed gave half the flops an extra edge.
     - high
     - Each phase leaves through a clock gate enabled by the shift-run flop, so
       all phases park low, and the functional clocks stop low.
     - ``make shift-sim`` (load, capture with ``scan_en`` low, unload)
   * - R5
     - With bumps in a checkerboard on a 50 um grid each rail's bump feeds
       about 5,600 um², and the top's drop estimated at 1.9 to 3.9% against a
       1.6% share.
     - high
     - Bumps are several source points on the M9 straps under each pad, the
       M8/M9 straps are wide, and the split is 0.5% in a channel and 1.9% at
       the top.
     - signoff ir on the routed channel: 1.29% against its 0.5%, so the
       channel's grid needs denser straps (run 12); the top's IR has not run on
       a routed top yet
   * - R6
     - A read of line L accepted 17 cycles after a write of L gets the old line
       from memory and returns a clean line as poison.
     - medium
     - A read to a line whose write has not left on ``ct_`` is not accepted
       until it has.
     - channel bench ``test=hazard``
   * - R7
     - Plaintext waits for the MAC pad, so latency measured at ``pt_`` shows the
       MAC pad, not the data pads.
     - medium
     - The channel reports each read's data pads on ``evt_``, and the bench
       measures from that event.
     - channel bench ``FIGURE pad_latency_cycles``
   * - R8
     - With the counter SRAMs under ``rd_`` about 870 nets crossed the macro band
       on M6 alone.
     - medium
     - Counter SRAMs at the east end under ``wr_`` and ``ct_``, read path at the
       west, and about 580 nets planned over the macros.
     - channel placement (run 3); global-route congestion not run yet
   * - R9
     - After a core reset requests ran on zero round keys, and a key broadcast
       during traffic mixed old and new round keys within one block.
     - medium
     - Per-channel key-valid flag. A key load raises ``rk_hold``, each channel
       drains and answers ``rk_idle``, and only then do the words go out.
     - channel bench ``test=keys``; top bench ``test=keys``
   * - R10
     - After a minor overflow the controller rewrote a poisoned line under the
       new counters with a fresh MAC, and it then read as good.
     - medium
     - ``wr_poison`` stores the line so that it reads back as poison, and the
       re-encryption rule writes poisoned lines back that way.
     - Murphi model of the counter channel; channel bench ``test=overflow``
   * - R11
     - Hits accepted at cycles 0 and 1 both passed the old ``req_ready`` rule,
       and the second one's pads were ready at 47 cycles.
     - medium
     - ``req_ready`` is high only when a request accepted now can meet the
       32-cycle bound counting all accepted work.
     - channel bench ``test=workload`` and ``test=burst`` with
       ``pad_latency_cycles``
   * - R12
     - The 10,048 port buffers that sign-off needs at the top nearly fill its
       11,000-cell estimate.
     - medium
     - Port buffers are counted apart from the top's logic.
     - top placement (run 4), which counts the 10,048 port buffers apart
   * - R13
     - The pad FIFO takes one pad a cycle, so two pads finishing together took
       30 cycles, and the two-stage fallback's reason for a third unit was
       wrong.
     - medium
     - Data pads go straight to staging when the FIFO is empty, and the
       fallback is worked through the schedule again.
     - channel bench ``pad_latency_cycles`` (29); placed timing of the round
       unit (run 3)

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - A line written with ``wr_poison`` stored ``~(hash ^ M[63:0])``. Inverting
       the 64 bits of device 8 in memory then gave a matching MAC, and the
       tampered line read as ok.
     - high
     - A poisoned line stores ``hash ^ M[127:64]``. An attacker who does not
       know ``M`` cannot change stored bits so that it matches.
     - model test ``test_inverted_mac_attack_on_poisoned_line``; channel bench
       ``test=correct``
   * - S2
     - Nothing cleared the keys on test entry, so the data key, ``H`` and the
       round-key files could be shifted out of the chains.
     - high
     - On test entry the top holds the core reset of every level for 32
       cycles before the internal test mode rises.
     - top bench ``test=test_mode``
   * - S3
     - No port announced the fall of ``scan_en``, so the shift-run flop either
       cut a frame short or stayed set with two phases high, which gave two
       groups an extra edge after capture.
     - medium
     - A top input ``shift_run`` is sampled only between frames, and the
       tester lowers it a frame before ``scan_en`` falls.
     - ``make shift-sim``, which drives the phases as the phase generator
       does; top unit bench ``shift_phase_tb``
   * - S4
     - A lockup latch closed only while phase 0 is high cannot hold a bit from
       phase 0 until phase 3 rises 7.5 ns later, so the two flops always held
       the same bit.
     - medium
     - Each chain is stitched as four segments in phase order, with a latch
       at each of the three joins, so no link skips more than one phase.
     - ``make scan-rules`` (no link skips past one phase) and ``make
       shift-sim``
