Top mend 1: the top laid out again around the mended partition
==============================================================

The mended RTL went into a new layout of the top with ``make top-final`` at the
flow's thread counts (6, and 12 for the detailed route), from synthesis, on the
regional clock tree. Its partition views came from the mended partition's
global route (``make stream-views STREAM_VIEW_STAGE=5_1_grt
STREAM_VIEW_PROPAGATED=1``, run record stream_mend_1) until the partition's
final views were written, and the die follows from the partition's new outline
(Specification, Sizes and margins).

.. code-block:: text

   floorplan: partition 109.242 x 152.010 um
   floorplan: die 280.854 x 345.600 um
   floorplan: west strip 29.97, east strip 20.412, channels 11.988 x 11.88, margins 14.850000000000001 um
   power_sources: 72 bumps, 194 feed points

The top synthesized to 22,573 standard cells (22,581 by the Yosys count with
the four register files and four partitions).

Global-route repair session
---------------------------

The flow's repair session on global-route parasitics (``grt_level.tcl`` with
``TOP_GRT_REPAIR="design hold"``) stopped at its first repair:

.. code-block:: text

   grt_level: 1 leaves raised with 1 delay buffers, 0 lowered by 0; leaves' means now 507.7 to 532.9 ps at SS
   [ERROR EST-0104] inconsistent parasitics state
   Error: grt_level.tcl, 250 EST-0104

The session read the levelled tree of the first session and levelled it again,
and the one delay buffer that it put in by odb left the resizer's parasitics
stale. The levelling belongs to the first session alone, so the repair session
now skips it (``TOP_GRT_LEVEL=0``, commit ``4065661``) and ran through:
global-route setup -137.0 ps on 390 endpoints and hold -31.9 ps on 43.

A third session with setup repair (``TOP_GRT_REPAIR="setup hold"``) brought the
worst path from -137.0 ps to between -29.2 and -57.1 ps in 100 iterations, then stopped on
GRT-0228 in the repair's incremental route and once more when that route was
closed, so it wrote nothing:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (480, 178) usage=65535 limit=3300
   grt_level: setup repair stopped: GRT-0228
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (480, 178) usage=65535 limit=3300
   Error: grt_level.tcl, 273 GRT-0228

The worst paths at -137.0 ps run from the top's core reset register
(``u_reset.core_reset``) through eleven slew buffers to the output stages in
the east strip (``u_out2/write_index[2]``), 250 um away. The detailed route
started from the session before, with these misses left to the ECO round on
extraction.

Detailed route and final report
-------------------------------

The detailed route took 1 h 13 min at 12 threads, beside the partition's ECO
rounds at 8, and ended after 60 iterations with one violation, present from
the 23rd on:

.. code-block:: text

   violation type: Metal Spacing
           srcs: net:in_data\[669\] inst:u_stream0
           bbox = (139.1940, 316.5840) - (139.2070, 316.6020) on Layer M2

The final report ran with the partition views of its global route, and the
GDS was merged with the partition's hand-off GDS once that existed.

Partition latency
-----------------

The mended partition's flops sit 257.1 ps behind its clock pin at SS and
159.5 ps at FF (``make stream-clock``, run record stream_mend_1), against the
294 and 185 ps of the partition before the mends, which the top's tree step
and its global-route levelling used. The flow's settings now hold the new
figures (commit ``5f5fb9f``); this top was built with the old ones.

ECO rounds
----------

Two ECO rounds were started in variant folders from the routed top, with the
new partition latency and the partition's final views. Each stopped on its own
guard ahead of the detailed route, since its global route read setup far below
-30 ps:

.. list-table::
   :header-rows: 1

   * - Round
     - Settings
     - Own estimate
     - Global route
   * - eco1
     - ``make top-eco-rounds`` (the regional round: hold buffers leaving 10 ps
       taken out, 1,348 of 3,880; long nets over 60 um repeated, 54 placed and
       464 without a clear site)
     - +1.0 ps setup, +5.1 ps hold
     - -1023.8 ps, -858.3 ps after the repair on it, which stopped on RSZ-0074
   * - eco2
     - no hold-buffer recovery and no long-net repeaters
     - -17.1 ps setup, +5.1 ps hold
     - -792.2 ps, -597.8 ps after the repair on it, which stopped on RSZ-0074

