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
west partition. The partition's constraints hold the budgets measured on the
routed top, with 10 ps of margin.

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
     - the tables below (run record top_region_5); Specification, Port budgets,
       gives each group's budget
   * - partition clock latency
     - clock pin to every sink, one value for all four, from the routed and
       extracted partition
     - 200 ps
     - routed and extracted after its ECO rounds, with the pin driven ideally
       (run record make_signoff_1): 297.0 ps mean at the flops at SS (276.3 to
       367.9 ps) and 188.1 ps at FF (176.4 to 243.6 ps)
   * - top port to partition clock pin
     - equal within 15 ps at the four pins, within 595 ps minus the partition
       latency
     - 395 ps at most
     - 151.1 to 159.6 ps at SS and 94.4 to 101.7 ps at FF in the routed regional
       top after its ECO round, the R0 pins the later by 8.5 ps (the flow's own
       measure on its extraction, run record top_region_2); the latest
       partition flop is at 565.3 ps in the flat clock report of run
       record top_region_5
   * - top sink mean
     - aimed at the middle of the partitions' sink range, 322 ps behind their
       pins at SS and 210 ps at FF (the regional tree)
     -
     - 494.9 ps at SS, 45.6 ps after the partitions' sink mean and 17.6 ps
       after the aim; 291.2 ps at FF, 8.2 ps after their mean (the flow's own
       measure, run record top_region_2). On the top of run record
       top_region_5 the flat clock report puts the top's flops 38.0 ps after
       the partitions' mean at SS on late arrivals (528.0 against 490.0 ps)

Measured on the routed ``ring_clk`` tree build after its ECO round (run record
top_region_5; ``make top-budgets``, one OpenROAD session a corner: maxima at SS,
minima at FF, each relative to the clock's mean arrival at the instance's
registers). Inputs give the latest (SS) and earliest (FF) data arrival at the
partition's pins; outputs give the external delay that the top needs after the
pins (SS) and the hold requirement after them (FF). The first table takes the
worst over the four instances, so it holds for R0 and MX alike; the second
gives each instance. The partition's budgets (Specification, Port budgets) are
the first table's figures with 10 ps of margin.
The regional tree clocks the top's flops after the partitions' mean at SS
(its aim at the middle of their range; 38.0 ps in the flat clock report of
run record top_region_5), which adds that much to the input maxima against
the stock tree's top_eco_4 (lanes 507.5 ps there) and takes it from the
output maxima.

.. Generated by scripts/budget_table.py from the reports of make top-budgets.

