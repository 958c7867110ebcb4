Stream tree 2: the levelled partition routed
============================================

The levelled variant tree3 of run record stream_tree_1 was taken from its tree
step through global route, detailed route and the final report (flow
``b4c2127``, ``TREE_LEVEL=1``, 5 threads). Detailed routing took 1 h 27 min
and left no violations. The clock report ran on its extraction, one corner a
session with the port driven ideally (``flow/gso_stream/clock_report.tcl``).

.. code-block:: text

   tree3, routed:  core_clk flops  7340 sinks, min 273.2, mean 301.1, max 367.2 ps, spread 94.0 ps   (slow)
                   core_clk flops  7340 sinks, min 164.9, mean 184.0, max 231.5 ps, spread 66.6 ps   (fast)
   kept partition: core_clk flops  7340 sinks, min 276.3, mean 297.0, max 367.9 ps, spread 91.6 ps   (slow)

The levelling did not survive. Its 32.4 ps at SS on the tree step's own global
route became 94.0 ps once routed, no better than the kept partition.

Cause
-----

Each stage was replayed in a session of its own at SS, on the databases of
the variant (4_cts, 5_1_grt, 6_final). The tree itself did not change: the
same 1,455 tree cells, among them the 254 BUFx2 delay buffers, stand in all
three with the same masters and connections, and no tree cell moved more than
1.4 um. The spread came back through the clock wires.

- Clock nets beside the register files take another route on each global
  route. Over six global routes of the same database, the 299 tree nets next
  to a register file moved by 7.1 um of length on average (35 of them by more
  than 20 um), the other 1,156 tree nets by 1.0 um.
  ``clknet_3_1_0_core_clk_regs`` beside ``u_queue[3]/u_hi`` has 38.6 um of
  half-perimeter and ran 57 um on the tree step's route and 111 um on the
  flow's (98 um routed, 72 um of it on M5). With ``clknet_5_5__leaf``
  (115 to 160 um) it puts 37.7 ps on the latest flops, and all 44 flops above
  340 ps in the routed result sit under ``clkbuf_3_1_0``.
- The clock port net ``core_clk`` took 151 um on the tree step's route, 39 um
  of it on M2 and M3. Every later route keeps it on M4 to M6 at 112 to 116 um,
  so the gated half of the tree (4,164 flops) arrives 26.5 ps earlier than the
  levelling assumed and the free half 11 ps earlier. Why the tree step's route
  put it on the lower layers was not found.
- Together these take the spread from 28.3 to 80.2 ps on the flow's global
  route. Detailed routing and extraction add 12.5 ps more: per flop the
  extraction lies within -16.4 to +12.7 ps of the global route's estimate.
- Routed, each delay buffer adds 23.8 ps, where the levelling assumes 17.5 ps
  plus 5.5 ps for each branch.

So the levelling is judged against wires that are not the ones that will be
built. It needs clock routes that stay put from the tree step on: the tree's
nets routed first and held (or given a layer range and a non-default rule that
keeps them out of the signal congestion round the register files), and the
levelling judged on those routes.

.. list-table:: Flops' latency behind the clock pin at SS (ps), flow's SDC with its port driving cell unless said
   :header-rows: 1

   * - Session
     - min / mean / max, spread
     - ``core_clk`` port net (um)
     - ``clknet_3_1_0`` (um)
   * - tree step's own route, as the levelling saw it
     - 345.6 / 358.6 / 373.9, 28.3
     - 151.1 (38.8 on M2, M3)
     - 57.0
   * - flow's global route (5_1_grt)
     - 318.7 / 342.0 / 398.9, 80.2
     - 112.9
     - 111.2
   * - routed and extracted, port driven ideally
     - 273.2 / 301.1 / 367.2, 94.0
     - 84.7
     - 98.2

The port's driving cell moves every flop by 38.8 to 40.1 ps, so it changes no
spread.

Not run
-------

The FF corner of the replays, a partition sign-off of tree3, and any fix. The
flow keeps ``TREE_LEVEL`` at 0, and the kept partition stays that of run
record make_signoff_1.
