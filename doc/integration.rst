Integration notes
=================

The block is delivered as one hardened top, ``gso_top``, that contains four placed
instances of the hardened stream partition, ``gso_stream`` (``u_stream0`` to
``u_stream3``). You integrate the top as a single macro. Its ports, protocols and
registers are specified in Interface, and its floorplan and clocking in
Specification. The GPU carries eight copies, one per graphics processing cluster,
and every copy is the same layout.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout and the installed tools,
then runs sign-off's macros and levels checks on them. The partition's views go
to ``build/flow/handoff`` (``gso_stream.lef``, ``gso_stream_slow.lib``,
``gso_stream_typical.lib``, ``gso_stream_fast.lib``, ``gso_stream.v``,
``gso_stream.spef``, ``gso_stream.gds``, ``common.sdc``, ``func.sdc``,
``shift.sdc`` and the clock-latency reports), the top's to
``build/flow_top/handoff`` (``gso_top.gds``, ``gso_top.v``, ``gso_top.spef``
and the three SDC files). No view is committed.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - View
     - Level
     - Contents
   * - GDS
     - top
     - the whole block, with the four partition instances merged in
   * - abstract (LEF)
     - partition
     - outline, signal pins, supply pins on M6, obstructions on M1 to M5 and on
       M6 outside the top's bands and supply pins
   * - timing model (Liberty)
     - partition
     - one view per corner (slow, typical and fast), each written in its own
       session from the routed and extracted partition and an SDC without
       ``set_driving_cell``
   * - netlist
     - both
     - final Verilog netlist with scan flops and chains
   * - SPEF
     - both
     - extracted parasitics of the final layout; the kit has one extraction
       rule set, so one file serves every corner
   * - SDC
     - both
     - one common file and one per mode (``func``, ``shift``)
   * - flat clock report
     - flat
     - insertion delay and skew of ``core_clk`` for the top, each partition
       instance and the top's order macros

Power connection
----------------

Each partition exposes its supply as horizontal M6 straps, which are its ``VDD``
and ``VSS`` pins. The abstract has no obstruction over these pins and none on M7
or above, so the top grid can land vias on them anywhere along their length. The
top runs sparse vertical M7 straps across every partition and drops V6 vias onto
the partition's M6 pins. The top's own M5 and M6 straps stay in the strips,
channels and margins and do not enter a partition, whose M5 and M6 belong to it
apart from the signal bands. The top's M8 and M9 mesh is fed from the bump sites
and joins its M7 straps.

This follows the arrangement that "Caravel hard macro PDN over macros" describes
for a hardened macro. The parent's straps on the layer above the macro's top
supply layer run over the macro and drop vias onto its straps, and the parent's
lower grid is cut out over the macro. "OpenLane 2 macro power pin connection"
shows the failure to avoid, in which supply pins that the macro's own obstruction
covers cannot receive vias and the grid stays unconnected. Two details of this
kit need care. The V6 vias need a wider cut pitch than the grid generator's
default to meet the via spacing rule. Because the south row is mirrored (MX), its
band and the band's strap pairs lie along its south edge, beside the row channel,
and the top's M7 straps land on them as on any other M6 pin.

The top's static drop depends mainly on its M8 and M9 mesh, and it was analysed
with the mesh fed at 16 um bump sites on a 35 um checkerboard centred on the die,
VDD and VSS alternating. That is 72 sites (8 by 9), 36 for each rail, so
each rail's sites are about 50 um apart, and each site feeds the M9 straps of its
rail under it. You must provide this feed. A sparser feed needs the drop analysed
again.

The static drop limit of 3% per rail is shared as 1% inside each partition, from
its M6 pins, and 2% in the top, from the bumps to the partition pins and the top's
own cells. LVS is run on each partition alone, on the top with the partitions as
abstracts, and flat on the merged GDS.

Budgets
-------

The top's port budgets are the specification's and are listed in Specification,
section Port budgets. The partition's budgets below hold for all four placements.
The rule column says where each value comes from. The floorplan's first estimates
took a top flop's clock-to-output and setup or hold and the buffered wire across a
west partition. The partition's constraints hold the budgets derived from the
measurements of two routed tops by the rule of Specification, Port budgets.

