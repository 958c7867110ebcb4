Stream partition: second full pass
==================================

The partition was taken from its floorplan to GDS again, on 8 threads, with the
same netlist as the first pass (33,479 cells at synthesis). Two things changed:
the power grid inside the top's M6 band, and the global-route layer
adjustments.

Strap pairs in the band
-----------------------

The first pass left the rows under the band without an M6 strap. The flow's drop
estimate (``make stream-ir``: TT, input activity 0.2, each register file at the
specification's 2.5 mW, fed at the M6 supply pins) read 10.5% on the globally
routed database of that pass, against the partition's share of 1%:

.. code-block:: text

   Worstcase IR drop: 7.35e-02 V
   Percentage drop  : 10.50 %

The band now holds supply strap pairs in gaps of 1.0 um, and it is taller by the
gaps, so its free tracks still span a third of the core height. A first try with
four pairs, 12.672 um apart, left the band's rows at about three times the drop
of the rows below it on the placed database, because their current still ran up
to 6.4 um along M5. Eight pairs, 6.784 um apart, bring every row within 3.4 um of
an M6 strap:

.. code-block:: text

   Band: M6 86.464 to 142.290 um kept for the top, 8 strap gaps of 1.0 um at a pitch of 6.784 um
   PASS bands: 8 strap gaps in the band, each at most 1.5 um with one VDD and one VSS strap, failing:
   PASS bands: the band's free tracks hold 33.4% of the core height, a third wanted

pdngen keeps straps clear of a routing blockage by more than the M6 spacing, so
gaps of 0.8 um stayed empty. Gaps of 1.0 um take the 0.672 um pair.

Global route
------------

The first pass's detailed route spent four iterations of about 25 minutes each,
mostly on M3 spacing, while M5 stayed three quarters free. The global-route
adjustments were first raised to 0.50 on M2 and 0.45 on M3. Global routing then
overflowed horizontally over the east register-file column, where the lo
column's read data crosses the hi column on M6 alone, and it was stopped. With
the taller band the platform's 0.25 on every layer also overflowed (23, on M5 and
M6), and 0.40 on M3 more so (116). The run kept 0.25 on M2, 0.35 on M3 and 0.10
on M4 to M6:

.. list-table::
   :header-rows: 1

   * - Adjustment (M2, M3, M4 to M6)
     - M3 demand
     - Overflow
   * - 0.25, 0.25, 0.25 (first pass, band without straps)
     - 188,069
     - 0
   * - 0.25, 0.25, 0.25
     - 202,519
     - 23
   * - 0.25, 0.40, 0.25
     - 180,203
     - 116
   * - 0.25, 0.35, 0.10
     - 166,323
     - 0

Timing and drop at global route
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup WNS at SS, placed, ideal clocks
     - +60.1 ps
     - +41.3 ps
   * - Hold buffers after the tree
     - 647
     - 807
   * - Setup WNS after repair at global route (flow constraints)
     - +8.9 ps
     - +5.9 ps
   * - Hold buffers added at global route
     - 301
     - 57
   * - Static drop estimate, VDD and VSS
     - 10.5%, 10.7%
     - 0.38%, 0.40%

The estimate for the second pass is on its globally routed database (58 mW,
register files included). It is not sign-off's figure, which comes from the
workload's activity.

Clock latency
-------------

With the port driven ideally, as the top's tree drives the pin and as the timing
views are written, the globally routed database gives (``flow/gso_stream/clock_report.tcl``,
placement-estimated parasitics):

.. code-block:: text

   Clock latency from the clock port, corner slow, placement estimate, port without driving cell
   core_clk flops                7341 sinks, min  299.5, mean  318.4, max  344.5 ps, spread  45.0 ps
   core_clk register file clocks    16 sinks, min  297.5, mean  314.9, max  319.6 ps, spread  22.1 ps
   ring_clk flops                 216 sinks, min  149.0, mean  160.0, max  183.8 ps, spread  34.9 ps

At FF the flops' mean is 190.8 ps. The budget cell on the port (BUFx4) adds
about 38 ps at SS, which is most of the gap to the 347 ps of the first pass.

Detailed routing
----------------

Detailed routing (8 threads) ran faster in its first iterations than in the
first pass and then stalled:

