Top route 4: grid by layer, scan by path, tree without mixed leaves
=====================================================================

The top was built again from synthesis, against the timing views of the
routed partition of run record stream_route_2 (``build/flow/views``), with the
fixes below. Threads: 8 up to global route, 12 for the detailed route.

Where the drop arose
--------------------

Sign-off's drop analysis of top_route_3 (4.24% on VDD) was run again with one
group of layers at no resistance at a time, on the same database, sources and
instance power (one thread each, about a minute a run):

.. code-block:: text

   layers without resistance      worst (mV)  mean (mV)
   none (as routed)                  29.7        9.8
   M8, M9, V7 to V9                  16.6        0.9
   M7, V6                            23.3        5.5
   M5, M6, V4, V5                    18.4        5.5
   M1 to M4, V1 to V3                16.5        9.4

The partitions draw 162 of the 204 mW, so most of the current crosses the M9
and M8 mesh (1.6 um straps every 10.8 um, 15% of each layer a rail), which
carried nearly all of the mean drop. The worst points sit beside the west
strip's clock buffers (``clkbuf_leaf_45_core_clk_regs``, ``wire14471``), where
the single-cut stacks from the rails to M5 every 5.4 um add the rest. Scaling
the resistances to stand for wider mesh straps and a denser M5 gave 24.1 mV
(M8 and M9 at 0.45), 20.6 mV (and M5 with V1 to V4 at 0.5), 19.1 mV (and M6)
and 18.1 mV (and M7).

The grid now gives each rail 2.0 um straps every 6.0 um on M8 and M9 (M8's
maximum width, 1.0 um apart as the wide-metal spacing asks), with more feed
points under each bump, and M5 every 2.7 um. The same analysis on the placed
top of this pass, with the previous run's instance power (184 mW, no tree yet):

.. code-block:: text

   VDD: Average IR drop 2.40e-03 V, Worstcase IR drop 7.84e-03 V (1.12%)
   VSS: Average IR drop 2.26e-03 V, Worstcase IR drop 7.34e-03 V (1.05%)

Scan chains by path
-------------------

