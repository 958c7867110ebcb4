Top route 2: global route of the levelled tree, detailed route, GDS
===================================================================

The clock-tree database of variant p8 (run record top_cts_4) was routed
globally with repeaters on wires over 150 um first (231 buffers), clock nets on
M4 to M7.

Global route with repair
------------------------

The first global route ended without overflow after 19 extra iterations
(19 minutes). Setup repair with global-route parasitics went from -245.9 ps to
-66.5 ps, its worst on a scan hop (``u_out1/g_entry[3].stored[129]/SI``), which
the flow times at the functional period. Hold repair then found 2,826
endpoints with -122.6 ps of WNS and -67.2 ns of TNS, the worst on the
broadcast copies' scan hops, and fixed about one endpoint a minute; it was
stopped.

The cause was measured in a session of its own on the same clock-tree
database (``global_route`` and ``estimate_parasitics -global_routing`` against
the placement estimate with clock wires on M5):

.. code-block:: text

   sinks 6726 SS delta mean 47.0 min 9.1 max 134.3
   FF delta mean 39.1 min 6.3 max 118.8
   place SS 525.9..560.8 mean 541.4  FF 308.0..375.8 mean 346.4
   grt SS 540.5..677.9 mean 588.5  FF 319.0..467.9 mean 385.4

The latest sinks are the leaves in the west strip's south part (x 3 to 24 um,
y 7 to 53 um), all behind one long-wire buffer whose routed net takes 152 ps
at FF; the placement estimate gave the same stage 22 ps. The worst hold path
in that session, a scan hop between two order copies' staging registers,
launches on a leaf 150 ps earlier than it captures:

.. code-block:: text

   wire14481/Y (BUFx16f_ASAP7_75t_SL)   21.9  242.9   launch branch
   wire14472/Y (BUFx16f_ASAP7_75t_SL)  152.2  401.9   capture branch
   -93.2   slack (VIOLATED)   u_order.u_copy[3].staged[4]$_DFFE_PP_/SI

So the tree's levelling, done on placement estimates, does not balance the
routed tree; the fix is to level the leaves again on global-route parasitics
of the clock nets, before hold repair. That was not done in this run.

Route without repair
--------------------

The run was repeated with ``SKIP_INCREMENTAL_REPAIR = 1`` (global route 19
minutes, no overflow) and routed in detail at 12 threads, so that the first
full sign-off run judges this tree as it is.

Detailed route and GDS
~~~~~~~~~~~~~~~~~~~~~~

Violations after each iteration: 12,468, 1,491, 709, 13, 4, 4, 0, in 1 h 14 min
at 12 threads (18.9 GB at its peak). The scan-out port buffers were renamed as
in the partition (``rename_drivers.tcl``), then the final report ran and the
GDS was merged with the partition's hand-off GDS (30 minutes in all).

.. code-block:: text

   cell_mix: standard cells 36952, area 5557.4 um2 (taps 223.4 um2 and fill 16685.7 um2 apart)
   cell_mix: LVT 13817, RVT 19702, SLVT 3433 (9.3% of cells, limit 35.0%)
   cell_mix: hold buffers 7488, area 545.9 um2 (9.82% of standard-cell area, limit 10.0%)
   cell_mix: core 86027.8 um2, macros 59086.3 um2, utilization 75.4%

The utilization counts the four partitions and the order register files as
macros.

The first sign-off run stopped at once: the top's hand-off lacked a typical
timing view of the partition, which sign-off asks for (now written by
``make stream-views``), and Yosys refused the final netlist, because
``insert_buffer`` had given 2,678 delay buffers and nets the same names
(``clk_delay<N>``), and the trunk's split buffer and its net one name. The
nets were renamed in ``6_final.odb`` and ``6_1_fill.odb`` without a change of
geometry (``rename_drivers.tcl``), and ``post_cts.tcl`` now names them apart. The
flow's ``6_final.v`` and ``6_final.spef`` were not made again, so they keep the
old net names; flat timing read them as a pair.

