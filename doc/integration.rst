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
     - the tables below (run record top_mend_1); Specification, Port budgets,
       gives each group's budget, taken from run record top_region_5
   * - partition clock latency
     - clock pin to every sink, one value for all four, from the routed and
       extracted partition
     - 200 ps
     - routed and extracted after its ECO rounds, with the pin driven ideally
       (run record stream_mend_1): 257.1 ps mean at the flops at SS (226.6 to
       337.7 ps) and 159.5 ps at FF (140.2 to 227.9 ps)
   * - top port to partition clock pin
     - equal within 15 ps at the four pins, within 595 ps minus the partition
       latency
     - 395 ps at most
     - 170.4 to 171.8 ps at SS and 111.7 to 113.3 ps at FF on the global route
       of run record top_mend_1 (the flow's own measure); the latest partition
       flop is at 540.7 ps in the flat clock report of the routed top
   * - top sink mean
     - aimed at the middle of the partitions' sink range, 322 ps behind their
       pins at SS and 210 ps at FF (the regional tree)
     -
     - the flat clock report of run record top_mend_1 puts the top's flops
       69.4 ps after the partitions' mean at SS (522.8 against 453.4 ps) and
       32.4 ps after it at FF (320.6 against 288.2 ps), since its tree was
       built for a partition latency of 294 ps at SS and 185 ps at FF

The tables below are measured on the routed top of run record top_mend_1, before
any ECO round (``make top-budgets``, one OpenROAD session a corner: maxima at
SS, minima at FF, each relative to the clock's mean arrival at the instance's
registers). Inputs give the latest (SS) and earliest (FF) data arrival at the
partition's pins, and outputs the external delay that the top needs after the
pins (SS) and the hold requirement after them (FF). The first table takes the
worst over the four instances, so it holds for R0 and MX alike, and the second
gives each instance. The partition's budgets (Specification, Port budgets) were
taken from the same measurement on the routed top of run record top_region_5,
with 10 ps of margin. This top stays inside them on the lanes, credits,
``config_ready`` and stream outputs, and needs more on the order inputs, the
order output's hold, ``out_ready``, the core reset, the core scan input and the
ring and its scan chain, which are open items of this layout.

.. Generated by scripts/budget_table.py from the reports of make top-budgets.

.. list-table::
   :header-rows: 1

   * - Group
     - input max (ps)
     - input min (ps)
     - output max (ps)
     - output min (ps)
   * - lanes
     - 567.7
     - 45.6
     - 
     - 
   * - credits
     - 
     - 
     - 390.6
     - -21.1
   * - order
     - 452.2
     - 61.6
     - 274.4
     - 21.5
   * - config_ready
     - 
     - 
     - 255.9
     - -27.2
   * - stream_output
     - 323.6
     - 51.2
     - 570.2
     - -28.7
   * - core_reset
     - 331.6
     - 95.0
     - 
     - 
   * - scan_core
     - 735.6
     - 42.8
     - 574.4
     - 18.2
   * - ring
     - 1397.9
     - 172.2
     - 140.3
     - -178.0
   * - scan_ring
     - 951.8
     - 176.9
     - 449.6
     - -51.5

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
     - 388.1
     - 58.7
     - 
     - 
   * - u_stream0
     - credits
     - 
     - 
     - 312.8
     - -18.8
   * - u_stream0
     - order
     - 287.5
     - 64.2
     - 228.2
     - 23.4
   * - u_stream0
     - config_ready
     - 
     - 
     - 92.0
     - -14.2
   * - u_stream0
     - stream_output
     - 323.6
     - 125.1
     - 559.3
     - -28.7
   * - u_stream0
     - core_reset
     - 331.6
     - 103.7
     - 
     - 
   * - u_stream0
     - scan_core
     - 625.4
     - 42.8
     - 476.8
     - 18.2
   * - u_stream0
     - ring
     - 548.6
     - 208.1
     - 139.1
     - -149.5
   * - u_stream0
     - scan_ring
     - 836.5
     - 176.9
     - 401.7
     - -51.5
   * - u_stream1
     - lanes
     - 544.7
     - 47.7
     - 
     - 
   * - u_stream1
     - credits
     - 
     - 
     - 304.2
     - 25.5
   * - u_stream1
     - order
     - 410.8
     - 129.2
     - 274.4
     - 91.2
   * - u_stream1
     - config_ready
     - 
     - 
     - 197.7
     - 50.2
   * - u_stream1
     - stream_output
     - 171.4
     - 57.7
     - 554.4
     - 15.2
   * - u_stream1
     - core_reset
     - 276.0
     - 95.0
     - 
     - 
   * - u_stream1
     - scan_core
     - 735.6
     - 114.6
     - 567.4
     - 75.4
   * - u_stream1
     - ring
     - 1397.9
     - 175.0
     - 140.3
     - -48.0
   * - u_stream1
     - scan_ring
     - 951.8
     - 244.9
     - 441.8
     - -23.1
   * - u_stream2
     - lanes
     - 567.7
     - 45.6
     - 
     - 
   * - u_stream2
     - credits
     - 
     - 
     - 390.6
     - 51.7
   * - u_stream2
     - order
     - 452.2
     - 134.5
     - 262.9
     - 99.2
   * - u_stream2
     - config_ready
     - 
     - 
     - 255.9
     - 78.6
   * - u_stream2
     - stream_output
     - 158.5
     - 51.2
     - 503.0
     - 28.1
   * - u_stream2
     - core_reset
     - 302.2
     - 127.3
     - 
     - 
   * - u_stream2
     - scan_core
     - 721.5
     - 107.9
     - 574.4
     - 82.4
   * - u_stream2
     - ring
     - 961.7
     - 172.2
     - 128.5
     - -138.5
   * - u_stream2
     - scan_ring
     - 921.1
     - 223.1
     - 449.6
     - -18.3
   * - u_stream3
     - lanes
     - 381.3
     - 54.2
     - 
     - 
   * - u_stream3
     - credits
     - 
     - 
     - 319.2
     - -21.1
   * - u_stream3
     - order
     - 289.9
     - 61.6
     - 246.0
     - 21.5
   * - u_stream3
     - config_ready
     - 
     - 
     - 80.8
     - -27.2
   * - u_stream3
     - stream_output
     - 246.5
     - 88.7
     - 570.2
     - -14.3
   * - u_stream3
     - core_reset
     - 323.0
     - 104.9
     - 
     - 
   * - u_stream3
     - scan_core
     - 656.8
     - 67.1
     - 498.4
     - 33.8
   * - u_stream3
     - ring
     - 1377.7
     - 228.7
     - -19.5
     - -178.0
   * - u_stream3
     - scan_ring
     - 857.8
     - 189.8
     - 403.5
     - -50.5

Each instance's worst slack through each interface group's pins in flat
timing (``make -f scripts/checks.mk flat-timing``, func mode, the final
netlists and SPEF of the partition of run record stream_mend_1 and of the top
of run record top_mend_1 before any ECO round), copied from its output. Every
group meets setup and hold at every instance, R0 and MX alike. The least
setup margin is on the lanes of ``u_stream1`` (22.6 ps) and the
least hold margin on the stream outputs of ``u_stream0`` at FF
(6.7 ps). The misses of flat timing lie inside the top.

.. list-table::
   :header-rows: 1

   * - Instance
     - Group
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``u_stream0``
     - lanes
     - 316.3
     - 48.5
   * - ``u_stream0``
     - credits
     - 480.6
     - 23.2
   * - ``u_stream0``
     - order
     - 510.3
     - 59.2
   * - ``u_stream0``
     - config_ready
     - 568.8
     - 74.4
   * - ``u_stream0``
     - stream_output
     - 269.1
     - 6.7
   * - ``u_stream0``
     - ring
     - 3587.5
     - 66.0
   * - ``u_stream0``
     - scan
     - 166.4
     - 27.2
   * - ``u_stream1``
     - lanes
     - 22.6
     - 39.4
   * - ``u_stream1``
     - credits
     - 475.5
     - 65.7
   * - ``u_stream1``
     - order
     - 386.3
     - 124.7
   * - ``u_stream1``
     - config_ready
     - 479.7
     - 135.0
   * - ``u_stream1``
     - stream_output
     - 271.2
     - 33.5
   * - ``u_stream1``
     - ring
     - 3587.5
     - 221.9
   * - ``u_stream1``
     - scan
     - 34.8
     - 104.0
   * - ``u_stream2``
     - lanes
     - 40.1
     - 35.4
   * - ``u_stream2``
     - credits
     - 374.7
     - 99.1
   * - ``u_stream2``
     - order
     - 344.2
     - 129.4
   * - ``u_stream2``
     - config_ready
     - 435.6
     - 163.4
   * - ``u_stream2``
     - stream_output
     - 321.4
     - 28.2
   * - ``u_stream2``
     - ring
     - 3581.3
     - 242.2
   * - ``u_stream2``
     - scan
     - 37.0
     - 76.8
   * - ``u_stream3``
     - lanes
     - 299.5
     - 45.9
   * - ``u_stream3``
     - credits
     - 475.1
     - 25.0
   * - ``u_stream3``
     - order
     - 509.1
     - 56.2
   * - ``u_stream3``
     - config_ready
     - 567.1
     - 67.6
   * - ``u_stream3``
     - stream_output
     - 231.0
     - 21.5
   * - ``u_stream3``
     - ring
     - 3581.3
     - 136.8
   * - ``u_stream3``
     - scan
     - 104.1
     - 44.5

Flat clock report
-----------------

``make -f scripts/checks.mk clock-report`` times both levels flat with their
extracted parasitics, one session a corner, and reads the late arrival at each
clock pin. Figures from run record top_mend_1 (the final database of the top before any
ECO round and of the partition of run record stream_mend_1), ``core_clk``
rising edge, in ps:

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
     - 475.1 / 522.8 / 566.0
     - 90.9
     - 300.6 / 320.6 / 337.1
     - 36.6
   * - top's order register files
     - 8
     - 512.9 / 519.4 / 526.0
     - 13.2
     - 294.7 / 299.2 / 303.7
     - 9.0
   * - ``u_stream0`` flops
     - 8,690
     - 420.7 / 454.3 / 540.6
     - 119.8
     - 268.0 / 289.1 / 361.9
     - 94.0
   * - ``u_stream1`` flops
     - 8,690
     - 418.8 / 452.4 / 538.6
     - 119.8
     - 266.1 / 287.2 / 360.1
     - 94.0
   * - ``u_stream2`` flops
     - 8,690
     - 418.9 / 452.5 / 538.8
     - 119.8
     - 266.3 / 287.4 / 360.3
     - 94.0
   * - ``u_stream3`` flops
     - 8,690
     - 420.9 / 454.5 / 540.7
     - 119.8
     - 268.1 / 289.2 / 362.1
     - 94.0
   * - each partition's register files
     - 16
     - 448.5 to 499.3
     - 48.6
     - 276.8 to 307.5
     - 28.8

Every sink is within the 595 ps insertion limit, the latest at 566.0 ps. The
skew across the core domain is 147.2 ps at SS, over the 100 ps limit, and
96.0 ps at FF. The partitions' own flops spread 119.8 ps at SS, so the
partition's tree alone breaks the limit, and the top's flops lie 69.4 ps
after the partitions' mean, since the top's tree was built for the latency of
the partition before the mends. ``ring_clk`` reaches the top's 195 ring sinks
between 108.6 and 513.9 ps at SS and the partitions' 216 ring flops each
between 394.3 and 407.8 ps.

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