.. code-block:: text

   u_out3/g_entry[0].stored[19]$_DFF_P_/D  320.00 1579.97 -1259.97 (VIOLATED)
   u_out3/wire20344/A                    320.00 1480.74 -1160.74 (VIOLATED)
   hold20834/Y                           320.00 1480.71 -1160.71 (VIOLATED)

The worst slews on the global route sit behind hold buffers and repair
buffers that the round placed on the wires from the partitions' outputs to the
output stages in the east strip, over 100 um long, and that the round timed on
wire-load models (design review C11). Neither round was routed.

Sign-off before any ECO round
-----------------------------

``signoff run signoff/gso_top.toml --record`` on the routed top before any ECO
round (commit ``5f5fb9f``, 18 min 35 s), with the partition's power at 43.2 mW
from its own sign-off:

.. code-block:: text

   OPEN  slack        setup/func/SS: -0.17877 ns, u_reset.core_reset$_DFF_P_/QN to u_out3/in_ready$_SDFF_PP0_/D; 450 of 16596 endpoints miss
                      hold/func/FF: -0.020798 ns, lane2_eop to u_lane2.lane_eop_held$_DFF_P_/D; 546 of 16591 endpoints miss
   OPEN  electrical   slew/func/SS: 550 pins over; worst _10698_/Y 0.4838 ns (at most 0.32)
   FAIL  routing      rules/Metal_Spacing/M2: 1 ... in_data[669] and inst:u_stream0 at 139.200 316.593 um
   SIGNOFF FAIL gso_top (not signed off): 26 passed; failed: routing; open: slack, electrical

Run again with ``--record`` on commit ``5b692fd`` (the final bench), with the
routing marker listed as open, it read ``SIGNOFF OPEN gso_top (not signed
off): 26 passed; open: routing, slack, electrical`` with the same figures.
It passes LVS, DRC, drop (1.16% on VDD, 1.20% on VSS from 72 bumps), power,
gate-level simulation, mutants, coverage, the port registers within 44.8 ps
of the mean and every clock check.

.. list-table:: Project checks on the data before any ECO round
   :header-rows: 1

   * - Check
     - Result
   * - ``make cell-mix``
     - PASS: top hold buffers 6.96%, SLVT 11.5%; partition 1.89%, 19.9%
   * - ``make flat-lvs``
     - PASS: 206,028 nets and 738,278 pins of the merged GDS
   * - scan shift simulation (``scripts/scan_sim.py``, both levels)
     - PASS: the partition's 2 chains (8,906 flops) and the top's 10 chains
       (42,573 flops), under an hour in Icarus for the top
   * - ``make clock-report``
     - FAIL: skew 147.2 ps at SS (96.0 ps at FF); top flops 475.1 to 566.0 ps,
       partition flops 418.8 to 540.7 ps
   * - ``make flat-timing``
     - FAIL: func setup -178.8 ps at SS, hold -55.2 ps at SS and -36.7 ps at FF
       inside the top; every boundary path passes (22.6 ps setup, 6.7 ps hold
       at worst)
   * - ``make top-budgets``
     - the top needs more than the partition's budget on seven groups
       (Integration notes, Budgets)

The setup misses start at the top's core reset register in the west strip and
reach the output stages in the east strip, 250 um away, through eleven slew
buffers. The hold misses sit at the lane input registers, behind input ports whose
minimum delay is 0. Both are the ECO round's work, on real routes.

ECO rounds on placement estimates
---------------------------------

The two rounds above timed every net that they made on its pins alone
(EST-0027), so their hold buffers and repeaters drove long wires unseen
(design review C13). The round now estimates from placement each net that it
makes or whose pins it changes, keeps the extraction for the others, edits
with no global route open (with placement estimates, setup repair stopped on
its first move inside an incremental route, GRT-0703) and routes every net
globally once its edits are legalized. Each round ran ``make top-eco-rounds``'s
regional settings (``TOP_ECO_REGIONS``) in a variant folder, 4 threads for the
edits and 7 to 12 for the detailed route; the regional tree was levelled to the
new partition's middle (282 ps at SS, 184 ps at FF).