Sign-off
~~~~~~~~

``signoff run signoff/gso_top.toml --record`` (8 cores) ran on the routed top
with the partition's hand-off views. It was ended when this pass closed, before
its DRC finished; the checks that had ended:

.. code-block:: text

   PASS  lock placement size design grid structure equiv parasitics corners rtl macros
   PASS  bench gatesim coverage exceptions constrained sdc lvs mutants
   FAIL  electrical  slew/func/SS: 1684 pins over; worst u_out3/g_entry[4].stored[31]$_DFF_P_/D 1.259 ns (at most 0.32)
                     capacitance/func/SS: 50 pins over; worst u_broadcast.in_data[1518]$_DFF_P_/QN 66.72 fF (at most 46.08)
   OPEN  slack       setup/func/SS: -0.4612 ns, scan_in[0] to u_out1/g_entry[3].stored[129]$_DFF_P_/SI; 546 of 16532 endpoints miss
                     output_setup/func/SS: -0.12791 ns, u_stream2/scan_out[0] to scan_out[6]
                     hold/func/FF: -0.24739 ns, u_lane3.beat_data[81]$_DFF_P_/QN to u_broadcast.in_data[1489]$_DFF_P_/D; 1588 of 16527 endpoints miss
   OPEN  clocks      port_skew/func/SS/core_clk: 0.10303 ns (at most 0.04715), u_lane0.reservations[0]$_SDFF_PP0_/CLK at 0.6746, mean 0.5716; 420 of 1165 port registers over
   FAIL  crossings   unlisted/func: u_reset.u_ring_sync.q (ring_clk) to u_ring_node.u_ring_reset_sync.meta (core_clk)
   ERROR power       power.macro_mw: fakeregfile_128x64 must be a macro of the layout, with a power above zero
   FAIL  routing     fail pending/*: nothing fails under the pending row gso_top:routing: remove the row

Mended in the configuration after the run: the crossing has an entry (the
ring-domain reset enters the core domain through the ring node's reset
synchronizer), the power setting gives each partition its own sign-off power
(40.4 mW) in place of its register files, and the routing row is gone from the
pending list. The slack, clock and electrical misses stand: the tree is
unbalanced once routed (see above), and without repair after global route
the long nets keep their slews. The flow's own drop estimate in its final
report, with the platform's default bump pattern rather than the declared
bumps, reads 4.89% on VDD and 5.95% on VSS at SS.

Flat timing
~~~~~~~~~~~

``make -f scripts/checks.mk flat-timing`` on both levels' final netlists and
SPEF (each partition's SPEF joined by path), 5% OCV, both modes, SS and FF. It
first stopped on its own coverage check, because the top's SPEF node names
``clk_delay<N>:<k>`` read as pins of the like-named delay buffers; after the
rename and a new final report it ran:

.. code-block:: text

   mode   corner  setup WNS   setup TNS  crossing  hold WNS   hold TNS  crossing
   func   slow       -509.0    -37570.2    -509.0    -237.5   -40653.6      16.6
   func   fast       -238.1      -238.1      76.5    -247.4   -88873.1     -69.4
   shift  slow        740.1         0.0    5623.4    -237.5   -37949.8      16.6
   shift  fast        831.1         0.0    5743.3    -247.4   -75551.4     -69.4
   Flat func slow: worst setup path u_broadcast.in_valid[5]$_SDFF_PP0_/QN to u_stream1/u_queue[1]/in_valid_q$_DFF_P_/D
   Flat func slow: worst hold path u_broadcast.in_data[1985]$_DFF_P_/QN to u_broadcast.in_data[1997]$_DFF_P_/SI

The flat clock report (``make -f scripts/checks.mk clock-report``) on the same
data fails: core_clk insertion at SS is 842.2 ps at the top's sinks, 719.5 ps
at its register files and 727 to 731 ps at the partitions' flops, all over
595 ps, with 308.6 ps of skew against 100 ps. The top's scan shift simulation
was still running when this pass closed.
