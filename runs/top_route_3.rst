Top route 3: views from the partition's global route, levelling again on global-route parasitics
==================================================================================================

The machine had been replaced, so the top was built again from the committed
files. Threads: 6 up to the global route's levelling, 12 for the detailed route.

Partition views for the top
---------------------------

The first tree step of this pass read timing views written from the placed
partition (``make stream-views STREAM_VIEW_STAGE=3_place``). Their clock pin
carries every flop's clock load, and the partition trunk put the four
partition pins 1.6 ns late:

.. code-block:: text

   post_cts: built    slow partition pins 1602.2 1601.7 1610.7 1611.2 ps (...), +1487.0 ps against the top sinks

It was stopped. Views from the partition's global route with an ideal clock
then put the pins at 148 ps, but their arcs leave out the partition's own
latency, so the tree's hold repair saw crossings into the output stages at
-246 ps (4,852 endpoints) and stopped on its buffer limit (RSZ-0060). The views
that the top read from then on come from the global route with the clock
propagated, on global-route parasitics (``make stream-views
STREAM_VIEW_STAGE=5_1_grt STREAM_VIEW_PROPAGATED=1``); ``flow/gso_stream/views.tcl``
now reads the global route where there is one. Since the views changed, the
flow ran the top again from synthesis.

The partition trunk is balanced to 308 ps at SS and 198 ps at FF behind the
partition pin: the partition's global route read 288.6 and 180.6 ps, and
routing had added 19.5 and 17.5 ps in run record stream_route_1. The routed
partition of this pass reads 293.8 and 184.5 ps (run record stream_route_2),
so the partitions' flops come about 14 ps earlier than the top was balanced
for.

Placement and tree
------------------

Placement repair ended at -9.2 ps setup (``scan_out[0]``), hold +0.004 ps
after 460 buffers. The tree step (9 min 42 s):

.. code-block:: text

   post_cts: built    slow top sinks  6730, mean  456.4 ps,  363.1 to  524.6 ps
   post_cts: leaves' means 363.1 to 524.1 ps at SS, target 514.1 ps
   post_cts: 568 leaves raised with 1850 delay buffers, 131 topped up; leaves' means now 505.1 to 664.2 ps at SS
   post_cts: balanced slow partition pins 220.7 220.3 220.4 220.8 ps (...), sinks' mean 528.5 ps (...), +13.7 ps against the top sinks
   [INFO RSZ-0046] Found 2566 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4748 hold buffers.
   worst slack max -50.0
   worst slack min 0.6

The levelling made some leaves later than any leaf was before it (664 ps
against a 514 ps target). The cause, read from the global-routed database: the
tree step treats as a leaf every driver of a sink's clock net, and some of
those drivers also drive further tree buffers. ``clkbuf_5_28__f_core_clk_regs``
drives one flop and six leaf buffers; it got a chain of six delay buffers for
its one flop, and the leaf buffers behind it got chains of their own, so the
delays added up. The same holds behind ``wire14489``. The tree step's
levelling has to skip such mixed drivers or put the chain in front of the
flops alone; that change is not made in this pass.

Global route and levelling on its parasitics
--------------------------------------------

The flow's global route (20 min 46 s, 15 extra iterations) ended without
overflow (M2 30.9%, M3 34.5%, M4 23.1%, M5 27.4%, M6 14.8%, M7 9.8%). It is
kept as ``5_1_grt_tree.odb``, and ``flow/gso_top/grt_level.tcl`` (``make
top-grt-level``) then levelled the tree on the global route's parasitics,
balanced the partition trunk and repaired. Its first run stopped in
``insert_buffer`` with a division by zero in the detailed placer, whose grid
is not set up in a fresh session; the script now runs ``detailed_placement``
first. The second run took about 22 minutes:

.. code-block:: text

   post_cts: grt      slow top sinks  6730, mean  563.9 ps,  507.4 to  812.1 ps
   post_cts: grt      slow port registers  1163,  -31.3 to +248.2 ps about the mean
   worst slack max -272.5
   worst slack min -160.5
   grt_level: leaves' means 508.4 to 811.7 ps at SS, median 542.7 ps is the target
   grt_level: 186 leaves raised with 190 delay buffers, 183 lowered by 428; leaves' means now 408.0 to 661.7 ps at SS
   grt_level: 39 leaves topped up; leaves' means now 532.8 to 673.8 ps at SS
   grt_level: top sinks against partition sinks +10.5 ps at SS, +22.4 ps at FF: 1 delay buffers before clk_partition_split
   [INFO RSZ-0034] Found 819 slew violations.
   [INFO RSZ-0038] Inserted 644 buffers in 548 nets.
   grt_level: after setup repair
   worst slack max -185.4
   worst slack min -48.9
   [INFO RSZ-0046] Found 1722 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 1506 hold buffers.
   grt_level: after hold repair
   worst slack max -169.4
   worst slack min -21.3
   tns max -12667.4
   post_cts: repaired slow top sinks  6730, mean  548.9 ps,  503.0 to  674.6 ps
   post_cts: repaired slow port registers  1163,  -45.9 to +112.5 ps about the mean
   post_cts: repaired slow partition pins 249.6 250.4 250.6 249.8 ps (...), sinks' mean 558.1 ps (...), +9.2 ps against the top sinks

On the global route the latest leaves came 270 ps after the earliest; taking
out the tree step's delay chains and adding new ones brought the spread to
about 140 ps, and the remaining late leaves are those behind the mixed drivers
above, whose chains feed whole subtrees. Hold repair ended at +5.0 ps in its
own estimate and read -21.3 ps once its buffers were routed, and it cost setup:
TNS went from -0.7 ns to -12.7 ns. The slew report after the stage
(``grt_level_electrical.rpt``) still lists the order register files' clock
gates (ICGx1, 390 to 395 ps at their GCLK) and long wires up to 510 ps.

