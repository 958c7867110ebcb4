Stream tree 1: levelling the partition's tree on the global route
=================================================================

The partition's own clock spread takes most of the flat skew limit. On the
kept partition (run record make_signoff_1) its flops lie 276.3 to 367.9 ps
behind the clock pin at SS once routed and extracted, a spread of 91.6 ps
against the 100 ps that the whole core domain may use. These runs looked for
the cause and tried a fix at the tree step. They started from the kept
partition's placement (``3_place.odb``) in variants tree2 and tree3, at
4 threads, and were judged on the global route. No variant was routed in
detail, so no figure below is extracted.

Cause
-----

The tree builder balances its branches on placement estimates. Against the
extraction, those estimates are 33 to 122 ps short (49.5 ps on the mean), and
short by the most on branches whose wires detour round the register-file
block. The global route's estimate came within -12 to +10 ps of the
extraction at every sink (mean +1.3 ps, standard deviation 4.8 ps). The clock
wires are already estimated on M5 (``layer_rc.tcl``); with the platform's
51 ohm/um instead, the placement estimate's spread read 55.9 ps, not 39.7 ps.

- The late sinks sit behind lane 0's four slot gates, whose flops spread over
  10 to 31 um by 8 to 119 um. The slot 2 root net is routed over 196 um for
  60 um of half-perimeter, and its flops reach 340 to 365 ps.
- The register-file gates of ``u_queue[3]`` and ``u_queue[2]`` (``u_lo``)
  come at 373 and 347 ps. The tree builder put three delay buffers ahead of
  ``u_queue[3]``'s gates, because the placement estimate showed them early.
- The early sinks are the ``u_assembly`` rows (281 to 295 ps) and the free
  flops in the north-east corner (276 ps).
- Free flops alone spread 50.1 ps and gated ones 86.4 ps. Leaf slew is 15 to
  40 ps and not a cause.

Fix tried
---------

``flow/gso_stream/tree_level.tcl`` runs in the tree step after the tree is
built and before repair. It routes globally, moves each late clock gate (and,
in tree3, each late leaf buffer) one level up onto its parent's input inside
its own gated branch, and puts BUFx2 delay buffers ahead of early branches as
high in the tree as they can go, aimed at the 99th percentile, with a second
pass to top up. It adds about 3 minutes to the tree step. The flow carries it
behind ``TREE_LEVEL``, off by default, since the kept partition was built
without it.

.. list-table:: Flops' latency behind the clock pin (ps); slack and hold buffers from the flow's SDC with both corners loaded
   :header-rows: 1

   * - Run
     - Stage
     - SS min / mean / max, spread
     - FF min / mean / max, spread
     - Register-file clocks at SS
     - Setup / hold worst
     - Hold buffers
   * - kept partition
     - global route
     - 278.9 / 295.6 / 363.5, 84.6
     - 173.6 / 186.4 / 243.9, 70.3
     - 292.8 to 366.4
     - +27.5 / -17.6
     - 1.27%
   * - tree2
     - global route
     - 292.5 / 314.8 / 340.1, 47.6
     - 180.5 / 194.3 / 228.1, 47.6
     - 303.6 to 334.7
     - +4.9 / +4.4
     - 1.38%
   * - tree3
     - tree step (placement estimate)
     - 219.8 / 270.6 / 297.6, 77.8
     - 133.3 / 161.8 / 181.5, 48.2
     - 258 to 274
     - not measured
     - not measured

tree2 put in 262 delay buffers (19.1 um2) and moved the mean 20 ps later. The
spread on the placement estimate reads worse after the levelling, because the
tree is now balanced for the routed wires. tree3 differs from tree2 in two
ways: the tree builder's dummy-load inverters no longer count as sinks (tree2
counted 381 of them), and late leaf buffers move too (10 moved, which barely
changed the latest sink). tree3's global route was stopped before it ended.

Open
----

- The partition's spread on the global route, 47.6 ps at SS, is still just
  over the 45 ps aimed at. FF came out at the same spread, since the delay
  buffers were sized at SS only.
- No variant was routed, extracted or signed off, and the ECO round's clock
  net splitting has not been run on a levelled tree.
- The top must be balanced again against a levelled partition, whose mean
  latency is about 20 ps later.
