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

The static drop limit of 3% per rail is shared as 1% inside each partition, from
its M6 pins, and 2% in the top, from the bumps to the partition pins and the top's
own cells. LVS is run on each partition alone, on the top with the partitions as
abstracts, and flat on the merged GDS.

Budgets
-------

The top's port budgets are the specification's and are listed in Specification,
section Port budgets. The partition's budgets below hold for all four placements.
The rule column says where each value comes from once the top is placed and
routed. The first estimates, which the partition's constraints use, take a top
flop's clock-to-output at SS (50 ps) and the buffered wire across a west
partition (120 ps) for the maximum input delay, the same wire (100 ps) and the
top flop's setup (30 ps) for the maximum output delay, and the clock-to-output
at FF (25 ps) and the top flop's hold (10 ps), each with 20 ps of the crossings'
hold margin, for the minima. They are estimates until the routed partition and
the placed top exist, and the measured values will replace them here.

.. list-table::
   :header-rows: 1
   :widths: 26 40 16 18

   * - Budget
     - Rule
     - First estimate
     - Measured
   * - partition input delay, max
     - east-column inputs, which cross the west partition (setup, SS)
     - 170 ps
     - not yet measured
   * - partition input delay, min
     - west-column inputs from the broadcast copies beside them (hold, FF)
     - 5 ps
     - not yet measured
   * - partition output delay, max
     - west-column outputs, which cross the east partition (setup, SS)
     - 130 ps
     - not yet measured
   * - partition output delay, min
     - east-column outputs into the east strip (hold, FF)
     - -30 ps
     - not yet measured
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
       partition flop is at 525.7 ps in the flat clock report
   * - top sink mean
     - aimed at the middle of the partitions' sink range, 322 ps behind their
       pins at SS and 210 ps at FF (the regional tree)
     -
     - 494.9 ps at SS, 45.6 ps after the partitions' sink mean and 17.6 ps
       after the aim; 291.2 ps at FF, 8.2 ps after their mean (the flow's own
       measure, run record top_region_2). The flat clock report puts the top's
       flops 51.0 ps after the partitions' mean at SS on late arrivals, 41.6 ps
       on midway ones (run record top_region_4)

Measured on the routed regional top after its ECO round (run record
top_region_2; ``make top-budgets``, one OpenROAD session a corner: maxima at SS,
minima at FF, each relative to the clock's mean arrival at the instance's
registers). Inputs give the latest (SS) and earliest (FF) data arrival at the
partition's pins; outputs give the external delay that the top needs after the
pins (SS) and the hold requirement after them (FF). The first table takes the
worst over the four instances, so it holds for R0 and MX alike; the second
gives each instance. These figures are not yet written into the partition's
constraints, which still hold the first estimates above: the lanes' 664.2 ps
and the scan outputs' 648.8 ps lie far beyond them, and the partition would
have to be signed off again against them.
The regional tree clocks the top's flops 45.6 ps after the partitions' mean
at SS (its aim at the middle of their range), which adds that much to the
input maxima against the stock tree's top_eco_4 (lanes 507.5 ps there) and
takes it from the output maxima.

.. Generated by scripts/budget_table.py from the reports of make top-budgets.

