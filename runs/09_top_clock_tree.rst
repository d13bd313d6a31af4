Top clock tree: chains from the ports and regional taps
=======================================================

The first trees of the top were built on the channel's clock-tree views
(run 9's tree, latency from its timing view about 390 ps at SS) and the
placed top. Each attempt was judged by the registers' mean clock arrival at
SS right after the tree, and by one full clock path.

.. list-table::
   :header-rows: 1

   * - attempt
     - registers' mean arrival at SS
     - what the path showed
   * - tree builder on every clock net
     - 2,613 ps
     - the port's net was laid as an H-tree over the die (14 buffers in a row,
       then 335 ps on one wire) to reach the muxes, which placement had also
       copied
   * - muxes held and placed at the clock port
     - 2,649 ps
     - the same H-tree from the port to the muxes, now beside the port
   * - tree only on the muxes' outputs
     - 2,362 ps
     - the tree builder copied each mux out to the four far clusters of
       registers and fed the copies by bare wires (439 fF, 7 ns slew)
   * - a buffer after each mux
     - 2,914 ps
     - the buffer was copied out the same way
   * - chains from the ports, taps every 350 um
     - target 1,438 ps, every sink within 25 ps of it
     - the slowest sink sets the target

.. code-block:: text

   [INFO CTS-0010]  Clock net "clonenet_4_g_channel_stage\[0\].u_key_bus_stage.clk" has 10 sinks.
     5  439.2 7440.4 1538.4 1578.5 ^ _13815_/Y (AO21x1_ASAP7_75t_R)

The last scheme is in flow/top_cts.tcl. The registers of each phase group are
split into 350 um stretches of the die, each stretch gets a tap buffer at its
registers' centre, and the tree builder only builds the local trees under the
taps. Every tap, channel clock pin, reset stage and synchronizer is then fed
by a chain of buffers from its clock port, spread evenly along the way. The
first chains have one stage for every 100 um, which finds the slowest sink.
Each chain is then sized, four rounds at most, until its registers' mean
arrival meets the slowest one's, and a channel's chain ends early by the
channel's own latency.

The first run of it used BUFx4 in the chains, and the chains to the end
channels set the target at 1,438 ps. The flow now uses BUFx12f, which drives
the 100 um between stages faster. Not yet judged: the skew inside each local
tree, and the shift clocks, which the tree builder does not see in the
functional constraints and which repair buffers as data nets.