.. list-table::
   :header-rows: 1
   :widths: 26 40 16 18

   * - Budget
     - Rule
     - First estimate
     - Measured
   * - partition port delays, one per interface group
     - maxima from the east-column inputs and the west-column outputs, which
       cross the other column (setup, SS); minima from the west-column inputs and
       the east-column outputs (hold, FF)
     - 170 ps in and 130 ps out (max), 5 ps in and -30 ps out (min)
     - the tables below (run record top_mend_1); Specification, Port budgets,
       gives each group's budget, from this measurement and that of run record
       top_region_5
   * - partition clock latency
     - clock pin to every sink, one value for all four, from the routed and
       extracted partition
     - 200 ps
     - routed and extracted after its ECO rounds, with the pin driven ideally
       (run record stream_mend_2): 256.4 ps mean at the flops at SS (226.8 to
       288.6 ps) and 158.9 ps at FF (140.3 to 189.5 ps)
   * - top port to partition clock pin
     - equal within 15 ps at the four pins, within 595 ps minus the partition
       latency
     - 395 ps at most
     - 163.6 to 165.4 ps at SS and 109.6 to 111.3 ps at FF on the extraction
       read by the last round of run record top_mend_2 (the flow's own
       measure; that round left the trunk as it was); the latest partition
       flop is at 495.3 ps in the
       flat clock report of the routed top (run record top_mend_2)
   * - top sink mean
     - aimed at the middle of the partitions' sink range, 258 ps behind their
       pins at SS and 165 ps at FF (the regional tree)
     -
     - the top's tree was built for an earlier partition and levelled to the
       aim in its ECO rounds (run records top_mend_1 and top_mend_2); the flat
       clock report puts the top's flops 2.1 ps before the partitions' mean at
       SS (457.3 against 459.4 ps) and 6.8 ps before it at FF (284.5 against
       291.3 ps)

The tables below are measured on the routed top of run record top_mend_1 after
its three ECO rounds (``make top-budgets``, one OpenROAD session a corner: maxima at
SS, minima at FF, each relative to the clock's mean arrival at the instance's
registers). Inputs give the latest (SS) and earliest (FF) data arrival at the
partition's pins, and outputs the external delay that the top needs after the
pins (SS) and the hold requirement after them (FF). The first table takes the
worst over the four instances, so it holds for R0 and MX alike, and the second
gives each instance. The partition's budgets (Specification, Port budgets) take,
for each figure, the more demanding of this measurement and the same measurement
on the routed top of run record top_region_5, with 10 ps of margin on the
demanding side (``scripts/budget_derive.py``), so this top stays inside every one
of them.

.. Generated by scripts/budget_table.py from the reports of make top-budgets.

.. list-table::
   :header-rows: 1

   * - Group
     - input max (ps)
     - input min (ps)
     - output max (ps)
     - output min (ps)
   * - lanes
     - 504.2
     - 27.5
     - 
     - 
   * - credits
     - 
     - 
     - 418.4
     - -5.0
   * - order
     - 404.4
     - 33.6
     - 326.9
     - -22.9
   * - config_ready
     - 
     - 
     - 308.5
     - 12.9
   * - stream_output
     - 264.1
     - 44.6
     - 515.3
     - -36.9
   * - core_reset
     - 279.5
     - 62.2
     - 
     - 
   * - scan_core
     - 730.2
     - 35.2
     - 595.5
     - 25.5
   * - ring
     - 1424.1
     - 177.8
     - 164.2
     - -178.6
   * - scan_ring
     - 947.6
     - 176.9
     - 440.4
     - -51.9