Chain 0 had started at ``scan_in[0]`` on the west edge and reached a group in
the east strip first, the worst setup path of top_route_3. Each chain is now an
open path from its ``scan_in`` pin to its ``scan_out`` pin: groups of one
clock net, cut into pieces of at most 400 flops by location, are ordered by
nearest neighbour and 2-opt between the two pins, and the flops inside a piece
the same way. No chain ends on a flop fed from an input port (the first time,
it ended on the core reset synchronizer's first stage).

.. code-block:: text

   before: Scan: 6722 flops in 22 clock-net groups, 39673.1 um from scan_in through the chain to scan_out
   after:  Scan: 6722 flops in 37 pieces of clock-net groups, 17873.0 um from scan_in through the chain to scan_out
           Scan: chain 0 on core_clk, 6722 flops, ends at u_reset.u_core_sync.q$_DFF_P_

Placement repair ended at +0.4 ps setup (-9.2 ps in top_route_3) and hold at
+0.005 ps after 475 buffers.

Tree step
---------

The order register files' clock gates are ICGx4 beside their pins. The
levelling no longer chains delay buffers in front of drivers that also drive
tree buffers or clock gates.

.. code-block:: text

   post_cts: built    slow top sinks  6730, mean  391.3 ps,  326.2 to  449.2 ps
   post_cts: 578 leaves raised with 1622 delay buffers, 100 topped up; leaves' means now 429.9 to 448.8 ps at SS
   post_cts: balanced slow top sinks  6730, mean  458.8 ps,  447.7 to  469.7 ps
   post_cts: balanced slow port registers  1163,   -9.4 to  +10.1 ps about the mean
   post_cts: repaired slow partition pins 163.9 ... ps, sinks' mean 457.8 ps (pins and 294 ps inside), -3.5 ps against the top sinks
   worst slack max -0.5
   worst slack min -41.9

In top_route_3 the same step had left the leaves between 505 and 664 ps.

Global route and levelling on its parasitics
--------------------------------------------

The flow's global route took 16 min without overflow. On its parasitics the
sinks came 55 ps later on the mean and up to 115 ps later than the tree
step's estimate:

.. code-block:: text

   post_cts: grt      slow top sinks  6730, mean  514.7 ps,  465.7 to  585.6 ps
   grt_level: leaves' means 469.1 to 585.0 ps at SS, median 510.8 ps is the target
   grt_level: 257 leaves raised with 380 delay buffers, 124 lowered by 191; leaves' means now 420.1 to 542.6 ps at SS
   grt_level: 51 leaves topped up; leaves' means now 501.8 to 542.6 ps at SS
   grt_level: top sinks against partition sinks +49.9 ps at SS, +50.8 ps at FF: 3 delay buffers before clk_partition_split

Two tool faults stopped the stage. ``insert_buffer`` stopped on EST-0104
(inconsistent parasitics state) once the legalization or a delay buffer's
removal had edited the database; the stage now estimates again after the
legalization and makes every insertion before any removal. The setup repair
then stopped twice, at the same point, on GRT-0229 (a vertical edge usage of
65535 in the incremental route), and the incremental route could not be
closed. The stage ran again with slew and hold repair only
(``TOP_GRT_REPAIR="design hold"``); setup is left to an ECO round on the
routed top.

Misses by class (``flow/gso_top/slack_classes.tcl``; in this run the class
"other" holds the paths from the partitions to the output stages, which the
script then missed):

.. code-block:: text

   before repair (levelled, global-route parasitics)
   max  order memory            18 endpoints, worst  -23.7 ps
   max  other                  116 endpoints, worst  -68.0 ps
   max  partition boundary       2 endpoints, worst  -13.1 ps
   max  port                   132 endpoints, worst  -36.6 ps
   max  scan output              2 endpoints, worst  -93.9 ps
   min  port                   461 endpoints, worst  -37.8 ps
   min  scan hop               192 endpoints, worst  -32.4 ps
   min  partition to output stage 156 endpoints, worst -13.2 ps
   after slew and hold repair
   max  other                  114 endpoints, worst  -68.3 ps
   max  port                   174 endpoints, worst -131.0 ps
   max  scan output              2 endpoints, worst -111.4 ps
   min  scan hop                37 endpoints, worst  -51.3 ps
   min  other                   70 endpoints, worst  -31.3 ps

The scan output misses are the partitions' chains: ``u_stream2/scan_out[0]``
leaves the partition 518 ps after its clock pin (its chain ends far from its
pin in the routed partition, which predates the path ordering), and a 215 ps
wire follows at the top.

Detailed route, GDS and sign-off
--------------------------------

The detailed route took 1 h 17 min at 12 threads (10,961, 1,801, 1,047 and
then 4 violations, 0 at the end), then fill, extraction and the GDS merged with
the partition's hand-off after its ECO rounds (run record stream_route_3).

``signoff run signoff/gso_top.toml --record -j 8``. Its drop check stopped,
because the bump feed points in the sign-off configuration were still those
of the old grid (``['M9', 62.48, 58.08] lies on no wire of VDD``); they were
written again from the placed grid (``make top-signoff-config``) and the check
ran alone (``--only ir`` with its own ``--out``):

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.12701 ns, u_out1/read_index[0] QN to u_out1/stream_keep[0] D; 360 of 16532 endpoints
                      output_setup/func/SS: -0.080006 ns, u_stream2/scan_out[0] to scan_out[6]; 2 of 596 endpoints
                      hold/func/FF: -0.06286 ns, u_credit.g_lane[0].g_stream[1].beats[7] QN to ...beats[6] SI; 711 of 16527 endpoints
   OPEN  clocks       port_skew/func/SS/core_clk: 0.063585 ns (at most 0.04715); 76 of 1165 port registers over
                      slew/func/TT: 66.314 ps (at most 60), u_broadcast.in_data[1535] CLK; 1 of 6917 pins over
   OPEN  electrical   slew/func/SS: 670 pins over; worst _16766_/Y 0.4859 ns (at most 0.32)
   PASS  ir (alone)   VDD: Worstcase IR drop 1.20e-02 V, 1.72 %; VSS: 8.87e-03 V, 1.27 %

The project's own checks on the final data:

.. code-block:: text

   cell_mix: hold buffers 6137, area 495.4 um2 (9.00% of standard-cell area, limit 10.0%)
   cell_mix: LVT 13128, RVT 18545, SLVT 3474 (9.9% of cells, limit 35.0%)
   cell_mix: core 86062.8 um2, macros 59117.0 um2, utilization 75.3%
   PASS flat-lvs: 184239 nets and 640445 pins match, 184207 instances

   mode   corner  setup WNS   setup TNS  crossing  hold WNS   hold TNS  crossing
   func   slow       -127.0    -10311.0     -19.8     -55.5     -684.6      33.2
   func   fast        120.3         0.0     130.5     -72.9   -14025.7       2.4
   shift  slow        737.4         0.0    5697.6     -55.5     -395.9      33.2
   shift  fast        834.5         0.0    5794.9     -67.8    -7533.4       2.4

   group              clock      sinks      min     mean      max   spread   (SS)
   top                core_clk    6722    431.9    502.0    568.5    136.5
   top_sram           core_clk       8    507.0    521.5    538.1     31.1
   u_stream0          core_clk    7340    474.1    493.3    560.1     86.1
   u_stream0_sram     core_clk      16    488.9    512.7    533.7     44.8
   FAIL flat func slow: core_clk skew 136.5 ps over 100 ps
   top                core_clk    6722    288.5    333.8    409.2    120.7   (FF)
   u_stream0          core_clk    7340    282.3    301.2    354.1     71.8
   FAIL flat func fast: core_clk skew 128.1 ps over 100 ps

.. list-table:: Against top_route_3
   :header-rows: 1

   * - Figure
     - top_route_3
     - top_route_4
   * - Setup at SS (sign-off)
     - -198.4 ps, 229 endpoints
     - -127.0 ps, 360 endpoints
   * - Hold at FF (sign-off)
     - -29.5 ps, 384 endpoints
     - -62.9 ps, 711 endpoints
   * - Port registers about the mean
     - 118.6 ps, 115 over
     - 63.6 ps, 76 over
   * - Data slew pins at SS
     - 630
     - 670
   * - Static drop VDD / VSS
     - 4.24% / 3.00%
     - 1.72% / 1.27%
   * - Hold buffers
     - 10.45%
     - 9.00%
   * - Flat insertion, latest sink
     - 672.8 ps
     - 568.5 ps
   * - Flat skew at SS
     - 181.4 ps
     - 136.5 ps
   * - Flat LVS
     - no deck
     - passes (black-box connectivity)

The drop, the hold buffers and the insertion now meet their limits. The top's
own sinks spread 136.5 ps routed against 42 ps in the levelled global route:
slew repair on global-route parasitics resized clock-tree buffers, and the
detailed route moved the tree's leaves again. Hold at FF got worse because the
hold repair on global-route parasitics stopped early (RSZ-0064, 88 buffers)
and the setup repair did not run there (GRT-0229). The next step is an ECO
round on the routed top with its extracted parasitics (``make top-eco``,
written in this pass, not yet run), and a tree that keeps slew repair off the
clock nets.

The top's sign-off run ended SIGNOFF FAIL on its levels check, because the
partition's final GDS had not yet been judged by a passing run of its own.
After the partition's SIGNOFF PASS (run record stream_route_3) the levels check
ran alone (``--only levels`` with its own ``--out``) and passes. The scan shift
simulation passes through all 10 chains of the final netlists:

.. code-block:: text

   PASS scan-sim gso_top: 10 chains, 37141 flops
   PASS levels       1 of 1 items passed
