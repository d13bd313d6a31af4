Channel clock tree: clock gates out
===================================

The first clock tree of the channel was built on the placed run-3 netlist,
which had about 140 clock gates inferred by synthesis under the four
phase-group muxes. The tree builder put the gates on a tree of their own under
each mux and built a subtree below each gate, then balanced the latencies by
inserting 58 delay buffers. At SS the registers' clocks then spread from 474
to 554 ps over 1,467 leaf nets.

.. code-block:: text

   [INFO CTS-0011]  Clock net "g_clock_group\[0\].u_clock_mux.clk_out" for macros has 34 sinks.
   [INFO CTS-0011]  Clock net "g_clock_group\[0\].u_clock_mux.clk_out_regs" for registers has 1225 sinks.
   [INFO CTS-0036]  inserted 58 delay buffers
   clk: mean register arrival 482.9 ps at SS

That spread shows up everywhere. The port budgets count from a register near
the mean, so the registers on the late side missed hold on their input ports
(rd_data to the read path's beat registers, -66 ps at FF), the gates, which
sit a subtree above their registers, missed the setup of their enables by up
to 159 ps, and hold at FF failed on 3,933 endpoints. Repair at both corners
inserted 13,310 hold buffers (5.3% of the area) and still left -24 ps.

A second attempt delayed every early leaf net with buffers at its root, in two
rounds against the 90th percentile. It took 2,534 buffers and narrowed the
spread to 552 to 599 ps, but it made the gates' enables later still (setup
-406 ps).

We dropped the inferred clock gates. Registers with an enable keep a feedback
mux, so each phase group is one tree of about 2,900 registers spread over the
whole channel, and the four trees come out alike.

.. list-table::
   :header-rows: 1

   * - tree
     - register clocks at SS
     - hold at FF before repair
     - hold buffers
   * - with 140 gates
     - 474 to 554 ps
     - -66 ps, 3,933 endpoints
     - 13,310
   * - gates and leaf delays
     - 552 to 599 ps
     - -105 ps
     - not run
   * - no gates
     - see run 9
     -
     -

The same tree also showed that the SRAMs and reset synchronizers, which hang
on the clock port's own net ahead of the muxes, would be clocked a whole
subtree early. They are taken off the tree before it is built and joined
again through delay chains that end within about 20 ps of the registers'
mean (flow/cts.tcl).
