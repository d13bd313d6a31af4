Coverage of both levels and the channel's mutant survivors
==========================================================

We measured RTL coverage of both benches for the first time and answered the
survivors of the channel's mutant run (run 6) with new tests:

.. code-block:: text

   signoff run signoff/mee_channel.toml --only coverage -j 3 --out build/signoff/verif-cov-channel
   signoff run signoff/mee_top.toml --only coverage -j 3 --out build/signoff/verif-cov-top
   signoff run signoff/mee_channel.toml --only mutants -j 3 --out build/signoff/verif-mutants
   signoff run signoff/LEVEL.toml --only lock,design,bench -j 3 --out build/signoff/verif-bench-LEVEL

Coverage
--------

Both levels were over the bars of 90% of lines and of branches before any
change. The coverage check still fails on one item at each level, because the
rows ``mee_channel:coverage`` and ``mee_top:coverage`` in ``signoff/pending``
no longer cover a failure and must be removed.

=====================  ======  ======  ======  ======
figure                 channel         top
---------------------  --------------  --------------
\                      before  after   before  after
=====================  ======  ======  ======  ======
lines (%)              99.83   99.83   96.91   99.86
branches (%)           99.60   99.87   96.96   99.89
branches missed        3       1       27      1
=====================  ======  ======  ======  ======

The channel missed three branches. The shift select of ``mee_clock_mux`` was
never true, because the bench tied ``test_mode`` and ``scan_en`` low. The
reset run now raises and lowers both with every clock stopped low, as the
specification requires around a mode change, and then applies both resets and
loads keys. The correction sequencer's count of a second match was never
reached, because no fault matched after two different rebuilds. The
specification returns such a line as poison. The correct run now builds such
faults from ``H``. The check is linear, so we solve by elimination over GF(2)
for a fault on two devices and parity whose two rebuilds both give a zero check
difference. Only some device pairs have one for a given ``H``, so the bench
tries every pair and loads new keys if none has.

The top's runs reached no dirty writeback, rekey, poisoned write, ``ctr_ready``
stall, double match or unknown channel register, which is where its 27 missed
branches were. The channels run now does all of these in one channel.

One branch and its two lines stay missed at both levels:

.. code-block:: text

   rtl/mee_counter_cache.sv:519  mee_counter_cache  else  if (request_done) begin

This is the counter stage waiting in ``STATE_PRESENT`` because its job or line
was not taken in the cycle it was presented. The acceptance rule samples
``pad_start_ok``, ``rd_room`` and ``wr_room`` before it accepts, and the
writeback is handed to the write path before the fetch is sent, so the pad
engine and both paths always take them at once and no port sequence leads
there. We left it without an exclusion, which would belong in the sign-off
configuration.

The top's coverage run took 7 min 11 s and 2.7 GB at most with 3 threads, and
the channel's 5 min 57 s and 2.7 GB, most of it in the Verilator build.

Mutants
-------

The mutant run drew the same 50 mutants as run 6 and passed in 11 min:

=========================  ===============  ===============
figure                     run 6            this run
=========================  ===============  ===============
all modules, caught        28 of 30         29 of 30
control logic, caught      18 of 20         19 of 20
survivors                  6, 22, 92, 106   22, 106
=========================  ===============  ===============

.. code-block:: text

   6,all,caught,"test=keys,seed=6","rtl/mee_round_key_file.sv:24: ... reset stuck at 0 ..."
   92,control,caught,"test=workload,seed=1","rtl/mee_request_intake.sv:139: ... stuck at 0 ..."
   note: survivor 22 (all): rtl/mee_pad_fifo.sv:179: u_pad_engine.u_pad_fifo.fetch_pad[2] stuck at 0
   note: survivor 106 (control): rtl/mee_write_path.sv:149: u_datapath.u_write_path.line_ready stuck at 1

- 92 (every read waits for an empty hazard table) is caught. The workload run
  at both levels now fails when ``line_cycles`` as printed is over 25.00. Under
  the mutant the channel prints 37.94.
- 6 (reset does not clear the round-key file) is caught at the channel. The
  mutant sits on one word of the file only (word 30, found from the mutated
  netlist), so the random word left out by the reset runs' key loads seldom
  hit it. The keys run now gives 45 core resets, each followed by a load
  without word 0 to 44 in turn and a write, whose ciphertext shows the missing
  word at zero. The top bench cannot see this mutant through a scan unload.
  ``scan_out`` is tied to zero in the RTL because the chains are stitched by
  the flow, and on a netlist the specification does not say which unloaded
  bits hold the keys.
- 22 (``fetch_pad[2]`` forced to zero while ``read_enable`` is low) cannot be
  caught. ``fetch_pad`` is used only in the cycle after ``read_enable`` was
  high, when it holds the loaded value, so the change is invisible at every
  output. A Yosys proof of ``mee_pad_fifo`` against the mutated copy (SRAMs
  cut out and their pins compared, ``equiv_induct -seq 3``) proves all 4,431
  compared signals equal, and the same proof fails on a real change of the
  loaded value. Sign-off did not try this itself ("the design is too large").
  The late read data behind back-to-back reads that run 6 asked for was
  already in the burst run, which is now listed in the bench's notes, and
  every line and branch of the pad FIFO is covered.
- 106 (the write path takes a line whatever its ready) stays unreachable. The
  counter stage waits for the writeback handshake before it sends the fetch, so
  ``wb_valid`` is low whenever a line is presented, and a full order queue is
  prevented by ``wr_room`` in the acceptance rule.

Bench runs
----------

Every run passes at both levels (channel 19 of 19 items, top 11 of 11). The
channel's eleven runs simulate in 3.0 s and the top's six in 6.8 s. The new
double-match check was seen to fail on a copy of the RTL in which a second
match counts as one.

Not run
-------

Gate-level runs, since there is no final netlist yet, and the top's mutants,
which are still pending.