.. list-table::
   :header-rows: 1

   * - Instance
     - Group
     - input max (ps)
     - input min (ps)
     - output max (ps)
     - output min (ps)
   * - u_stream0
     - lanes
     - 299.9
     - 30.2
     - 
     - 
   * - u_stream0
     - credits
     - 
     - 
     - 364.2
     - -5.0
   * - u_stream0
     - order
     - 227.5
     - 35.4
     - 100.6
     - -19.1
   * - u_stream0
     - config_ready
     - 
     - 
     - 163.2
     - 21.7
   * - u_stream0
     - stream_output
     - 264.1
     - 113.0
     - 506.5
     - -36.9
   * - u_stream0
     - core_reset
     - 222.0
     - 62.2
     - 
     - 
   * - u_stream0
     - scan_core
     - 598.0
     - 35.2
     - 503.5
     - 25.5
   * - u_stream0
     - ring
     - 536.8
     - 197.5
     - 164.2
     - -150.8
   * - u_stream0
     - scan_ring
     - 836.3
     - 176.9
     - 402.0
     - -51.5
   * - u_stream1
     - lanes
     - 447.4
     - 39.8
     - 
     - 
   * - u_stream1
     - credits
     - 
     - 
     - 343.5
     - 59.1
   * - u_stream1
     - order
     - 370.5
     - 108.0
     - 326.9
     - 123.5
   * - u_stream1
     - config_ready
     - 
     - 
     - 264.8
     - 83.0
   * - u_stream1
     - stream_output
     - 147.2
     - 44.6
     - 494.0
     - -15.5
   * - u_stream1
     - core_reset
     - 259.5
     - 87.1
     - 
     - 
   * - u_stream1
     - scan_core
     - 730.2
     - 123.0
     - 595.5
     - 83.7
   * - u_stream1
     - ring
     - 1380.2
     - 177.8
     - 144.8
     - -44.6
   * - u_stream1
     - scan_ring
     - 947.6
     - 241.8
     - 433.7
     - -27.0
   * - u_stream2
     - lanes
     - 504.2
     - 38.3
     - 
     - 
   * - u_stream2
     - credits
     - 
     - 
     - 418.4
     - 86.7
   * - u_stream2
     - order
     - 404.4
     - 108.8
     - 306.2
     - 122.5
   * - u_stream2
     - config_ready
     - 
     - 
     - 308.5
     - 118.5
   * - u_stream2
     - stream_output
     - 168.2
     - 54.8
     - 500.8
     - -10.2
   * - u_stream2
     - core_reset
     - 279.5
     - 114.8
     - 
     - 
   * - u_stream2
     - scan_core
     - 707.7
     - 110.4
     - 593.3
     - 84.4
   * - u_stream2
     - ring
     - 971.0
     - 238.3
     - 151.0
     - -137.2
   * - u_stream2
     - scan_ring
     - 922.8
     - 224.5
     - 440.4
     - -22.7
   * - u_stream3
     - lanes
     - 327.2
     - 27.5
     - 
     - 
   * - u_stream3
     - credits
     - 
     - 
     - 219.0
     - 0.1
   * - u_stream3
     - order
     - 235.3
     - 33.6
     - 113.6
     - -22.9
   * - u_stream3
     - config_ready
     - 
     - 
     - 156.8
     - 12.9
   * - u_stream3
     - stream_output
     - 232.7
     - 81.8
     - 515.3
     - -34.1
   * - u_stream3
     - core_reset
     - 279.1
     - 82.6
     - 
     - 
   * - u_stream3
     - scan_core
     - 631.1
     - 60.6
     - 528.7
     - 43.4
   * - u_stream3
     - ring
     - 1424.1
     - 199.6
     - -16.2
     - -178.6
   * - u_stream3
     - scan_ring
     - 856.4
     - 189.2
     - 400.8
     - -51.9

Each instance's worst slack through each interface group's pins in flat
timing (``make -f scripts/checks.mk flat-timing``, func mode, the final
netlists and SPEF of the partition of run record stream_mend_2 and of the top
of run record top_mend_2), copied from its output. One group misses: the core
scan input of ``u_stream1``, by 4.7 ps of setup at SS at the top's 470 ps scan
budget, where the top's sign-off with the partition's timing view passes.
Every other group meets setup and hold at every instance.

