Top through the clock tree and routing: first pass
==================================================

The top was synthesized again without inferred clock gates, placed on the
channel's clock-tree views (run 9's tree, 390 ps of latency inside the
channel at SS), and taken on by hand through the same stage scripts that
make runs, because the channel's final views were written while the top was
at its clock tree and make would otherwise have placed the top again.

.. list-table::
   :header-rows: 1

   * - stage
     - setup at SS (ps)
     - hold (ps)
     - note
   * - placement
     - -15.1 (TNS -0.75 ns)
     -
     - the event log's entry writes and the ring head's read mux, now with the
       enable muxes in their paths
   * - clock distribution
     - -873 after the tree, -831 after repair
     - -228 before repair, -162 at FF after 2,275 hold buffers (repair stopped
       at 5% more cells)
     - clk target 1,141 ps, ring_clk 881 ps at SS
   * - shift hold
     -
     - -1,304 at FF in shift mode before repair
     - repair put 9,550 buffers in and the global route then overflowed; the
       top now leaves this repair out

The worst setup paths are the chain inputs (scan_in) into the ring clock's
flops, in the functional constraints: a chain input's delay counts from the
registers' mean arrival (1.1 ns), and the crossing's 1 ns bound then counts
that latency too. They are only read while shifting. The functional misses
behind them are the event log and the ring head, as at placement, with up
to 200 ps of skew between taps on top.

The chains give every tap, channel and synchronizer its own path from its
port, so two registers under different taps share only the port and the
mux. With 5% derates on 1.1 ns of clock, early and late, a path between two
taps loses about 110 ps to pessimism, and hold misses on thousands of
endpoints. The next pass needs a shared trunk: one spine east and west of
the port for each group, with the taps and channels hung on it, so that
neighbours share most of their clock path, and a lower target, since the
slowest chain, to the end channels, set it.
