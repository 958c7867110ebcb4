Top region 5: the regions4 ECO round routed from its guides
============================================================

This record finishes the detailed route of the ECO round on the ``ring_clk``
tree build (variant regions4, run record top_region_4), finds that the round
itself was wrong by more than a nanosecond, and changes the round so that it
is judged on its global route before any detailed route.

The route from the guides
-------------------------

Three earlier attempts kept the wires of the nets that the round had not
changed. Each re-routed nearly every worker anyway and stopped on DRT-1231 in
its third iteration, at a pin of a cell that had neither moved nor changed
(233 cells moved in the round, all with their nets' wires destroyed). With
``ECO_ROUTE_FRESH=1`` (``flow/scripts/eco_route.tcl``, the default of
``make top-eco-route``) the wires of every signal net are taken out and the
whole top is routed from the round's guides, which the round keeps for every
net (32,578 signal nets, none without guides).

.. code-block:: text

   eco_route: wires of 24464 nets taken out, every signal net routed from its guides
   [INFO DRT-0199]   Number of violations = 17728.
   [INFO DRT-0199]   Number of violations = 1980.
   [INFO DRT-0199]   Number of violations = 1116.
   [INFO DRT-0199]   Number of violations = 51.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0267] cpu time = 13:35:22, elapsed time = 01:17:50, memory = 17039.73 (MB), peak = 21367.20 (MB)

.. list-table:: Detailed route of regions4, 12 threads
   :header-rows: 1

   * - Route
     - Violations after iterations 0, 1, 2
     - Result
   * - first route of the build (run record top_region_3)
     - 13,044, 1,955, 1,027
     - 0 violations in 1 h 07 min
   * - ECO round, unchanged nets' wires kept (three attempts)
     - 34,096, 1,402, stopped
     - DRT-1231 in the third iteration each time
   * - ECO round, every net from its guides
     - 17,728, 1,980, 1,116
     - 0 violations in 1 h 18 min

The round's result
------------------

The routed round is far worse than the round's own estimate. Its final
report (``6_finish.rpt``, flow as of this record) reads:

.. code-block:: text

   tns max -149238.70
   wns max -1205.80
   eco_repeater19795/A                   320.00 2824.96 -2504.96 (VIOLATED)
   u_broadcast.in_data[1131]$_DFF_P_/D   320.00 2711.13 -2391.13 (VIOLATED)

with 574 slew pins, 44 capacitance pins and hold at -25.3 ps at FF. The worst
path runs from ``u_broadcast.in_data[868]`` through ``eco_repeater19423`` to
``u_stream1/in2_data[100]``. The round planned that repeater at (84.8, 278.9)
um, halfway between driver and load and inside ``u_stream0``. Legalization
put it at (87.2, 314.8) in the north margin, and the net to it carries
106.4 fF and 682 ps of wire delay. 518 of the round's 527 long-net repeaters
were planned inside a partition, and legalization moved them 33.6 um on
average (up to 53.6 um, 362 of them by more than 30 um). The round estimates
the nets it changes on wire-load models, which cannot see any of this, so it
read -1.7 ps of setup.

The same round read on its global route (``make top-eco-judge``,
``flow/scripts/eco_judge.tcl``) shows the damage before any detailed route:

.. list-table:: The regions4 round, SS setup and FF hold
   :header-rows: 1

   * - Parasitics
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - extraction, wire-load models for changed nets (the round's estimate)
     - -1.7
     - -0.0045
     - +4.2
   * - global route of the round (``make top-eco-judge``)
     - -1411.3
     - -143.8
     - -30.9
   * - detailed route and extraction (final report)
     - -1205.8
     - -149.2
     - -25.3

The routed round was not kept. The sign-off run that started on a copy of
it was stopped before its end and recorded nothing.

Fix
---

- A repeater now goes on one of the two L-shaped paths from its driver to
  its loads, as near halfway as it can stand 2 um clear of every partition
  and register file (``ECO_REPEATER_SITES=1``, ``flow/scripts/eco.tcl``). The
  slew buffers that the round puts ahead of far loads take the same rule.
- The round estimates every net on its global route after the incremental
  global route, reports the result, saves the round, and stops ahead of the
  detailed route when setup reads below ``ECO_GRT_MIN_SETUP`` (-30 ps for
  the regional round, ``TOP_ECO_REGIONS`` in ``flow/gso_top/top.mk``).
- ``make top-eco-script`` runs the round's edits and global route alone, so
  that the round is judged before the hour-long detailed route.

The round again, with clear sites
---------------------------------

The pre-ECO database of regions4 was written again from its routed
``5_route.odb`` (``do-6_1_fill do-6_report``, setup -103.5 ps in the final
report, as before), and ``make top-eco-rounds TOP_VARIANT=regions4`` ran the
round with the fix. Its edits and global route took 6 minutes, against 76
for the first round.

.. code-block:: text

   eco: 797 hold buffers taken out
   eco: 34 long nets given a repeater, 493 without a clear site
   eco: wires of 7377 nets on 1467 new or resized cells and their neighbours destroyed
   eco: after repair, extracted parasitics and wire-load models for the changed nets
   worst slack max -1.7
   worst slack min 4.2
   eco: on global-route parasitics
   worst slack max -19.1
   worst slack min -29.1
   tns max -52.8

Most long nets run from the west strip over a whole partition to a pin of
the east column, so the only clear sites on their path are in the strip
itself or in the 12 um channel, well away from halfway, and the rule leaves
them without a repeater. On its global route the round reads 265 slew pins,
most behind the tree step's ``wire`` buffers and the round's hold buffers, up
to 1030 ps (``wire18563/A``). The routed pre-ECO database had 609 slew pins,
up to 480 ps.

A second repair on the global route's parasitics (``ECO_GRT_REPAIR=1``)
stopped at once:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_16720_/Y' and net '_08417_' at grid (13395, 159315): found route to 1 pins, expected 2
   eco: repair on the global route stopped: RSZ-0074

The round keeps what it had and went on to its detailed route from the
guides, since its setup on the global route (-19.1 ps) is above the -30 ps
floor.

The routed round and its sign-off
---------------------------------

The detailed route from the guides ended with 0 violations in 1 h 05 min
(12,134, 1,723 and 997 violations after the first three iterations, no
DRT-1231), and the final report read -50.3 ps of setup, +0.9 ps of hold at FF
and 294 slew pins. The result replaced top_region_2's database in ``base``
(which stays in the build folder as ``region2_kept``) and was signed off with
``signoff run signoff/gso_top.toml --record`` (27 min 51 s):

.. code-block:: text

   OPEN  electrical   1 of 13 items passed, 126 s
           fail slew/func/SS: 294 pins over; worst _16182_/B 1.039 ns (at most 0.32), wire19450/A 0.9845 ns (at most 0.32)
           fail capacitance/func/SS: 15 pins over; worst wire19414/Y 47.87 fF (at most 23.04), hold19847/Y 41.34 fF (at most 23.04)
   OPEN  slack        31 of 36 items passed, 134 s
           fail setup/func/SS: -0.050257 ns (at least 0), u_order.reserve_valid$_SDFF_PP0_/QN to u_order.slot_lane[2]$_DFFE_PP_/D; 22 of 16532 endpoints miss, by 0.4691 ns in all
           fail hold/func/FF: -0.006514 ns (at least 0), stream1_ready to u_out1/stream_data[125]$_DFFE_PP_/D; 36 of 16527 endpoints miss, by 0.08586 ns in all
   FAIL  clocks       16 of 17 items passed, 512 s
           fail pending/*: nothing fails under the pending row gso_top:clocks: remove the row
   SIGNOFF FAIL gso_top (not signed off): 26 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every clock check passes with the ``ring_clk`` tree, so the pending row for
the clocks group was taken out, and the three groups were run again with
``--only`` on the same database:

.. code-block:: text

   OPEN  electrical   1 of 13 items passed, 119 s
   OPEN  slack        31 of 36 items passed, 120 s
   PASS  clocks       16 of 16 items passed, 519 s

.. list-table:: Kept top before and after, sign-off and the project's own checks
   :header-rows: 1

   * - Figure
     - top_region_2 (no ``ring_clk`` tree)
     - top_region_5 (regions4 after its round)
   * - setup at SS (sign-off)
     - -42.9 ps, 54 endpoints, TNS -0.60 ns
     - -50.3 ps, 22 endpoints, TNS -0.47 ns
   * - hold at FF (sign-off)
     - -12.5 ps on ``ring_clk``
     - -6.5 ps, 36 endpoints (-0.2 ps at TT on one)
   * - clocks group
     - open (``ring_clk`` without a tree)
     - passes
   * - slew pins at SS, capacitance pins
     - 41, 0
     - 294, 15
   * - static drop, VDD and VSS
     - 1.25%, 1.04%
     - 1.29%, 1.04%
   * - hold buffers (``cell-mix``)
     - 6.13%
     - 5.92%
   * - flat clock skew at SS and FF (``clock-report``)
     - 110.2 ps, 83.3 ps
     - 101.8 ps, 90.9 ps
   * - latest sink, flat, SS
     - 568.1 ps
     - 569.0 ps
   * - flat setup at SS, func (``flat-timing``)
     - -27.1 ps
     - -50.3 ps (inside the top); -32.6 ps across a boundary
   * - flat hold, func, SS and FF
     - -247.4 ps, -198.4 ps (ring output ports)
     - -8.7 ps, -9.4 ps

The setup misses are inside the top, led by ``u_order.reserve_valid``, and
the slew pins sit behind the tree step's ``wire`` buffers, the round's hold
buffers and the long nets from the west strip to the east column that the
round left without a repeater. Both need the repair on global-route
parasitics that stopped on RSZ-0074. The flat clock skew misses by 1.8 ps,
nearly all of it the partitions' own 97.6 ps span.

Not checked
-----------

- The scan shift simulation through the top's 10 chains was not run on this
  database (it passed on top_region_2's). Flat LVS of its merged GDS
  (``make flat-lvs``) passes: 178,783 nets and 629,429 pins match.

- Why the repair found a route to only one pin of ``_08417_``. That net
  joins three cells in two neighbouring rows (``_16720_/Y``, ``_16722_/A2``,
  ``_16723_/B``, all within 0.6 um), and its saved guides are three boxes on
  M1 and M2 in two adjacent routing cells. A full global route ahead of the
  second repair (about 17 minutes on this top) was not tried.

- The pins that stopped the kept-wire attempts were not traced inside the
  router. The fresh route passed them, which is what the flow now relies on.
- The repeater of each net was matched to its planned point by creation
  order, which the round's log follows. The largest displacement found this
  way equals the legalizer's own maximum (53.6 um).