.. list-table::
   :header-rows: 1

   * - Group
     - input max (ps)
     - input min (ps)
     - output max (ps)
     - output min (ps)
   * - lanes
     - 664.2
     - 27.2
     - 
     - 
   * - credits
     - 
     - 
     - 375.8
     - -9.8
   * - order
     - 588.8
     - 46.9
     - 326.5
     - -18.3
   * - config_ready
     - 
     - 
     - 271.1
     - 16.7
   * - stream_output
     - 291.4
     - 65.0
     - 627.9
     - -25.4
   * - core_reset
     - 284.3
     - 54.0
     - 
     - 
   * - scan_core
     - 733.2
     - 39.0
     - 648.8
     - 28.9
   * - ring
     - 652.9
     - 154.0
     - 358.2
     - -120.4
   * - scan_ring
     - 1144.2
     - 198.1
     - 852.8
     - 126.1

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
     - 302.6
     - 27.2
     - 
     - 
   * - u_stream0
     - credits
     - 
     - 
     - 155.2
     - -9.8
   * - u_stream0
     - order
     - 217.2
     - 46.9
     - 55.3
     - -18.3
   * - u_stream0
     - config_ready
     - 
     - 
     - 169.4
     - 26.6
   * - u_stream0
     - stream_output
     - 284.6
     - 122.4
     - 627.9
     - -23.1
   * - u_stream0
     - core_reset
     - 228.8
     - 54.0
     - 
     - 
   * - u_stream0
     - scan_core
     - 637.4
     - 56.6
     - 497.9
     - 28.9
   * - u_stream0
     - ring
     - 652.9
     - 154.0
     - 257.3
     - -106.4
   * - u_stream0
     - scan_ring
     - 1144.2
     - 202.0
     - 710.8
     - 126.1
   * - u_stream1
     - lanes
     - 664.2
     - 41.0
     - 
     - 
   * - u_stream1
     - credits
     - 
     - 
     - 375.8
     - 84.9
   * - u_stream1
     - order
     - 582.7
     - 112.0
     - 326.5
     - 152.9
   * - u_stream1
     - config_ready
     - 
     - 
     - 271.1
     - 118.5
   * - u_stream1
     - stream_output
     - 192.4
     - 65.0
     - 491.0
     - 13.6
   * - u_stream1
     - core_reset
     - 257.6
     - 88.3
     - 
     - 
   * - u_stream1
     - scan_core
     - 733.2
     - 116.4
     - 633.8
     - 112.1
   * - u_stream1
     - ring
     - 645.3
     - 214.4
     - 170.8
     - -60.6
   * - u_stream1
     - scan_ring
     - 1129.6
     - 205.0
     - 852.8
     - 231.1
   * - u_stream2
     - lanes
     - 535.6
     - 40.5
     - 
     - 
   * - u_stream2
     - credits
     - 
     - 
     - 338.3
     - 48.1
   * - u_stream2
     - order
     - 588.8
     - 118.1
     - 268.0
     - 90.8
   * - u_stream2
     - config_ready
     - 
     - 
     - 246.7
     - 68.7
   * - u_stream2
     - stream_output
     - 207.7
     - 70.2
     - 469.9
     - 14.4
   * - u_stream2
     - core_reset
     - 284.3
     - 109.1
     - 
     - 
   * - u_stream2
     - scan_core
     - 711.9
     - 95.6
     - 648.8
     - 131.7
   * - u_stream2
     - ring
     - 583.9
     - 209.4
     - 184.7
     - -120.4
   * - u_stream2
     - scan_ring
     - 1130.3
     - 206.9
     - 820.7
     - 198.4
   * - u_stream3
     - lanes
     - 319.6
     - 30.1
     - 
     - 
   * - u_stream3
     - credits
     - 
     - 
     - 233.4
     - -6.4
   * - u_stream3
     - order
     - 223.1
     - 48.0
     - 206.3
     - 25.3
   * - u_stream3
     - config_ready
     - 
     - 
     - 160.4
     - 16.7
   * - u_stream3
     - stream_output
     - 291.4
     - 112.2
     - 619.0
     - -25.4
   * - u_stream3
     - core_reset
     - 247.5
     - 62.4
     - 
     - 
   * - u_stream3
     - scan_core
     - 616.1
     - 39.0
     - 526.0
     - 48.9
   * - u_stream3
     - ring
     - 651.1
     - 162.4
     - 358.2
     - 96.1
   * - u_stream3
     - scan_ring
     - 1136.7
     - 198.1
     - 731.5
     - 141.3

Each instance's worst slack through each interface group's pins in flat
timing (``make -f scripts/checks.mk flat-timing``, func mode, the final
netlists and SPEF of the partition of run record make_signoff_1 and of the
regional top of run record top_region_2, flat SPEF as corrected in run record
top_region_4), copied from its output. Hold meets at every group and
instance at FF, R0 and MX alike. Setup misses on ``u_stream1``'s lanes
(-17.3 ps, ``u_broadcast.in_marker[4]`` into its lane queue), and on the
scan group of ``u_stream1`` (-27.1 ps) and ``u_stream2`` (-13.4 ps), the ring
scan inputs into their status crossings. Every other group meets setup at
each instance.