.. list-table::
   :header-rows: 1

   * - Round
     - From
     - Edits
     - Own estimate (setup / hold)
     - Global route (setup / hold)
     - Routed, flow's final report
   * - eco3 (commit ``7c6d204``: changed nets kept their extraction)
     - top_mend_1
     - 1,348 hold buffers out, 1,312 cells new or resized
     - -1.2 / +1.9 ps
     - -54.4 / -41.9 ps, +13.1 ps after the repair there
     - setup -74.0 ps, slew up to 856 ps at the output stages' entries
   * - eco4 (commit ``6b2bf5a``: changed nets estimated too)
     - top_mend_1
     - 1,348 hold buffers out, 1,269 cells
     - +10.1 / +5.0 ps
     - +12.1 / -36.1 ps
     - setup -140.2 ps (the core reset to ``u_out0``)
   * - eco5, second round
     - eco3
     - 684 hold buffers out, 408 cells
     - +10.5 / +5.0 ps
     - -4.6 / -32.6 ps
     - setup -34.2 ps
   * - eco6, third round (kept)
     - eco5
     - 662 hold buffers out, 269 cells
     - +10.3 / +5.0 ps
     - +8.5 / -32.6 ps
     - setup -45.9 ps

Every detailed route ended with no violation. The repair on the global route
stopped on RSZ-0074 in each round, at ``net13053`` (design review C11), so the
global-route figures are before it. The round from the same start with
changed nets estimated (eco4) routed worse than the one without (eco3): the
core reset's fanout from the west strip to ``u_out0`` lost 140 ps once routed,
and each round on a real extraction brought the misses closer. Sign-off of
eco5 (``signoff run`` on a copy of the configuration naming eco5's files, with
its own ``--out``) read setup -44.9 ps, hold -1.7 ps on one endpoint and 71
slew pins at SS; eco6 read setup -49.0 ps, hold passing and 59 slew pins, and
is the top kept. Its folder replaced the flow's base variant; the database
before the rounds is kept in the variant ``mend1``. ``make top-eco-rounds``
now runs these three rounds in turn, the first with
``TOP_ECO_DROP_CHANGED=0``.

Sign-off of the kept top
------------------------

``signoff run signoff/gso_top.toml --record`` on the top after its three
rounds (commit ``03a3b26``):

.. code-block:: text

   OPEN  electrical   slew/func/SS: 59 pins over; worst u_broadcast.in_data[1422]$_DFF_P_/D 0.5399 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.049006 ns (at least 0), stream0_ready to u_out0/stream_data[9]$_DFFE_PP_/D; 142 of 16596 endpoints miss, by 2.048 ns in all
   SIGNOFF OPEN gso_top (not signed off): 27 passed; open: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record

It passes routing (no marker left), DRC, LVS, drop (1.12% on VDD and on
VSS), every clock check (clock slew 53.1 ps at TT, port registers within
20.7 ps of the mean), hold at every corner, power (212.3 mW), gate-level
simulation, mutants and coverage. Every setup miss runs from a
``streamK_ready`` input to its output stage's head register (stream 0 at
-49.0 ps against its 380 ps budget, streams 1 to 3 at -17.7 to -28.2 ps
against 470 ps); the core reset's fanout to the east strip passes by 4.7 ps.
The slew pins at SS are the broadcast registers' data inputs (18), the output
stages' entry registers and the gates beside them (27) and four repeater
inputs, on nets that cross a partition and detour to its M6 band, the test
enable of the output stages' clock gates (10) and one gate output.

.. list-table:: Project checks on the final data of both levels
   :header-rows: 1

   * - Check
     - Result
   * - ``make cell-mix``
     - PASS: top hold buffers 4.47%, SLVT 12.5%; partition 1.89%, 19.9%
   * - ``make flat-lvs``
     - PASS: 204,437 nets and 735,096 pins of the merged GDS
   * - ``make reset-sim``
     - PASS: no control output unknown from reset to 803.750 ns
   * - ``make scan-sim``
     - PASS: the partition's 2 chains (8,906 flops) and the top's 10 chains
       (42,573 flops)
   * - ``make clock-report``
     - FAIL: skew 121.7 ps at SS (98.9 ps at FF); top flops 474.8 to
       515.5 ps, partition flops 419.5 to 541.2 ps
   * - ``make flat-timing``
     - FAIL: func setup -16.8 ps at SS and hold -29.1 ps at SS, -7.1 ps at FF
       inside the top (the ring input registers); across the boundary setup
       -2.2 ps (``scan_in[4]`` into ``u_stream1``) and hold -6.5 ps at FF
       (``u_stream0``'s ``out_data[68]`` to ``u_out0``)
   * - ``make top-budgets``
     - the top needs more than the partition's earlier budget on six groups;
       the partition's budgets now take the worse of this top and that of run
       record top_region_5, with 10 ps of margin, and the partition signs off
       against them (run record stream_mend_1)
