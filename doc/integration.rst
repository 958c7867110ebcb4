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
       (run record stream_route_3): 293.9 ps mean at the flops at SS (272.0 to
       359.8 ps) and 184.5 ps at FF (169.4 to 236.8 ps); the register files'
       clock pins 295.5 to 337.5 ps at SS
   * - top port to partition clock pin
     - equal within 15 ps at the four pins, within 595 ps minus the partition
       latency
     - 395 ps at most
     - about 199 ps at SS in the routed top (the four instances' flop means,
       492.0 to 493.4 ps in the flat clock report, less the 293.9 ps behind the
       pin), so the latest partition flop is at 560.2 ps (run record
       top_route_4)
   * - top sink mean
     - within 20 ps of the partitions' sink mean
     -
     - 502.0 ps at SS against 492.0 to 493.4 ps at the partitions' flops, 9 ps
       (run record top_route_4); 333.8 against 299.9 to 301.2 ps at FF, 34 ps

Measured on the routed top after its ECO rounds 1, 3 and 4 (run record
top_eco_4; ``make top-budgets``, one OpenROAD session a corner: maxima at SS,
minima at FF, each relative to the clock's mean arrival at the instance's
registers). Inputs give the latest (SS) and earliest (FF) data arrival at the
partition's pins; outputs give the external delay that the top needs after the
pins (SS) and the hold requirement after them (FF). The first table takes the
worst over the four instances, so it holds for R0 and MX alike; the second
gives each instance. These figures are not yet written into the partition's
constraints, which still hold the first estimates above: the lanes' 507.5 ps
and the scan outputs' 735.5 ps lie far beyond them, and the partition would
have to be signed off again against them.

.. Generated by scripts/budget_table.py from the reports of make top-budgets.

.. list-table::
   :header-rows: 1

   * - Group
     - input max (ps)
     - input min (ps)
     - output max (ps)
     - output min (ps)
   * - lanes
     - 507.5
     - 15.3
     - 
     - 
   * - credits
     - 
     - 
     - 443.6
     - -50.3
   * - order
     - 483.2
     - 50.0
     - 414.2
     - -34.5
   * - config_ready
     - 
     - 
     - 355.2
     - 15.1
   * - stream_output
     - 257.0
     - 46.9
     - 582.8
     - -45.9
   * - core_reset
     - 205.1
     - 59.3
     - 
     - 
   * - scan_core
     - 652.0
     - 42.5
     - 735.5
     - 55.0
   * - ring
     - 620.3
     - 177.6
     - 218.6
     - -131.7
   * - scan_ring
     - 883.8
     - 144.4
     - 447.7
     - -77.0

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
     - 264.6
     - 33.3
     - 
     - 
   * - u_stream0
     - credits
     - 
     - 
     - 357.9
     - -37.5
   * - u_stream0
     - order
     - 151.7
     - 65.5
     - 287.4
     - -0.2
   * - u_stream0
     - config_ready
     - 
     - 
     - 234.9
     - 26.9
   * - u_stream0
     - stream_output
     - 257.0
     - 134.5
     - 582.8
     - -24.4
   * - u_stream0
     - core_reset
     - 173.9
     - 59.3
     - 
     - 
   * - u_stream0
     - scan_core
     - 571.6
     - 42.5
     - 639.5
     - 71.0
   * - u_stream0
     - ring
     - 481.8
     - 189.6
     - 211.0
     - -104.8
   * - u_stream0
     - scan_ring
     - 789.7
     - 160.2
     - 350.5
     - -77.0
   * - u_stream1
     - lanes
     - 478.1
     - 26.0
     - 
     - 
   * - u_stream1
     - credits
     - 
     - 
     - 437.4
     - 49.4
   * - u_stream1
     - order
     - 294.5
     - 110.8
     - 414.2
     - 143.4
   * - u_stream1
     - config_ready
     - 
     - 
     - 327.0
     - 78.5
   * - u_stream1
     - stream_output
     - 111.9
     - 51.0
     - 485.3
     - -45.9
   * - u_stream1
     - core_reset
     - 200.2
     - 83.0
     - 
     - 
   * - u_stream1
     - scan_core
     - 652.0
     - 100.2
     - 703.5
     - 124.9
   * - u_stream1
     - ring
     - 620.3
     - 185.1
     - 178.0
     - -37.4
   * - u_stream1
     - scan_ring
     - 879.8
     - 220.4
     - 420.4
     - -23.6
   * - u_stream2
     - lanes
     - 507.5
     - 15.3
     - 
     - 
   * - u_stream2
     - credits
     - 
     - 
     - 443.6
     - 40.5
   * - u_stream2
     - order
     - 483.2
     - 127.7
     - 348.9
     - 87.6
   * - u_stream2
     - config_ready
     - 
     - 
     - 355.2
     - 99.1
   * - u_stream2
     - stream_output
     - 124.7
     - 46.9
     - 489.9
     - -38.3
   * - u_stream2
     - core_reset
     - 184.9
     - 68.5
     - 
     - 
   * - u_stream2
     - scan_core
     - 646.6
     - 97.0
     - 735.5
     - 149.5
   * - u_stream2
     - ring
     - 585.0
     - 240.3
     - 218.6
     - -114.8
   * - u_stream2
     - scan_ring
     - 883.8
     - 223.0
     - 447.7
     - -10.4
   * - u_stream3
     - lanes
     - 356.7
     - 30.1
     - 
     - 
   * - u_stream3
     - credits
     - 
     - 
     - 303.1
     - -50.3
   * - u_stream3
     - order
     - 149.9
     - 50.0
     - 141.2
     - -34.5
   * - u_stream3
     - config_ready
     - 
     - 
     - 219.2
     - 15.1
   * - u_stream3
     - stream_output
     - 201.2
     - 86.2
     - 520.7
     - -19.2
   * - u_stream3
     - core_reset
     - 205.1
     - 87.3
     - 
     - 
   * - u_stream3
     - scan_core
     - 603.5
     - 72.1
     - 597.3
     - 55.0
   * - u_stream3
     - ring
     - 606.2
     - 177.6
     - -35.0
     - -131.7
   * - u_stream3
     - scan_ring
     - 763.1
     - 144.4
     - 381.5
     - -54.9

