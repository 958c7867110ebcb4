Top clock tree 4: leaves levelled to the tree's late end
========================================================

The top's placement of run record top_cts_3 (variant p6) was given its tree
again (variant p7, 6 threads) with three changes:

- ``post_cts.tcl`` levels every leaf of the top tree to the latest leaf's mean
  less 10 ps at SS (at most 540 ps), with chains of BUFx2 delay buffers in front
  of each early leaf, instead of raising only leaves more than 20 ps before the
  mean. Run record top_cts_3 had left seven leaves in the east strip's south
  corner, which hold the output stages' data registers, 85 ps after the median
  leaf: the tree branches from the die centre inside the column channel, and
  those leaves hang on a branch that runs down the channel and along the south
  margin. Held to the mean, that left hold misses of -72 ps from the output
  stages' entries to their data registers that repair could not close, and port
  registers 84 ps after the mean.
- The partition's latency behind its pin is the four-column partition's
  measured mean at global route, 324 ps at SS and 195 ps at FF.
- The crossings' hold margin in the partition's fast view is 20 ps (was 40).

.. code-block:: text

   post_cts: leaves' means 380.6 to 546.8 ps at SS, target 536.8 ps
   post_cts: 582 leaves raised with 2526 delay buffers, 147 topped up; leaves' means now 525.8 to 552.0 ps at SS
   post_cts: top sinks against partition sinks +65.3 ps at SS, +52.8 ps at FF, so delay the partition trunk by 76.2 ps at SS
   post_cts: repaired slow top sinks  6730, mean  541.6 ps,  525.9 to  560.8 ps
   post_cts: repaired slow port registers  1163,  -15.7 to  +14.4 ps about the mean
   post_cts: repaired slow partition pins 223.7 223.3 223.3 223.7 ps (...), sinks' mean 547.5 ps (pins and 324 ps inside), +5.9 ps against the top sinks
   post_cts: repaired fast top sinks  6730, mean  346.4 ps,  306.3 to  375.8 ps
   post_cts: repaired fast port registers  1163,   -9.7 to  +29.4 ps about the mean
   post_cts: repaired fast partition pins 137.3 136.8 136.9 137.3 ps (...), sinks' mean 332.1 ps (pins and 195 ps inside), -14.4 ps against the top sinks
   worst slack max -47.3
   worst slack min -10.8
   cell_mix: hold buffers 9282, area 676.7 um2 (11.97% of standard-cell area, limit 10.0%)

.. list-table:: After the tree and repair (placement parasitics)
   :header-rows: 1

   * - Figure
     - Tree 3 (run record top_cts_3)
     - Tree 4 (this run)
     - Target
   * - Top sinks at SS
     - 438.9 to 547.9 ps
     - 525.9 to 560.8 ps
     - at most 595 ps
   * - Top sinks at FF
     - 258.5 to 382.4 ps
     - 306.3 to 375.8 ps
     -
   * - Port registers about the mean, SS and FF
     - -24.7 to +84.3 ps, -18.4 to +75.7 ps
     - -15.7 to +14.4 ps, -9.7 to +29.4 ps
     - within 47 ps
   * - Hold WNS, TNS after repair
     - -72.2 ps, -5,198 ps
     - -10.8 ps, -171 ps
     - 0
   * - Setup WNS after repair
     - -55.6 ps
     - -47.3 ps (output stages' data registers after ``stream*_ready``)
     - 0
   * - Hold buffers (all levels of the hierarchy)
     - 8,497, 11.5%
     - 9,282, 12.0%
     - under 10%

Levelling at SS leaves 70 ps of spread at FF, because a BUFx2 scales to 0.55 of
its SS delay at FF while the late branches, which are mostly wire, scale to
about 0.70; no single delay cell balances both corners.

Hold-buffer count corrected
---------------------------

The project's cell-mix script counted only hold buffers at the top of the
hierarchy (``hold<N>``), and missed those inside modules (``u_out2/hold<N>``).
Its earlier figures were low: run record top_cts_3 gave 9.80% where the
database holds 11.5%, and the partition's 1.91% at global route (run record
stream_second_pass) is 4.70% (3,360 buffers). The script now counts both, and a
self-test (``make -f scripts/checks.mk cell-mix-selftest``) fails the partition's
database against a 1% limit.

Global route
------------

Global routing of this database, with repeaters on wires over 150 um first
(``pre_global_route.tcl``: 238 buffers, among them on ``scan_out[0]``, whose
1.16 ns slew at the west edge no port limit had caught), ended without
overflow after 21 extra iterations (22 minutes). With global-route parasitics,
setup repair went from -269.9 ps (an order copy's read clock gate) to -138.7 ps
on a scan hop (``u_out1/g_entry[3].stored[129]/SI``), a shift path that the
flow times at the functional period because it leaves the scan enable free.
Hold then read -176.6 ps with -108.9 ns of TNS on 2,857 endpoints, the worst on
``u_lane3.lane_eop_held``, a lane input register. The top's own global-route
layer script set no clock layers, so clock nets could take M2 and M3, where the
tree's repair had estimated them on M5. The run was stopped during hold repair;
its successor routes clock nets on M4 to M7, as the platform's script does, and
takes the partition's hold margin of 5 ps.

Variant p8: the partition's hold margin, clocks on M4 and up
------------------------------------------------------------

The same placement was given the tree again with a hold margin of 5 ps (was
10) and the clock layers set for global routing (variant p8):

.. code-block:: text

   post_cts: repaired slow top sinks  6730, mean  541.4 ps,  525.9 to  560.8 ps
   post_cts: repaired slow port registers  1163,  -15.5 to  +14.6 ps about the mean
   post_cts: repaired fast top sinks  6730, mean  346.3 ps,  306.3 to  375.8 ps
   post_cts: repaired fast port registers  1163,   -9.9 to  +29.5 ps about the mean
   worst slack max -50.0
   worst slack min -8.0
   cell_mix: hold buffers 7488, area 545.9 um2 (9.89% of standard-cell area, limit 10.0%)

Its global route (run record top_route_2) shows that the tree's placement
estimate does not hold once the clock nets are routed.