.. list-table::
   :header-rows: 1

   * - Instance
     - Group
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``u_stream0``
     - lanes
     - 270.7
     - 36.7
   * - ``u_stream0``
     - credits
     - 542.5
     - 59.9
   * - ``u_stream0``
     - order
     - 419.7
     - 42.1
   * - ``u_stream0``
     - config_ready
     - 505.7
     - 113.6
   * - ``u_stream0``
     - stream_output
     - 180.8
     - 23.0
   * - ``u_stream0``
     - ring
     - 4319.5
     - 33.2
   * - ``u_stream0``
     - scan
     - 69.5
     - 84.5
   * - ``u_stream1``
     - lanes
     - -17.3
     - 56.3
   * - ``u_stream1``
     - credits
     - 360.2
     - 138.5
   * - ``u_stream1``
     - order
     - 71.3
     - 169.4
   * - ``u_stream1``
     - config_ready
     - 415.1
     - 172.4
   * - ``u_stream1``
     - stream_output
     - 293.9
     - 53.6
   * - ``u_stream1``
     - ring
     - 4347.3
     - 103.2
   * - ``u_stream1``
     - scan
     - -27.1
     - 152.1
   * - ``u_stream2``
     - lanes
     - 24.8
     - 56.0
   * - ``u_stream2``
     - credits
     - 391.5
     - 108.4
   * - ``u_stream2``
     - order
     - 32.0
     - 155.9
   * - ``u_stream2``
     - config_ready
     - 442.7
     - 154.4
   * - ``u_stream2``
     - stream_output
     - 315.5
     - 54.8
   * - ``u_stream2``
     - ring
     - 4152.4
     - 102.6
   * - ``u_stream2``
     - scan
     - -13.4
     - 133.9
   * - ``u_stream3``
     - lanes
     - 313.7
     - 39.3
   * - ``u_stream3``
     - credits
     - 484.4
     - 60.8
   * - ``u_stream3``
     - order
     - 416.5
     - 82.2
   * - ``u_stream3``
     - config_ready
     - 493.7
     - 110.5
   * - ``u_stream3``
     - stream_output
     - 192.4
     - 20.7
   * - ``u_stream3``
     - ring
     - 4152.4
     - 102.6
   * - ``u_stream3``
     - scan
     - 111.7
     - 63.7

Flat clock report
-----------------

``make -f scripts/checks.mk clock-report`` times both levels flat with their
extracted parasitics, one session a corner, and reads the late arrival at each
clock pin. Figures from run record top_region_4 (the final databases of the
regional top of run record top_region_2 after its ECO round and of the
partition of run record make_signoff_1, with the corrected flat SPEF),
``core_clk`` rising edge, in ps:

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
     - 519.2 / 535.8 / 554.0
     - 34.9
     - 294.1 / 327.1 / 347.5
     - 53.3
   * - top's order register files
     - 8
     - 500.2 / 502.8 / 505.2
     - 5.0
     - 287.7 / 288.0 / 288.5
     - 0.8
   * - ``u_stream0`` flops
     - 7,340
     - 466.6 / 489.0 / 564.2
     - 97.6
     - 299.0 / 311.7 / 370.8
     - 71.8
   * - ``u_stream1`` flops
     - 7,340
     - 457.9 / 480.4 / 555.5
     - 97.6
     - 291.6 / 304.3 / 363.4
     - 71.8
   * - ``u_stream2`` flops
     - 7,340
     - 458.1 / 480.6 / 555.7
     - 97.6
     - 291.8 / 304.5 / 363.6
     - 71.8
   * - ``u_stream3`` flops
     - 7,340
     - 466.8 / 489.3 / 564.4
     - 97.6
     - 299.2 / 311.9 / 371.0
     - 71.8
   * - each partition's register files
     - 16
     - 478.3 to 568.1
     - 80.9
     - 297.7 to 361.7
     - 56.5

Every sink is within the 595 ps insertion limit. The skew across the core
domain is 110.2 ps at SS, over the 100 ps limit, and 83.3 ps at FF. Before the
flat SPEF was corrected (design review C10) the report read 128.3 and
84.2 ps. The partitions' own flops spread 97.6 ps at SS. The R0 instances
(``u_stream0``, ``u_stream3``) come 8.7 ps after the MX ones, and the top's
flops lie 51.0 ps after the partitions' mean. ``ring_clk`` reaches the
top's 195 ring sinks between 19.5 and 296.2 ps at SS, since this top has no
ring tree (design review C6). The partitions' 216 ring flops lie between
499.6 and 513.0 ps.

The partition's timing views assume these budgets. If you re-route a partition,
take its latency from the new routed and extracted views, and rebalance the top's
branches to the partition clock pins before you time the top again. Until the
final views exist, the crossings keep at least 20 ps of hold margin (40 ps
before run record top_cts_4).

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