Each instance's worst slack through each interface group's pins in flat
timing (``make -f scripts/checks.mk flat-timing``, func mode, both levels'
final netlists and SPEF, run record top_eco_4), copied from its output. Every
group meets setup at each instance, R0 and MX alike. Hold misses by 1.1 ps
and 0.6 ps on the stream outputs of ``u_stream1`` and ``u_stream2`` (into
the output stages ``u_out1`` and ``u_out2``) in flat timing, which the
top's own sign-off, reading the partition's fast view, does not see; the
other flat misses lie inside the top.

.. list-table::
   :header-rows: 1

   * - Instance
     - Group
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``u_stream0``
     - lanes
     - 344.4
     - 61.7
   * - ``u_stream0``
     - credits
     - 440.6
     - 21.7
   * - ``u_stream0``
     - order
     - 478.6
     - 37.0
   * - ``u_stream0``
     - config_ready
     - 475.9
     - 89.1
   * - ``u_stream0``
     - stream_output
     - 159.1
     - 11.3
   * - ``u_stream0``
     - ring
     - 4186.0
     - 108.5
   * - ``u_stream0``
     - scan
     - 107.6
     - 49.3
   * - ``u_stream1``
     - lanes
     - 68.0
     - 59.8
   * - ``u_stream1``
     - credits
     - 335.9
     - 90.8
   * - ``u_stream1``
     - order
     - 339.9
     - 157.5
   * - ``u_stream1``
     - config_ready
     - 399.7
     - 138.9
   * - ``u_stream1``
     - stream_output
     - 311.2
     - -1.1
   * - ``u_stream1``
     - ring
     - 4186.0
     - 108.5
   * - ``u_stream1``
     - scan
     - 74.4
     - 113.1
   * - ``u_stream2``
     - lanes
     - 73.1
     - 62.4
   * - ``u_stream2``
     - credits
     - 300.4
     - 73.9
   * - ``u_stream2``
     - order
     - 142.6
     - 137.5
   * - ``u_stream2``
     - config_ready
     - 367.8
     - 160.5
   * - ``u_stream2``
     - stream_output
     - 300.8
     - -0.6
   * - ``u_stream2``
     - ring
     - 4182.3
     - 96.0
   * - ``u_stream2``
     - scan
     - 40.0
     - 110.0
   * - ``u_stream3``
     - lanes
     - 325.6
     - 65.4
   * - ``u_stream3``
     - credits
     - 464.4
     - 20.4
   * - ``u_stream3``
     - order
     - 487.4
     - 3.6
   * - ``u_stream3``
     - config_ready
     - 473.4
     - 83.4
   * - ``u_stream3``
     - stream_output
     - 248.1
     - 26.4
   * - ``u_stream3``
     - ring
     - 4182.3
     - 28.8
   * - ``u_stream3``
     - scan
     - 112.3
     - 72.1

Flat clock report
-----------------

``make -f scripts/checks.mk clock-report`` times both levels flat with their
extracted parasitics, one session a corner. Figures from run record
top_eco_4 (the final databases), ``core_clk`` rising edge, in ps:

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
     - 444.0 / 515.8 / 557.2
     - 113.2
     - 294.5 / 340.5 / 383.8
     - 89.3
   * - top's order register files
     - 8
     - 488.0 / 509.8 / 527.8
     - 39.8
     - 327.5 / 338.4 / 348.3
     - 20.7
   * - ``u_stream0`` flops
     - 7,340
     - 474.0 / 493.2 / 560.1
     - 86.1
     - 282.2 / 301.1 / 354.0
     - 71.8
   * - ``u_stream1`` flops
     - 7,340
     - 472.6 / 491.9 / 558.7
     - 86.1
     - 281.0 / 299.9 / 352.8
     - 71.8
   * - ``u_stream2`` flops
     - 7,340
     - 472.7 / 492.0 / 558.8
     - 86.1
     - 281.1 / 300.0 / 352.9
     - 71.8
   * - ``u_stream3`` flops
     - 7,340
     - 474.1 / 493.3 / 560.2
     - 86.1
     - 282.3 / 301.2 / 354.1
     - 71.8
   * - each partition's register files
     - 16
     - 487.5 to 533.7
     - 44.8
     - 287.6 to 320.8
     - 32.0

Every sink is within the 595 ps insertion limit. The skew across the core
domain is 116.1 ps at SS and 102.8 ps at FF, over the 100 ps limit (136.5 and
128.1 ps in run record top_route_4); the top's own flops and the partitions'
own spread of 86 ps make it.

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