.. list-table::
   :header-rows: 1

   * - Group
     - input max (ps)
     - input min (ps)
     - output max (ps)
     - output min (ps)
   * - lanes
     - 665.6
     - 20.0
     - 
     - 
   * - credits
     - 
     - 
     - 734.3
     - -5.7
   * - order
     - 379.1
     - 35.4
     - 319.0
     - -13.5
   * - config_ready
     - 
     - 
     - 298.0
     - 33.6
   * - stream_output
     - 278.9
     - 61.1
     - 800.5
     - -20.6
   * - core_reset
     - 264.5
     - 51.7
     - 
     - 
   * - scan_core
     - 724.8
     - 34.3
     - 644.1
     - 37.2
   * - ring
     - 654.4
     - 188.4
     - 197.6
     - -172.1
   * - scan_ring
     - 898.6
     - 190.0
     - 401.8
     - -104.5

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
     - 287.1
     - 20.0
     - 
     - 
   * - u_stream0
     - credits
     - 
     - 
     - 327.5
     - -5.7
   * - u_stream0
     - order
     - 208.2
     - 40.1
     - 63.2
     - -13.5
   * - u_stream0
     - config_ready
     - 
     - 
     - 179.0
     - 33.6
   * - u_stream0
     - stream_output
     - 263.7
     - 91.4
     - 800.5
     - -17.8
   * - u_stream0
     - core_reset
     - 233.2
     - 51.7
     - 
     - 
   * - u_stream0
     - scan_core
     - 638.1
     - 54.1
     - 505.1
     - 37.2
   * - u_stream0
     - ring
     - 633.2
     - 210.0
     - 197.6
     - -132.5
   * - u_stream0
     - scan_ring
     - 861.9
     - 193.0
     - 278.3
     - -104.5
   * - u_stream1
     - lanes
     - 665.6
     - 30.8
     - 
     - 
   * - u_stream1
     - credits
     - 
     - 
     - 400.8
     - 105.3
   * - u_stream1
     - order
     - 369.4
     - 103.8
     - 317.5
     - 149.6
   * - u_stream1
     - config_ready
     - 
     - 
     - 298.0
     - 139.5
   * - u_stream1
     - stream_output
     - 194.5
     - 62.1
     - 537.0
     - 3.9
   * - u_stream1
     - core_reset
     - 264.5
     - 93.4
     - 
     - 
   * - u_stream1
     - scan_core
     - 724.8
     - 106.5
     - 644.1
     - 125.9
   * - u_stream1
     - ring
     - 654.4
     - 188.4
     - 156.6
     - -72.1
   * - u_stream1
     - scan_ring
     - 898.6
     - 213.4
     - 398.9
     - -15.9
   * - u_stream2
     - lanes
     - 543.2
     - 30.9
     - 
     - 
   * - u_stream2
     - credits
     - 
     - 
     - 734.3
     - 84.8
   * - u_stream2
     - order
     - 379.1
     - 110.7
     - 319.0
     - 125.5
   * - u_stream2
     - config_ready
     - 
     - 
     - 278.8
     - 123.9
   * - u_stream2
     - stream_output
     - 193.0
     - 61.1
     - 504.5
     - 3.6
   * - u_stream2
     - core_reset
     - 255.9
     - 88.8
     - 
     - 
   * - u_stream2
     - scan_core
     - 664.3
     - 71.8
     - 635.5
     - 125.3
   * - u_stream2
     - ring
     - 560.2
     - 237.8
     - 196.5
     - -113.9
   * - u_stream2
     - scan_ring
     - 893.9
     - 208.6
     - 401.8
     - -21.9
   * - u_stream3
     - lanes
     - 304.5
     - 23.1
     - 
     - 
   * - u_stream3
     - credits
     - 
     - 
     - 231.3
     - 10.7
   * - u_stream3
     - order
     - 199.6
     - 35.4
     - 220.4
     - 32.8
   * - u_stream3
     - config_ready
     - 
     - 
     - 185.7
     - 38.0
   * - u_stream3
     - stream_output
     - 278.9
     - 102.9
     - 734.7
     - -20.6
   * - u_stream3
     - core_reset
     - 223.8
     - 52.8
     - 
     - 
   * - u_stream3
     - scan_core
     - 614.5
     - 34.3
     - 528.6
     - 54.1
   * - u_stream3
     - ring
     - 647.1
     - 203.5
     - -84.4
     - -172.1
   * - u_stream3
     - scan_ring
     - 856.7
     - 190.0
     - 302.2
     - -87.4

Each instance's worst slack through each interface group's pins in flat
timing (``make -f scripts/checks.mk flat-timing``, func mode, the final
netlists and SPEF of the partition of run record make_signoff_1 and of the
``ring_clk`` tree build of run record top_region_5), copied from its output.
Hold meets at every group and instance at FF, R0 and MX alike. Setup misses
only on the scan group of ``u_stream1`` (-32.6 ps, the ring scan input
``scan_in[4]`` into its status crossing). Every other group meets setup at
each instance, the stream outputs of ``u_stream0`` with the least margin
(9.8 ps).

.. list-table::
   :header-rows: 1

   * - Instance
     - Group
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``u_stream0``
     - lanes
     - 318.1
     - 32.8
   * - ``u_stream0``
     - credits
     - 436.1
     - 61.5
   * - ``u_stream0``
     - order
     - 429.2
     - 47.4
   * - ``u_stream0``
     - config_ready
     - 496.2
     - 120.5
   * - ``u_stream0``
     - stream_output
     - 9.8
     - 26.9
   * - ``u_stream0``
     - ring
     - 4136.4
     - 90.3
   * - ``u_stream0``
     - scan
     - 63.6
     - 82.0
   * - ``u_stream1``
     - lanes
     - 3.0
     - 46.1
   * - ``u_stream1``
     - credits
     - 337.1
     - 164.2
   * - ``u_stream1``
     - order
     - 266.5
     - 142.9
   * - ``u_stream1``
     - config_ready
     - 390.3
     - 192.7
   * - ``u_stream1``
     - stream_output
     - 247.1
     - 41.0
   * - ``u_stream1``
     - ring
     - 4136.4
     - 90.3
   * - ``u_stream1``
     - scan
     - -32.6
     - 93.3
   * - ``u_stream2``
     - lanes
     - 1.5
     - 46.8
   * - ``u_stream2``
     - credits
     - 42.5
     - 157.4
   * - ``u_stream2``
     - order
     - 248.8
     - 155.8
   * - ``u_stream2``
     - config_ready
     - 409.9
     - 177.2
   * - ``u_stream2``
     - stream_output
     - 280.5
     - 42.8
   * - ``u_stream2``
     - ring
     - 4144.5
     - 109.9
   * - ``u_stream2``
     - scan
     - 44.7
     - 93.9
   * - ``u_stream3``
     - lanes
     - 287.8
     - 32.3
   * - ``u_stream3``
     - credits
     - 469.7
     - 86.6
   * - ``u_stream3``
     - order
     - 441.3
     - 68.8
   * - ``u_stream3``
     - config_ready
     - 469.9
     - 129.4
   * - ``u_stream3``
     - stream_output
     - 74.9
     - 27.4
   * - ``u_stream3``
     - ring
     - 4144.5
     - 24.1
   * - ``u_stream3``
     - scan
     - 111.2
     - 65.2