.. code-block:: text

   cell_mix: reading build/flow_top/results/asap7/gso_top/base/5_1_grt.odb
   cell_mix: standard cells 36943, area 5679.6 um2 (taps 223.4 um2 and fill 0.0 um2 apart)
   cell_mix: LVT 13263, RVT 20113, SLVT 3567 (9.7% of cells, limit 35.0%)
   cell_mix: hold buffers 7540, area 593.6 um2 (10.45% of standard-cell area, limit 10.0%)
   cell_mix: core 86062.8 um2, macros 59117.0 um2, utilization 75.5%
   cell_mix: FAIL hold buffers over the limit

The mixed drivers were counted on the global-routed database with the
levelling's own procedures: 2 of 590 leaves (``clkbuf_5_28__f_core_clk_regs``
and ``wire14489``). After this run, ``flow/gso_top/clock_arrivals.tcl`` gives
such a driver no delay chain, in the tree step and in ``grt_level.tcl`` alike;
no tree step has run with that change yet.

Detailed route
--------------

Violations after each iteration: 13,691, 1,759, 977, 31, 4, 4, 0, in
1 h 19 min 31 s at 12 threads (19.2 GB at its peak), then fill. The final
report and the GDS merged with the partition's hand-off GDS (``make
top-finish``) took 8 minutes.

.. code-block:: text

   cell_mix: standard cells 36943, area 5679.6 um2 (taps 223.4 um2 and fill 16566.8 um2 apart)
   cell_mix: hold buffers 7540, area 593.6 um2 (10.45% of standard-cell area, limit 10.0%)
   cell_mix: core 86062.8 um2, macros 59117.0 um2, utilization 75.5%

Sign-off
~~~~~~~~

``signoff run signoff/gso_top.toml --record -j 8`` on the routed top with the
partition's hand-off views of run record stream_route_2:

.. code-block:: text

   PASS  lock placement size structure grid design equiv crossings parasitics corners macros rtl
   PASS  exceptions constrained bench sdc coverage power routing gatesim lvs mutants drc goals
   OPEN  levels      gso_stream: build/signoff/gso_stream/report.json says OPEN
   OPEN  electrical  slew/func/SS: 630 pins over; worst _10749_/Y 0.4694 ns (at most 0.32)
   OPEN  slack       setup/func/SS: -0.19844 ns, scan_in[0] to u_out1/g_entry[1].stored[131]$_DFF_P_/SI; 229 of 16532 endpoints miss, by 16.34 ns in all
                     hold/func/FF: -0.029347 ns, u_out1/stream_data[91]$_DFFE_PP_/QN to u_out1/stream_data[89]$_DFFE_PP_/SI; 384 of 16527 endpoints miss, by 2.66 ns in all
   OPEN  clocks      port_skew/func/SS/core_clk: 0.11864 ns (at most 0.04715), u_out1/stream_data[9]$_DFFE_PP_/CLK at 0.6276, mean 0.5089; 115 of 1165 port registers over
                     slew/func/TT: 197.83 ps (at most 60), u_out0/stream_data[17]$_DFFE_PP_/CLK; 1 of 6917 pins over
   OPEN  ir          drop/VDD: 4.2376 % (at most 2), 29.7 mV at wire14471 (27.216, 56.97)
                     drop/VSS: 3.0047 % (at most 2), 21 mV at _10371_ (27.675, 255.42)

The run took 41 minutes (its DRC ended at 2,413 s) and ended SIGNOFF OPEN with 24
checks passed (open: ir, slack, clocks, electrical, and levels, since the
partition's own run is open).

Against the first routed top (top_route_2): setup from -461.2 ps on 546
endpoints to -198.4 ps on 229, hold from -247.4 ps on 1,588 endpoints to
-29.5 ps on 384, port skew from 103.0 ps to 118.6 ps (420 registers over to
115), slew from 1,684 pins to 630, capacitance from 50 pins to none. Power now
passes with the partition's own sign-off power, and the drop is analysed by
sign-off for the first time (4.24% and 3.00% against 2%).

Flat timing and clock report
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make -f scripts/checks.mk flat-timing`` and ``clock-report`` on both levels'
final netlists and SPEF (each partition's SPEF joined by path; 185,915 cells):

.. code-block:: text

   mode   corner  setup WNS   setup TNS  crossing  hold WNS   hold TNS  crossing
   func   slow       -172.1    -12166.3      -9.5     -29.5     -186.2      -1.2
   func   fast        -61.4       -61.4     143.6     -48.8    -9899.3     -22.2
   shift  slow        752.0         0.0    5657.7     -29.5     -179.9      -1.2
   shift  fast        839.1         0.0    5764.1     -42.4    -5455.4      -1.0

   group              clock      sinks      min     mean      max
   top                core_clk    6722    491.5    547.9    672.8
   top_sram           core_clk       8    552.6    569.7    592.7
   u_stream0          core_clk    7340    502.5    521.7    594.8
   u_stream1          core_clk    7340    499.9    519.1    592.2
   FAIL flat func slow: top core_clk insertion 672.8 ps over 595 ps
   FAIL flat func slow: core_clk skew 181.4 ps over 100 ps

The partitions' flops now lie within the 595 ps insertion limit (594.8 ps at
most); the top's own late leaves (up to 672.8 ps) are those behind the two
mixed drivers.

Next, in this order: the tree step with the mixed drivers left alone, so that
the levelling on the global route starts from a spread near the tree step's
(the late leaves here cost the hold buffers that took setup to -12.7 ns of
TNS); ICGx4 in front of the order register files' clock pins, as in the
partition; then the detailed route, the final report and a sign-off run of this
top again.