.. list-table::
   :header-rows: 1

   * - Instance
     - Group
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``u_stream0``
     - lanes
     - 398.4
     - 18.4
   * - ``u_stream0``
     - credits
     - 507.2
     - 47.3
   * - ``u_stream0``
     - order
     - 533.0
     - 26.5
   * - ``u_stream0``
     - config_ready
     - 467.7
     - 137.4
   * - ``u_stream0``
     - stream_output
     - 320.8
     - 24.5
   * - ``u_stream0``
     - ring
     - 3470.1
     - 29.9
   * - ``u_stream0``
     - scan
     - 60.8
     - 66.7
   * - ``u_stream1``
     - lanes
     - 180.5
     - 24.6
   * - ``u_stream1``
     - credits
     - 402.3
     - 123.5
   * - ``u_stream1``
     - order
     - 355.2
     - 75.8
   * - ``u_stream1``
     - config_ready
     - 387.2
     - 192.7
   * - ``u_stream1``
     - stream_output
     - 288.0
     - 20.8
   * - ``u_stream1``
     - ring
     - 3470.1
     - 262.4
   * - ``u_stream1``
     - scan
     - -4.7
     - 96.4
   * - ``u_stream2``
     - lanes
     - 169.6
     - 24.6
   * - ``u_stream2``
     - credits
     - 342.4
     - 153.6
   * - ``u_stream2``
     - order
     - 412.4
     - 80.5
   * - ``u_stream2``
     - config_ready
     - 344.7
     - 220.0
   * - ``u_stream2``
     - stream_output
     - 283.1
     - 29.4
   * - ``u_stream2``
     - ring
     - 3454.0
     - 287.7
   * - ``u_stream2``
     - scan
     - 37.0
     - 74.7
   * - ``u_stream3``
     - lanes
     - 405.4
     - 20.5
   * - ``u_stream3``
     - credits
     - 514.9
     - 64.6
   * - ``u_stream3``
     - order
     - 544.1
     - 29.1
   * - ``u_stream3``
     - config_ready
     - 462.6
     - 131.7
   * - ``u_stream3``
     - stream_output
     - 357.3
     - 33.1
   * - ``u_stream3``
     - ring
     - 3454.0
     - 207.6
   * - ``u_stream3``
     - scan
     - 115.3
     - 69.5

Flat clock report
-----------------

``make -f scripts/checks.mk clock-report`` times both levels flat with their
extracted parasitics, one session a corner, and reads the late arrival at each
clock pin. Figures from run record top_mend_2 (the final database of the top
after its ECO rounds and Vt swap, and of the partition of run record
stream_mend_2), ``core_clk`` rising edge, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - SS min / mean / max
     - SS spread
     - FF min / mean / max
     - FF spread
   * - top's own flops
     - 6,754
     - 435.0 / 457.3 / 476.4
     - 41.5
     - 251.4 / 284.5 / 312.1
     - 60.8
   * - top's order register files
     - 8
     - 416.4 / 420.8 / 425.5
     - 9.2
     - 241.5 / 244.4 / 247.6
     - 6.1
   * - ``u_stream0`` flops
     - 8,690
     - 427.4 / 460.2 / 495.2
     - 67.7
     - 271.7 / 292.1 / 325.4
     - 53.7
   * - ``u_stream1`` flops
     - 8,690
     - 425.7 / 458.4 / 493.4
     - 67.7
     - 270.1 / 290.4 / 323.8
     - 53.7
   * - ``u_stream2`` flops
     - 8,690
     - 425.9 / 458.6 / 493.6
     - 67.7
     - 270.2 / 290.6 / 323.9
     - 53.7
   * - ``u_stream3`` flops
     - 8,690
     - 427.6 / 460.3 / 495.3
     - 67.7
     - 271.9 / 292.2 / 325.6
     - 53.7
   * - each partition's register files
     - 16
     - 455.4 to 506.0
     - 48.8
     - 280.7 to 311.3
     - 28.9