Flat clock report
-----------------

``make -f scripts/checks.mk clock-report`` times both levels flat with their
extracted parasitics, one session a corner, and reads the late arrival at each
clock pin. Figures from run record top_region_5 (the final databases of the
``ring_clk`` tree build after its ECO round and of the partition of run record
make_signoff_1), ``core_clk`` rising edge, in ps:

.. list-table::
   :header-rows: 1

   * - Group
     - Sinks
     - SS min / mean / max
     - SS spread
     - FF min / mean / max
     - FF spread
   * - top's own flops
     - 6,722
     - 511.0 / 528.0 / 548.4
     - 37.4
     - 284.2 / 322.1 / 346.0
     - 61.7
   * - top's order register files
     - 8
     - 489.5 / 490.8 / 492.1
     - 2.6
     - 280.1 / 281.2 / 282.2
     - 2.0
   * - ``u_stream0`` flops
     - 7,340
     - 467.7 / 490.1 / 565.3
     - 97.6
     - 299.3 / 311.9 / 371.0
     - 71.8
   * - ``u_stream1`` flops
     - 7,340
     - 467.2 / 489.7 / 564.8
     - 97.6
     - 298.8 / 311.5 / 370.6
     - 71.8
   * - ``u_stream2`` flops
     - 7,340
     - 467.4 / 489.9 / 565.0
     - 97.6
     - 299.0 / 311.7 / 370.8
     - 71.8
   * - ``u_stream3`` flops
     - 7,340
     - 467.7 / 490.1 / 565.3
     - 97.6
     - 299.3 / 311.9 / 371.0
     - 71.8
   * - each partition's register files
     - 16
     - 487.6 to 569.0
     - 80.9
     - 304.9 to 361.8
     - 56.5

Every sink is within the 595 ps insertion limit, the latest at 569.0 ps. The
skew across the core domain is 101.8 ps at SS, 1.8 ps over the 100 ps limit,
and 90.9 ps at FF. The partitions' own flops spread 97.6 ps at SS, so the
skew is almost all theirs. The top's flops lie 38.0 ps after the
partitions' mean. On the top of run record top_region_2, without a
``ring_clk`` tree, the report read 110.2 and 83.3 ps (128.3 and 84.2 ps
before the flat SPEF was corrected, design review C10). ``ring_clk`` reaches
the top's 195 ring sinks between 448.0 and 478.3 ps at SS and the
partitions' 216 ring flops each between 382.4 and 399.8 ps.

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
     - 6,722
   * - top 1
     - ``scan_in[1]`` to ``scan_out[1]``
     - ``ring_clk``
     - 195
   * - partition ``u_streamN``, chain 0
     - ``scan_in[2+2N]`` to ``scan_out[2+2N]``
     - ``core_clk``
     - 7,340 in each of the four
   * - partition ``u_streamN``, chain 1
     - ``scan_in[3+2N]`` to ``scan_out[3+2N]``
     - ``ring_clk``
     - 216 in each of the four

The lengths are those traced by the scan shift simulation (``make -f
scripts/checks.mk scan-sim``) on the final netlists of run records
stream_route_3 and top_eco_4, 37,141 flops in all.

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

The design is not signed off. The partition's own sign-off and the top's
hold, drop, LVS (at each level and flat), hold-buffer share and insertion meet
their limits; the top's setup, port skew and slew, the flat skew and flat
timing do not (run record top_eco_4). The pending list under ``signoff/`` names each open item with
its current figure, and the run records show what has been run.
