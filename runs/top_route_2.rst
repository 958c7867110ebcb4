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
