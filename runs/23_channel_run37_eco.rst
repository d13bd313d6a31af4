Channel run 37: the third and fourth ECO rounds
===============================================

Run 37's second ECO round (:doc:`22_channel_run36`) left setup at -36.7 ps
at SS on the flow's own reading and -43.6 ps by sign-off, on 327 endpoints
behind ``req_`` and ``rd_`` inputs. This record reads those paths again,
finds two causes that the routed database can lose without a new clock tree,
and follows the two ECO rounds that remove them (commits b1a787a, 23d21dd and cecb8c5).

What the paths show
-------------------

Sign-off's timing of run 37's final database (``build/signoff/ch37``,
``timing/func/*/sta.tsv``), read endpoint by endpoint:

- The capture registers of the failing paths are not early. Their clock
  arrival, midway between early and late, lies within -14 and +19 ps of the
  mean of all 11,613 registers at SS and within -10 and +16 ps at FF
  (``rk_idle``: -2.3 and -1.1 ps). The 51 ps by which the capture clock of
  the worst path (333.2 ps) stands before the port's reference (384.2 ps) in
  the path report are the two 5% derates on the 300 or so ps of clock that
  the reference register and the capture register do not share (the
  reference is a register of another clock group, ``round_keys[621]``, that
  shares only the clock port and its first buffer), plus the reference's own
  9 ps above the mean. So finding R31 read that gap as clock skew; it is the
  derate term that the north budgets count (finding R22), and it is the same
  on every north register.
- The failing endpoints have hold to spare at FF: ``beat_data[53]`` +53.7 ps,
  ``request_id[3]`` +66.3 ps, ``request_addr[27]`` +39.5 ps, ``rk_idle``
  +20.3 ps. Only ``rd_data[279]`` into ``beat_data[279]`` (+6.3 ps of hold)
  is tight, and its setup passes (+21.3 ps). The window that R31 describes
  is therefore open for all but a handful of registers.
- Each ECO round's repair (``flow/eco.tcl``) timed the nets that it touched
  on placement estimates. In the second round 229 of its 367 resized cells
  were threshold-voltage swaps, which change no wire, yet each one handed
  both of its nets from the extraction to the estimate. Its table went from
  -21.7 ps at its last iteration to +10.0 ps in its final line, when the
  estimates replaced the extraction, and the detailed route read -36.7 ps.

Third round: threshold-voltage swaps on the extraction (commit b1a787a)
-----------------------------------------------------------------------

The kit's RVT, LVT and SLVT cells have the same outline and pins: their
LEFs differ only in the implant layers (``diff`` of the three LEFs with the
flavour's suffix and implant lines removed is empty). So a swap needs no
routing, and the routed database's own extraction stays true for it.
``flow/eco_vt.tcl`` swaps each cell on the paths under +10 ps of setup at
SS to its fastest allowed flavour, times the swap on the extraction and
undoes it if the hold slack at FF at the cell's outputs falls under 10 ps
(``flow/mee_channel.eco3.cfg.tcl`` gives the reasons for both figures).
``flow/eco_vt_shift.tcl`` then times shift mode on the result.

On the second round's database (``eco3/eco_vt.log``):

.. code-block:: text

   ECO vt before: setup at SS -36.7 ps (236 endpoints under 0, -2873.0 ps in all), hold at FF 0.7 ps (0 endpoints under 0, 0.0 ps in all)
   ECO vt pass 1: 381 endpoints under 10.0 ps, 1945 cells on their paths, 587 swapped, 55 held by hold; setup at SS -19.3 ps, hold at FF 0.7 ps
   ECO vt pass 2: 51 endpoints under 10.0 ps, 183 cells on their paths, 4 swapped, 40 held by hold; setup at SS -19.3 ps, hold at FF 0.7 ps
   ECO vt pass 3: 47 endpoints under 10.0 ps, 154 cells on their paths, 0 swapped, 38 held by hold; setup at SS -19.3 ps, hold at FF 0.7 ps
   ECO vt after: setup at SS -19.3 ps (17 endpoints under 0, -86.9 ps in all), hold at FF 0.7 ps (0 endpoints under 0, 0.0 ps in all)
   ECO vt shift: setup at SS 688.4 ps, hold at FF 7.8 ps

In a first try the stage read its pass summary from the timer's running
worst slack, which gave -1,289.6 ps after the second pass for an endpoint
whose own path read +9.7 ps (its arrival without a required time); the
stage now takes its figures from path searches. Two trial sessions that read
slack properties while they still held the path ends of a search crashed
(signal 11); the stages read no slack while they hold a search's path ends.

The finishing stage read -19.3 ps at SS (total -86.9 ps) and +0.7 ps of
hold at FF. Sign-off on it (``signoff run signoff/mee_channel.toml -D
channel=build/ch37 --out build/signoff/ch37v --record -j 12``, 62 minutes)
ended SIGNOFF OPEN, every check passing but the pending slack:

.. code-block:: text

   OPEN  slack        55 of 57 items passed, 1198 s
           fail setup/func/SS: -0.026207 ns (at least 0), req_valid to rk_idle$_SDFF_PP0_/D; 31 of 24059 endpoints miss, by 0.2388 ns in all
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN mee_channel (not signed off): 27 passed; open: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

Hold at FF +6.3 ps, output hold at FF +4.5 ps, shift hold at FF +6.4 ps,
power 69.88 mW. Of the 31 failing endpoints 28 start at ``req_valid`` and
3 at ``rd_data[53]``, ``rd_data[71]`` and ``rd_data[126]`` (-5.9, -1.5 and
-3.6 ps, with +43.8, +16.4 and +38.9 ps of hold at FF). Sign-off reads
setup 6.9 ps worse than the flow here, as on the second round.

The req_valid trunk
-------------------

Every ``req_valid`` path runs through two RVT hold buffers after the port
(``hold25742``, ``hold24023``, 60 ps at SS) and the input buffer
``input15863``, which drives 45 loads. 44 of them have 40 ps or more of
hold at FF; one, the hold buffer ``hold24024`` on the branch to
``req_ready``, has 3.1 ps, since ``req_ready``'s capture clock reads 236.4
ps at FF against the reference's 191.8 ps. So the two buffers serve one
load's hold and cost the other 44 loads 60 ps of setup; ``req_ready``
itself misses setup by 18.6 ps on another branch of the same trunk and
cannot give up hold, so the third round's swaps stopped there (the 38 cells
held by hold).

Fourth round: the trunks split (commit 23d21dd)
-----------------------------------------------

``flow/eco_trunk.tcl`` finds, on the paths still under the setup target,
each buffer fed from an input port through hold buffers that have one load
each. The loads of that buffer whose hold at FF would fall under the floor
without the chain keep it, through new buffers of the chain's cell; the
buffer itself moves to the port's net. The kept loads get buffers until
their hold reads 5 ps above the floor (at most four), since the trunk's long
net had also slowed their inputs. The stage judges on the extraction,
legalizes the new cells alone, routes the changed nets along new guides and
leaves every other wire; the extraction, a threshold-voltage round and the
shift check follow.

Before its route, on the third round's database (``eco4/eco_trunk.log``):

.. code-block:: text

   ECO trunk: req_valid through 2 hold buffers into input15863: 1 loads keep the chain with 4 new buffers (hold at FF 15.8 ps before the route), 44 loads move to the port; the chain took 23.3 ps at FF
   ECO vt round 1: setup at SS 0.8 ps (0 endpoints under 0, 0.0 ps in all), hold at FF 0.7 ps (0 endpoints under 0, 0.0 ps in all)
   ECO trunk: req_addr[22] through 2 hold buffers into input15835: 1 loads keep the chain with 2 new buffers (hold at FF 15.5 ps before the route), 6 loads move to the port; the chain took 23.0 ps at FF
   ECO trunk: req_addr[24] through 2 hold buffers into input15837: 1 loads keep the chain with 1 new buffers (hold at FF 9.8 ps before the route), 5 loads move to the port; the chain took 25.5 ps at FF
   ECO trunk: 16 nets without a wire go to the detailed route

The figures before the route time the new nets without parasitics.

The route did not end. Its first iteration reached 90% with 215
violations in 20 min 30 s (37.5 GB) and then stopped with
``[ERROR DRT-1231] Pin u_pad_engine/u_round_key_file/round_keys\[844\]$_SDFFE_PP0P_/SE does not have access point``,
on a scan enable net that the stage had not touched, as the ECO stage's
first round had on run 35. The stage's retry reads the pin from its own log,
which the router had not flushed, so it found no pin and stopped the flow
(``make`` error at ``eco4/route.odb``). Commit cecb8c5 makes such a stop
remove every scan enable net's wire and route again, as the shift session
of ``flow/eco.tcl`` does before its route, and adds the removal of one chain
buffer where every load needs the chain but its hold at FF allows it (for
the three ``rd_data`` registers above). Neither change has run: the fourth
round is to be run again, then finished and signed off.

Fourth round, second run (commit cecb8c5)
-----------------------------------------

``make gds`` ran the fourth round again from the third round's database. The
stage split the same three trunks and removed one chain buffer from each of
three ``rd_data`` chains whose loads all need the chain but had hold to
spare (``eco4/eco_trunk.log``):

.. code-block:: text

   ECO trunk: rd_data[53] through 4 hold buffers into input15762: every load needs the chain (hold at FF 38.2 ps), so hold23478 (11.6 ps at FF) is removed
   ECO trunk: rd_data[126] through 4 hold buffers into input15523: every load needs the chain (hold at FF 33.3 ps), so hold23614 (11.6 ps at FF) is removed
   ECO trunk: rd_data[137] through 6 hold buffers into input15535: every load needs the chain (hold at FF 32.6 ps), so hold22802 (8.5 ps at FF) is removed
   ECO vt round 3: setup at SS 5.4 ps (0 endpoints under 0, 0.0 ps in all), hold at FF 0.7 ps (0 endpoints under 0, 0.0 ps in all)
   ECO trunk: 19 nets without a wire go to the detailed route

The route stopped as before, at 80% of its first iteration with 334
violations, on ``round_keys[844]``'s scan enable pin (DRT-1231). The retry
removed the wires of all 228 scan enable nets and routed again:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 6367.
   [INFO DRT-0267] cpu time = 02:59:10, elapsed time = 00:23:52, memory = 35688.64 (MB), peak = 37965.28 (MB)
   ...  1381, 833, 479, 438, 441, 425, 415, 405, 404, then 334 from the 13th iteration to the 64th
   [INFO DRT-0267] cpu time = 07:24:44, elapsed time = 01:23:55, memory = 35161.34 (MB), peak = 38442.80 (MB)
   ECO trunk: detailed route ended after 1 stops, 334 routing violations

Of the 334 violations, 96 are shorts, 111 end-of-line keep-outs and 75
metal spacings. Most lie in the north-west corner (x 0 to 40 um, y 100 to
115 um), on the new trunk nets of ``req_valid``, ``req_addr[22]`` and
``req_addr[24]`` (``net15862`` in 71, ``net20530`` in 64, ``net15836`` in
41, ``net20560`` in 38), with shorts against the ``rd_data`` pins and the
supply straps on M6 along the north edge; 23 more sit around x = 150 um,
y = 50 um on M1 and M2. The corner holds the request ports, their input
buffers and hold chains under the north pin strip, and the split moves each
trunk buffer to the port's net, so 44, 6 and 5 loads across the die are
reached from there anew. The 334 did not fall in 52 iterations.

So the split, as built, does not route in this corner. A split that keeps
the trunk where it is and gives the one load that needs the chain a branch
of its own would change less there, but it needs the same route of the whole
die (about 25 minutes an iteration at 38 GB) and was not tried. The fourth
round is taken out of the flow (commit db2d5fe) and kept as
``runs/trials/eco_trunk_split.patch``; ``make gds`` ends again on the third
round's database, and the finishing stage rebuilt it byte for byte (the same
``final.odb``; the SPEF differs in its date line).

No swap alone closes ``req_valid``: ``req_ready``'s hold path at FF runs
through the two chain buffers, then ``hold24024`` and ``_6420_`` (both RVT
already, so no slower flavour) and then ``_6698_`` and ``hold24026``, which
its failing setup path at SS shares. Its capture clock, derated, arrives 39.7 ps before
the reference at SS and 44.6 ps after it at FF, so this register has the
narrow window that finding R31 describes, and a faster chain takes hold that
it does not have.

State at the end of this record
-------------------------------

- ``build/ch37/final.*`` is the third round's result, signed off as above:
  SIGNOFF OPEN, setup -26.2 ps at SS on 31 endpoints, every other check
  passing. It is what the pending list describes, and ``make gds`` rebuilds
  it.
- Three different repairs have now been run on the routed database against
  the open setup at SS: timing repair on the extraction with a route of the
  changed nets (two rounds, -51.6 and -36.7 ps), threshold-voltage swaps timed
  on the extraction (-19.3 ps on the flow's reading, -26.2 ps by sign-off),
  and the split of the input trunks (no clean route). The miss stays in the
  pending list with its best figure, and the channel is not signed off.