Every sink is within the 595 ps insertion limit, the latest at 506.0 ps (a
partition's register file). The skew across the core domain is 89.7 ps at SS
and 84.1 ps at FF, within the 100 ps limit. The top's flops lie 2.1 ps before
the partitions' mean at SS and 6.8 ps before it at FF, inside the partitions'
range. ``ring_clk`` reaches the top's 195 ring sinks between 112.3 and
455.5 ps at SS (mean 426.6 ps) and the partitions' 216 ring flops each between 394.5
and 408.6 ps.

The partition's timing views assume these budgets. If you re-route a partition,
take its latency from the new routed and extracted views, and rebalance the top's
branches to the partition clock pins before you time the top again. The
crossings keep the hold margin of Specification, section Port budgets.

Clock and reset pins
--------------------

``core_clk`` and ``ring_clk`` enter on the west edge of the top, at the height of
the central channel, and are asynchronous to each other. Both are timed with a
``BUFx4_ASAP7_75t_R`` driver and 5 fF of load, like every other port. The
insertion delay from ``core_clk`` to any sink is budgeted at 595 ps at most, and
the flat clock report gives the measured figure for each instance.

``core_rst_n`` and ``ring_rst_n`` are active low and asynchronous. You can assert
and release either one alone at any time, and for any length. The block
synchronizes both inside, and Interface, section Resets, gives the outcome of
each. The partitions receive the synchronized resets on timed pins inside the
block.

Scan
----

The block has ten scan chains, two in the top and two in each partition, one per
clock domain and level. Interface lists them by ``scan_in`` and ``scan_out`` bit.
Shift runs at 10 ns on both clocks with ``scan_en`` and ``test_mode`` high.
``test_mode`` holds every clock gate open. Hold both at 0 in functional operation.
The kit's scan flop has only an inverted output, so a chain inverts the data at
every stage, and your pattern tool must know the position of each flop in its
chain.

.. list-table::
   :header-rows: 1

   * - Chain
     - Pins
     - Clock
     - Flops
   * - top 0
     - ``scan_in[0]`` to ``scan_out[0]``
     - ``core_clk``
     - 6,754
   * - top 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - ``ring_clk``
     - 195
   * - partition ``u_streamN``, chain 0
     - ``scan_in[2+2N]`` to ``scan_out[2+2N]``
     - ``core_clk``
     - 8,690 in each of the four
   * - partition ``u_streamN``, chain 1
     - ``scan_in[3+2N]`` to ``scan_out[3+2N]``
     - ``ring_clk``
     - 216 in each of the four

The lengths are those traced by the scan shift simulation (``make -f
scripts/checks.mk scan-sim``) on the final databases of run records
stream_mend_2 and top_mend_2 (the top before its Vt swap, which changed only
cells' Vt flavors), 42,573 flops in all.

Register ring
-------------

The ring runs on ``ring_clk`` (5 ns) from ``ring_in`` through the top node and
the nodes of ``u_stream0``, ``u_stream1``, ``u_stream2`` and ``u_stream3``, and
back through the top to ``ring_out``. A word's ``hop`` field selects its target
in that order (0 for the top node, 1 to 4 for the partitions), and every node
and partition boundary registers the word, so the latency from ``ring_in`` to
``ring_out`` is fixed. Interface, section Register ring, gives the word format
and each node's registers. The ring's status crosses from ``core_clk`` as held
data with a synchronized update.

What an integrator must not change
----------------------------------

* The partition instances' placement and orientation (R0 in the north row, MX in
  the south row) and the top's M7 straps over their M6 supply pins: the
  partition's views, its drop share and the top's timing were made for them.
* The clock entry: ``core_clk`` and ``ring_clk`` enter on the west edge and the
  top's trunk balances the partitions' pins against its own sinks; a different
  clock arrival at the block's port moves every port budget with it.
* The tie-off of ``scan_en`` and ``test_mode`` at 0 in functional operation.
* The port budgets of Specification, section Port budgets, which the top was
  closed against.

Not delivered, and open items
-----------------------------

The following are not part of the hand-off:

* test patterns and a fault-coverage figure (only the scan shift path is
  simulated, through every chain of both levels)
* a power-intent file, since the block has one supply
* macro timing beyond the kit's typical view, so every figure that rests on a
  queue or order macro is an estimate with a 10% derate

The design is not signed off. Hold inside each level and at the top, routing,
DRC, drop, LVS (at each level and flat), port registers, hold-buffer share,
insertion and the flat skew meet their limits; the partition's stream outputs
against its -47 ps output minimum, the top's setup on the ``streamK_ready``
inputs, its data slew and flat setup do not (run records stream_mend_2 and
top_mend_2). The pending list under ``signoff/`` names each open item with
its current figure, and the run records show what has been run.