.. list-table::
   :header-rows: 1

   * - Iteration
     - First pass
     - Second pass
   * - 0
     - 14,374 (26 min)
     - 14,337 (23 min)
   * - 1
     - 1,909 (32 min)
     - 1,813
   * - 2
     - 1,325
     - 1,381
   * - 3
     - not reached (stopped)
     - 107
   * - 4 to 17
     -
     - 72, 65, 54, 50, 50, 33, 32, 32, 25, 23, 23, 22, 46

Every violation left after iteration 10 lies beside the lane-2 register files
near their tops, for example:

.. code-block:: text

   violation type: Short srcs: net:u_queue\[2\]/_1396_ net:VDD bbox = (29.9440, 95.5680) - (32.3870, 95.5920) on Layer M4
   violation type: Metal Spacing srcs: net:u_queue\[2\]/_1410_ net:VDD bbox = (16.3090, 96.9760) - (21.2030, 97.0240) on Layer M6
   violation type: Metal Spacing srcs: obstruction: net:u_queue\[3\]/_1344_ bbox = (15.9250, 96.1400) - (23.9320, 96.1920) on Layer M6

The register files are 33.6 um tall, so the three-high columns reach 101.9 um,
15.4 um into the band that now starts at 86.464 um (7.7 um in the first pass).
The pins of the lo file's upper part there face the hi column, which blocks M2
and M4, and the band blocks M6, so those nets have no horizontal layer to cross
it. The router squeezes them into the strap gaps and over the macro. The fix is a
floorplan with every register file below the band, for example four columns of
two (68.3 um tall), which the core's empty south-east corner can take. It was not
run in this pass.

The route was stopped after iteration 19, with no routed database written.

Register files below the band
-----------------------------

The eight register files now stand in four columns of two, flush with the west
and south core edges, with pin channels of 5.508 um so that they stay in the west
half (``flow/gso_stream/macros.tcl``). Lanes 0 and 1 take the west pair of
columns and lanes 2 and 3 the east pair, each lane's lo and hi side by side. The
floorplan check gained an item for the cause, and it fails the three-high
database of this pass:

.. code-block:: text

   FAIL columns: macros per column from west to east 2 3 3
   FAIL bands: register files up to 101.904 um, the band from 86.464 um
   PASS bands: register files up to 68.304 um, the band from 86.464 um   (four columns of two)

The partition was taken through placement, the tree and global routing again
from the same netlist (8 threads), with every other setting as above:

.. list-table::
   :header-rows: 1

   * - Figure
     - Three-high columns
     - Four columns of two
   * - Setup WNS at SS, placed, ideal clocks
     - +41.3 ps
     - +97.6 ps
   * - Global-route overflow
     - 0
     - 0
   * - M6 usage at global route
     - 14.9%
     - 19.2%
   * - Setup WNS after repair at global route (flow constraints)
     - +5.9 ps
     - +25.5 ps
   * - Hold WNS after repair at global route
     - +5.0 ps
     - +5.0 ps
   * - Hold buffers (``scripts/cell_mix.tcl``; see the correction below)
     - 1.22%
     - 1.91%
   * - SLVT share
     - 15.7%
     - 14.6%
   * - Utilization at global route
     - 55.6%
     - 57.1%
   * - Static drop estimate, VDD and VSS
     - 0.38%, 0.40%
     - 0.32%, 0.40%
   * - core_clk flops behind the pin at SS, FF (mean)
     - 318.4 ps, 190.8 ps
     - 323.7 ps, 194.5 ps

Not run
-------

Detailed routing of the new floorplan did not start in this pass, so fill,
extraction, the GDS, the routed hand-off views and the full sign-off run of the
partition were not made. The partition views that the top's runs used were
written from the clock-tree database of the three-high floorplan. The pins and
band are the same in the new floorplan, and the views were written again from its
clock-tree database after the top's last run (run record top_cts_3).

Correction
----------

The hold-buffer figures above came from a version of ``scripts/cell_mix.tcl``
that counted only buffers at the top of the hierarchy and missed those inside
modules. Counted again with the corrected script, the four-column database at
global route holds 3,360 hold buffers, 4.70% of the standard-cell area (run
record top_cts_4). The three-high figure was not counted again.
