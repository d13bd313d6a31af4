Channel: timing ECO on the routed database
==========================================

The channel's last setup and hold misses are to be repaired on the routed
database by ``flow/eco.tcl``, and the final database is made from its
result. The stage has not yet produced a routed result (below). Make runs it
twice, once a mode: ``eco_func.odb`` (setup at SS and
hold at FF with the functional constraints) from ``route.odb``, then
``eco.odb`` (hold at FF with the shift constraints) from that, and
``flow/finish.tcl`` reads ``eco.odb`` for a level that sets ``eco_stage``.
A session holds one mode's SDC only, because the port budgets' reference
pins can't be unset, so the modes can't share one.

The stage was tried on a copy of run 18's routed database with the
constraints of commit c394013, whose north budgets carry 90 ps more setup and
a -50 ps hold minimum. Against run 18's layout that is a far larger load than
run 18's own sign-off misses (setup -12.0 ps on 3 endpoints, hold -26.2 ps on
1).

Cause and fix
-------------

The first version stopped in its incremental global route on congestion
(GRT-0116). The first two causes below were read from the global router's
source, and with both changed the incremental route ended without overflow.
The other two were seen in runs of the stage on the copy.

- The global router counts the tracks of every detailed wire as used, and it
  also kept the first global route's layer adjustments (0.5 on M2, 0.3 on M3),
  which are stored in the database. The stage sets them to 0.
- The old script removed the wires of the changed nets itself, before the
  incremental route ended. The router then still counted their tracks. It
  removes the wire of each net that it sees change and frees its tracks, so
  the stage now removes only what is left after it (nothing was left here).
- ``repair_timing -setup`` crashed with a segmentation fault in
  ``repair_setup`` three times: with rebuffering (after RSZ-0075,
  ``makeBufferedNet failed``), without it, and outside the incremental
  route. On a fully routed database the command switches to detailed-routing
  parasitics and global-routes each net that it changes. With one net's wire
  removed beforehand (it keeps its pins and guides and is routed again with
  the others) the database no longer counts as routed, the changed nets are
  estimated from placement and every other net keeps its extracted
  parasitics.
- Buffer removal merges two nets, and the global router holds no route of a
  net with detailed wires to merge (GRT-0703). Setup repair runs with
  ``-skip_buffer_removal`` and ``-skip_gate_cloning``.

The parasitics are the routed database's own extraction, one SPEF read for
each corner. The database already carries the platform's cut resistances
(17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6), the same as
sign-off's extraction uses.

Result
------

Every try read the same copy of run 18's ``route.odb`` in ``build/h_eco``
on three threads. Figures are the stage's own, on its own extraction (the
figures after repair are the repair's estimate, since no try reached the end
of detailed routing):

.. list-table::
   :header-rows: 1

   * - figure (func)
     - before
     - after repair and legalization
   * - setup at SS, worst
     - -57.4 ps
     - -28.2 ps (estimate)
   * - setup at SS, total
     - -9,512 ps, 612 endpoints
     - -1,113 ps, 308 endpoints (estimate)
   * - hold at FF, worst (10 ps margin)
     - -49.3 ps
     - -9.95 ps against the margin, so about 0 ps (estimate)
   * - hold, total
     - -18,962 ps
     - -223 ps against the margin (estimate)
   * - cells
     -
     - 2,169 added, 579 with a new master, none removed (the repair counted
       831 resizes, 202 up and 629 Vt swaps)
   * - nets with changed or moved pins
     -
     - 4,367, every wire removed by the global router itself
   * - incremental global route
     -
     - no overflow (it stops with GRT-0116 on any)

The repair's own counts (74 setup buffers, 16 hold buffers) do not add up to
the 2,169 new instances that the stage counted against its snapshot, and the
area grew 0.7%. This was not traced.

The setup misses that are left are on the north write path (the counter
cache's ``wb_data`` registers and the request intake's hazard address), where
the new budgets take 90 ps. Sizing, Vt swaps and 74 buffers took the worst from
-57.4 to -28.2 ps, so on this layout the functional session would stop on
its setup check even with a clean route.

Run 18's sign-off misses are a subset of this load, so they were not run
separately.

Time and memory
---------------

Two tries went through the whole repair and into detailed routing, with the
same counts each time. Up to the repair the stage took 7 to 8 minutes
(reading, extraction and two SPEF reads), the repair, legalization and the
incremental global route about 3 minutes.

.. list-table::
   :header-rows: 1

   * - step of detailed routing
     - first try
     - second try
   * - pin access (71,766 instance groups)
     - 16 min 20 s, 4.9 GB
     - 13 min 15 s, 5.0 GB
   * - track assignment
     - 1 min, 6.8 GB
     - 50 s, 6.5 GB
   * - first iteration
     - killed by the kernel's OOM killer at 10.4 GB, about 2 minutes in
     - stopped at 21.1 GB, about 5 minutes in, when the machine ran short of memory while another routing run grew

Track assignment ran over the whole design (529,282 vertical wires, against
523,277 in run 18's own route), and the first iteration grew towards the
full route's memory (34 GB at eight threads in run 18). So on this channel an
ECO's detailed route costs about what a full one does, however few nets
changed. Before it was killed, the second try's first iteration printed 576
warnings "marker bloat 4x width but could not find two grids to add marker
cost", all on seven new nets (``net26808`` to ``net26891``) on M2 in the
north strip under the ``rd_`` pins, between x = 18 and 44 um and y = 104 and
114 um, where the hold buffers of the read data inputs were placed.

Not settled
-----------

- No try finished detailed routing, so there are no router violation counts,
  no timing on the routed result, and no ``eco.odb``. The shift session was
  not run on a functional result. On run 18's own ``route.odb`` the shift
  constraints give hold -47.5 ps at FF and -14.5 ps at SS, on the counter
  cache's ``wb_data`` D pins, which the functional hold repair also reaches.
- The first iteration's memory means the stage needs a machine with a full
  route's memory to spare. The other way is to route only the changed nets
  with every other net held as special wiring, in a session of its own.
- The crowding of hold buffers under the ``rd_`` pins may be what the router
  could not clean. The next full run has the new budgets from placement on,
  which should leave the ECO a smaller load.
- Run 35's routed database went through the whole func repair and into
  detailed routing (:doc:`21_channel_run32`). The router read every net's
  guides and its first iteration counted 2,606,320 violations at 70%, at
  43.5 GB, so the stage was stopped. Routing the changed nets alone is the
  open part.
