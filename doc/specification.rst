Specification
=============

The geometry stream-output demultiplexer is a top level, ``gso_top``, that holds
four instances of one hardened stream partition, ``gso_stream``, in ASAP7 at
943 ps. The top registers the four producer lanes, keeps the dispatch order, runs
the lane credits and hosts the register ring. Each partition serves one output
stream. It queues the beats of its stream per lane, merges the lanes in API order,
expands strips into lists and packs the declared components into 128-bit beats.
What is seen at the ports and registers is specified in Interface, and this
document adds the implementation: units, memories, clocks, floorplan, power,
clock tree, budgets and the sizes that follow from them.

Units
-----

.. list-table:: Top (``gso_top``, 22,573 cells at synthesis)
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - ``gso_lane_in`` (x4)
     - lane input register at the pins, ``laneN_ready`` from reservations, truncation at ``MAX_PRIMITIVE_BEATS`` and end-only beats
   * - ``gso_broadcast``
     - one register copy per partition and lane, which turns each beat into a beat
       or a marker for that partition
   * - ``gso_order`` (``u_order``)
     - order input buffer, reservations in API order while every ``config_ready`` is high, four order memories
       ``u_order/u_copy[0..3]`` with one read pointer and prefetch per stream
   * - ``gso_credit``
     - beat and boundary credits per (partition, lane) and order credits per
       partition
   * - ``gso_stream_out`` (x4)
     - output stage per stream in the east strip, driving the stream ports from
       flops and returning ``out_ready`` credits
   * - ``gso_ring_node``, ``gso_ring_cdc``
     - top ring node, ring chaining, and the configuration and status crossings
   * - ``gso_reset_sync``
     - reset synchronizers and the registered reset copies for the partitions

.. list-table:: Partition (``gso_stream``, instances ``u_stream0`` to ``u_stream3``, 39,999 cells each at synthesis)
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Function
   * - ``gso_lane_queue`` (``u_queue[0..3]``)
     - partition input register, strip tracking, beat queue in two
       ``gso_ram_128x64`` (``u_lo``, ``u_hi``) with an empty-queue bypass, flags in
       flops, boundary FIFO of primitive ends with its own read side, credit returns
   * - ``gso_merge``
     - order buffer, merge in API order, retirement of marker-only primitives of any
       lane while another primitive's data streams
   * - ``gso_assembly``
     - ``VAB_COUNT`` vertex assembly buffers of four beats, strip-to-list expansion
   * - ``gso_gather``
     - component selection and packing, partial-beat flush, end beats
   * - ``gso_out``
     - partition output register and its credit counter
   * - ``gso_ring_node``
     - partition ring node with ``CONFIG`` and ``STATUS``, and the configuration
       apply rule

Clock gates, synchronizers and macros are used only through their wrappers
(``gso_clock_gate``, ``gso_sync``, ``gso_ram_64x64`` and ``gso_ram_128x64``).

``VAB_COUNT`` moves the partition's size most. It is a parameter of ``gso_stream``
whose default is the final value, because the top instantiates the partition
without overrides. The requirement accepts 3 to 6. The value must also hold one
output beat a cycle on triangle lists of four-beat vertices, which takes 4 buffers
when each buffer is refilled in the cycle after its last read, and 5 otherwise, so
3 cannot be chosen.

The RTL is frozen at the mends of commit ``0cfaf81``. A later change needs a
reason from a report, a review or a failing test, and CI judges coverage from the
freeze on.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Wrapper
     - Use
   * - ``u_order/u_copy[0..3]`` (top)
     - ``fakeregfile_64x64``
     - 8.36 x 28.0
     - ``gso_ram_64x64``
     - dispatch order, four 16-bit entries a word, one copy per stream, written with
       the word mask
   * - ``u_streamP/u_queue[L]/u_lo``, ``u_hi``
     - ``fakeregfile_128x64``
     - 8.36 x 33.6
     - ``gso_ram_128x64``
     - beat queue of lane L, bits 63:0 and 127:64, full-word writes

The block has 36 macros: four in the top and eight in each partition. Both macros
are 1R1W on ``core_clk`` with every pin on the west edge on M4. Read data arrives
218 ps after ``rclk`` and is registered before any logic. The kit ships only a
typical Liberty view, so every timing figure that rests on a macro is an estimate,
timed with a 10% derate. The kit's simulation model has the wrong ports, so the
project's own behavioural models stand in for both macros. A read of a word in
the cycle in which it is written is avoided by design, and the models return an
unknown value if it happens. Each macro's ``wclk`` and ``rclk`` are gated by its
write and read enables through ``gso_clock_gate``.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period in ``func``
     - Period in ``shift``
     - Sinks
   * - ``core_clk``
     - 0.943 ns
     - 10 ns
     - data path, order and queue macros
   * - ``ring_clk``
     - 5.0 ns, asynchronous to ``core_clk``
     - 10 ns
     - register ring

The ``func`` mode holds ``scan_en`` and ``test_mode`` at 0, and the ``shift`` mode
holds both at 1. Each level has one common SDC and one SDC per mode. Setup is timed
at SS (0.63 V, 100 C) and hold at SS and FF, with 28 ps of setup and 8 ps of hold
uncertainty and 5% OCV on cells and nets. Every crossing between the two clocks
goes through ``gso_sync`` and is bounded by a maximum delay without clock latency,
with its hold check removed.

Resets
------

``core_rst_n`` and ``ring_rst_n`` are asynchronous at the top pins. ``gso_reset_sync``
synchronizes each in its own clock domain, and every register uses a synchronous
reset, because ASAP7 scan flops have no asynchronous reset. Each partition gets
its own registered copy of both synchronized resets and registers it again at its
boundary, so the partition's reset inputs are ordinary timed paths. Data registers
that need no reset have none. What a reset of one domain alone does is specified in
Interface, section Resets, with the configuration reload in section Configuration.

Floorplan
---------

.. code-block:: text

      west                                                          east
     +--------------------------------------------------------------------+
     |                 north margin (east-bound buses)                    |
     | west  | u_stream0 (NW, R0) |  12  | u_stream1 (NE, R0) | east       |
     | strip |--------------------+------+--------------------| strip      |
     |       |     central channel: core_clk trunk, buses     |            |
     |       |--------------------+------+--------------------|            |
     |       | u_stream3 (SW, MX) |  12  | u_stream2 (SE, MX) |            |
     |                 south margin (east-bound buses)                    |
     +--------------------------------------------------------------------+

.. image:: images/gso_top_cts.png
   :width: 420
   :alt: The top after clock tree synthesis, with the four partitions as abstracts

The picture shows the top of run record top_mend_1 after its tree step: the four
partitions as abstracts, the west strip's logic beside the order register files,
the output stages in the east strip and the tree's buffers in the channels.

The die is 280.854 x 345.600 um, as derived in Sizes and margins. Lanes, dispatch
order, ring, resets and clocks enter on the west edge, and every stream output
leaves on the east edge. The west strip (29.97 um) holds the lane input registers
near their pins, the broadcast copies, the four order macros, the credits, the
ring node and the reset synchronizers. The order macros stand in a column, each at
the height of the row of the partition that it serves, turned so that their pins
face the logic. The east strip (20.412 um) holds the four output stages and the
port buffers, each stream pin at the height where its partition output arrives.
The partitions form a 2x2 array between the strips, with 12 um channels between
them and margins of 14.85 um to the north and south die edges. The south row is
mirrored (MX), so the clock pins of all four partitions face the central channel.

.. image:: images/gso_stream_route.png
   :width: 300
   :alt: The routed partition after its ECO rounds (run record stream_mend_2)

The picture shows the routed partition of the mended RTL after its ECO rounds
(run record stream_mend_2, signal wires on M6 and cell outlines, drawn by
``flow/gso_top/image.py`` from its final DEF): four
columns of two register files in the south-west (MY, pins east), the lane pins
on the west edge and the stream output on the east edge, both inside the band
kept for the top along the north edge.

The partition core is portrait, 1.4:1 height to width, at 52% utilization. Its
lanes, order, credits, ``config_ready``, ring and scan pins are on the west edge,
the stream output and ``out_ready`` on the east edge, and the clock pins at the
middle of the south edge. Logic runs west to east: queues, merge, assembly,
gather, output. The eight queue macros stand in four columns of two in the west
half, flush with the west and south core edges and turned (MY) so that their pins
face east towards the logic. Two rows (68.3 um) keep every macro below the top's
M6 band. With three rows of 33.6 um the columns reached 15.4 um into the band,
where the pins of the lo files had no horizontal layer to cross the hi column, and
detailed routing stalled there (run record stream_second_pass). Each lane's ``u_lo`` and ``u_hi`` stand next to each other,
and each column has a pin channel of 5.508 um on its east side with room for about five hold
buffers per macro input, because the macro pins need 50 ps of hold at every
corner. The rows above the columns keep every layer free, so the lane buses reach
the logic there.

Routing layers
--------------

The partitions route signals on M2 to M6. The top routes on M2 to M7, and M8 and
M9 carry only power. The top keeps a third of the M6 tracks over every partition
for the lane buses that cross the west column and for the west-column outputs that
cross the east column. These tracks lie in one band along the partition's north
edge (the south edge in the mirrored south row). The band lies over the
partition's west pins, which stand above the register file columns, and its
stream-output pins stand on the east edge inside the same height, so the buses run
straight from pin to pin. The plan first spread four bands evenly over the height,
but the top's first global route overflowed on M6 because only one and a half of
them met the pins (review item L2).

The band holds eight supply strap pairs of the partition grid, each in a gap of
1.0 um, 7.232 um apart. The band is made taller by the eight gaps, so its free
tracks still span a third of the core height:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core height
     - 149.850 um
   * - Free band height (a third of the core is 49.950 um)
     - 49.984 um
   * - Strap gaps
     - 8 x 1.0 um
   * - Band, from its bottom edge to the core's north edge
     - 58.002 um (from y = 92.928 um)

The partition flow blocks M6 between the gaps with routing blockages, and the
partition abstract obstructs M6 only outside the band and leaves the strap pairs
open as pins. The top routes its buses between the pairs. Partition routing, hold
buffers included, must fit in the other two thirds.

Power grid
----------

The partition grid has M1 and M2 followpins, M5 vertical straps that run over the
macros and join their M4 supply pins, and M6 horizontal strap pairs every 5.4 um
below the top's band and in the band's eight gaps. The flow's first estimate, with
no strap in the band, put the drop of the rows under it at 10.5%, ten times the
partition's share, because they reached their M6 straps only through 47 um of M5
(review item L3). Four pairs in the band still left its rows at about three times
the drop of the rows below it (flow estimate on the placed database), so the band
holds eight, and no row is more than about 3.4 um of M5 from an M6 strap. The M6 straps are the partition's supply pins, and its abstract has no
obstruction over them. The top grid has M1 and M2 followpins with M5 and M6 straps
in the strips, channels and margins, sparse M7 straps that cross the partitions and
drop vias onto their M6 pins, and an M8 and M9 mesh fed from bump sites that are
declared as the power sources. Integration notes describes the joint.

The top grid is sized from where its current goes. The four partitions draw
40.4 mW each, 162 of the top's 204 mW in the routed top's sign-off run (run
record top_route_3), so most of the current crosses the top's M9 and M8 mesh from
the bumps to the M7 straps over the partitions. Sign-off charges 0.40 ohm a
square on M7 to M9, 0.46 on M5, 1.27 on M1 and 17.2 ohm a cut on V1 to V3. With
1.6 um M8 and M9 straps every 10.8 um (15% of each layer a rail) and M5 every
5.4 um, that top dropped 4.24% (29.7 mV). Setting one group of layers to no
resistance at a time shows where it arose:

.. list-table:: Worst VDD drop of run record top_route_3 with one group of layers at no resistance
   :header-rows: 1
   :widths: 50 25 25

   * - Layers without resistance
     - Worst drop (mV)
     - Mean drop (mV)
   * - none (as routed)
     - 29.7
     - 9.8
   * - M8, M9 and V7 to V9
     - 16.6
     - 0.9
   * - M7 and V6
     - 23.3
     - 5.5
   * - M5, M6, V4 and V5
     - 18.4
     - 5.5
   * - M1 to M4 and V1 to V3
     - 16.5
     - 9.4

The mesh above M7 carries nearly all of the mean drop, and the single-cut stacks
from the rails to M5 add the local part beside the strips' clock buffers. M8 and
M9 carry no signal, so each rail now takes a third of both layers, 2.0 um straps
(M8's maximum width) every 6.0 um, 1.0 um apart as the spacing table asks of wide
parallel straps. M5 stands every 2.7 um in the strips and channels, as in the
partition, which doubles the stacks. M6 keeps 5.4 um, since the margins carry
east-bound nets on M6. On the placed top with these changes and the previous
run's instance power, the drop reads 7.8 mV on VDD and 7.3 mV on VSS (1.1%).

The static drop limit of 3% per rail is shared between the levels because their
drops add. Each partition may drop 1% from its M6 pins to its cells, and the top
2% from the bumps to every cell and partition pin. The analysis charges 2.5 mW per
``fakeregfile_128x64`` and 1.2 mW per ``fakeregfile_64x64``, and nothing else for
the macros. The kit's Liberty already charges 1.345 pJ on every edge of each macro
clock, so the flow times and analyses with a run-time copy of the macro views
without internal power, and sign-off adds the stated power per macro.

Clock plan
----------

The ``core_clk`` trunk runs from the west pin along the central channel, with taps
to the west strip, to the clock pin of each partition and to the east strip. The
partition trunk has its own root at the pin, so no delay meant for the top's
own sinks reaches the partitions. The top's order register files are clocked
through their ICGx4 gates, which stand beside their clock pins and hang on the
register tree of their region. ``ring_clk`` has its own small tree at both
levels.

.. list-table:: Clock budgets (SS, propagated)
   :header-rows: 1
   :widths: 45 55

   * - Budget
     - Value
   * - insertion, ``core_clk`` port to any flop or macro clock pin
     - at most 595 ps in every instance, aim at 570 ps
   * - skew across the core domain, measured flat
     - at most 100 ps, the sum of the partition's own span, the pins'
       mismatch and any top sink outside the partitions' range
   * - partition clock pin to its sinks
     - 227 to 289 ps at SS (mean 256 ps) and 140 to 190 ps at FF (mean 159 ps),
       from the routed and extracted partition (run record stream_mend_2)
   * - top clock port to each partition clock pin
     - about 150 ps at SS, at most 570 - 360 = 210 ps, equal within 12 ps
       at the four pins
   * - top sinks (flops and macro clock pins)
     - inside the partitions' own range behind the pins, mean within 20 ps of
       the partitions' sink mean

The partition's own span of 62 ps at SS (run record stream_mend_2) is a lower
bound on the flat skew whatever the top does. With the limit at 100 ps, the four pins may differ by at
most 12 ps, and no top sink may leave the partitions' range by more than what
the pins leave over.

The partition latency comes from the routed and extracted partition, never from
its clock tree stage, because the routed block differs by about 40 ps. The
partition's timing views are written one corner per session from an SDC without
``set_driving_cell``, and the top's branches to the partition clock pins are
rebalanced after every partition re-route.

Regional tree
~~~~~~~~~~~~~

The first routed tops used the tree builder's tree over all the top's sinks,
branched from the die centre, then 1,600 to 2,500 delay buffers at some 580
leaves to level it (run records top_cts_4 and top_route_4). Its leaves spread
123 ps at SS before levelling, the levelled tree spread again to 120 ps on the
global route, and the delay chains were a cause of the hold buffers. The
regional tree replaces it (``TOP_CLOCK_TREE = regions`` in the top's flow
configuration; ``flow/gso_top/region_roots.tcl`` and ``region_trunk.tcl``):

.. code-block:: text

      WN root                MN root (margin)                EN root
        |                        |                              |
      feeder                  feeder x2                       feeder
        |                        |                              |
   pin--clk_top_root--clk_top_east--clk_top_cross--clk_top_east2--clk_top_far
        |    (delay chain at the pin, shared)  |  (channel roots)
      feeder                  feeder x2                       feeder
        |                        |                              |
      WS root                MS root (margin)                ES root

   partition trunk (unchanged): pin--root--repeater--split--column taps--4 pins

* Regions by position: the west strip north and south of the central channel
  (WN, WS), the east strip likewise (EN, ES), the north and south margins
  between the strips (MN, MS), and the channels between the partitions in
  their four arms (CW, CE, CN, CS). One channel region over both channels
  spread 88 ps on the global route in the first build (run record
  top_region_1), so each arm has its own root.
  Each region's root is a BUFx16f at the centroid of its clock loads, and the
  tree builder builds one tree a region from that root
  (``clock_tree_synthesis -clk_nets``). Gated clocks inside a region (the
  output stages' gates, the order register files' gates) become its subtrees.
* Trunk: a backbone of BUFx16f in the central channel from the west clock pin
  (x = 1.1 um) through a quarter of the array (69 um), the channels' crossing
  (138 um), 192 um and the east strip's edge (248 um), and feeders of at most
  60 um a stage from the backbone to each root, along x first and then y, or
  for the margins up the column channel first, so that no repeater has to
  stand over a partition.
* Clock gates with a tree of their own behind them (the 20 output-stage entry
  gates and the ring node's status hold gate) are roots of their own. They
  stay on the clock net, get their own trees from the tree builder, and are
  fed and matched like a region root at their clock pin, since behind a leaf
  of the region tree their entries came up to 600 ps after the stage's
  ungated flops. Gates with one load (the order register files') stay in
  their region's tree.
* The region roots are BUFx24, because the tree builder skips a net whose
  driver is one of its own buffer masters (CTS-0105). Its net repair buffers
  the long wires from the pin to the roots, so the trunk step takes those
  buffers out before it builds the trunk.
* Latency match once a region, at its root: one chain of BUFx2 delay buffers at
  the clock pin that every region shares, and one chain in front of each root,
  each sized so that the region's mean lands on the target behind the partition
  pins with equal and opposite offsets at SS and FF (a delay buffer at FF
  counted as 0.55 of its delay at SS). No leaf gets a delay chain.

Derived numbers, from the floorplan and the stage delays of the routed tops
(a BUFx16f trunk stage of 55 to 70 um about 35 ps at SS, from the partition
trunk's four stages and 147 ps in run record top_cts_4):

.. list-table:: Regional tree, planned figures at SS
   :header-rows: 1

   * - Item
     - Distance from the pin
     - Trunk stages
     - Planned arrival at the root
   * - WN, WS roots (west strip, about 77 um off the channel)
     - about 91 um
     - 2
     - about 70 ps
   * - channel roots (near the crossing)
     - about 140 um
     - 3
     - about 105 ps
   * - MN, MS roots (margins, 155 um up and down the column channel)
     - about 293 um
     - 5
     - about 175 ps
   * - EN, ES roots (east strip)
     - about 334 um
     - 6
     - about 210 ps
   * - partition pins (trunk as before)
     - 81 and 195 um
     - 4
     - about 150 ps

A region's own tree over a strip of 21 to 30 by 150 um, or a margin of 216 by
15 um, takes three to four levels of BUFx12f, about 110 to 140 ps at SS. With the
partition's 256 ps behind its pin, the partitions' sinks average about 406 ps
at SS, so the shared chain at the pin takes about 110 ps (the east regions'
need) and the west regions about 140 ps more at their roots. The latest flop
is then a partition's latest sink, about 150 + 289 = 439 ps, within the 570 ps
target and the 595 ps limit, and the top's own sinks lie about 406 ps plus or
minus their region's spread.

The flat skew is the span from the earliest to the latest sink of the core
domain. The partition's own sinks span 227 to 289 ps behind its pin at SS
(140 to 190 ps at FF; run record stream_mend_2), so with the four pins equal
the flat skew is at least that 62 ps; the top adds to it
only where its own sinks leave that range. The top's regions are therefore
aimed at a target behind the pins that the flow takes as a setting
(``TOP_REGION_TARGET``, ``TOP_REGION_TARGET_FAST``): the middle of the
partitions' range by default, 258 and 165 ps behind the pins for the partition
of run record stream_mend_2, which leaves the top's regions 31 ps at SS (25 at
FF) on either side before they widen the flat skew. Left empty, the target is the
partitions' sink mean. On the global route the aim is later by the shift
expected from the global route's estimate to the routed extraction
(``TOP_GRT_ROUTED_SHIFT``, 35 and 31 ps from run record top_region_1); run
record top_region_2 measured 19 and 21 ps, so the ECO round's levelling aims
again on the extraction. The regional tree then brings the flat skew to the
partition's 62 ps plus the pins' mismatch plus the part of any region's spread
that leaves the partitions' range, within the 90 ps target of the closure plan.

Judged at the tree step and at global route against: insertion at most 570 ps
at every sink, the top's own sinks within 40 ps of their mean, every port
register within 47 ps of the top's mean, and hold buffers under 10% of the
cell area. The regional tree is the flow's default since run record
top_region_2, whose routed build after one ECO round met the port registers'
limit at every corner and cut the setup miss from -102.8 to -42.9 ps. Its flat
skew of 110.2 ps at SS failed (run record top_region_4): the partition's
own span (97.6 ps flat) and the pins' mismatch (8.7 ps) took the whole 100 ps
limit. The flow builds the ``ring_clk`` tree that this plan gives since
commit ``b4c2127`` (design review C6). The top of the mended RTL (run record
top_mend_1) was built to its tree step for an earlier partition (target 322
and 210 ps) and levelled in its ECO rounds to the middle of the partition
that it met, last to 258 and 165 ps (run record top_mend_2), with
``ring_clk`` levelled against the partitions' ring flops. It passes every
clock check of sign-off and reads 89.7 ps of flat skew at SS and 84.1 ps at
FF, with the partitions' own span at 67.7 ps and the top's flops at 435.0 to
476.4 ps, inside the partitions' 425.7 to 495.3 ps.

Port budgets
------------

The top's budgets are the specification's. They count from the mean clock arrival
at the registers, every port is driven by ``BUFx4_ASAP7_75t_R`` and loaded with
5 fF, clocks included, and every minimum delay is 0.

.. list-table::
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input / output delay (max)
   * - lanes
     - ``laneN_*``
     - ``core_clk``
     - 470 / 470 ps
   * - dispatch order
     - ``order_*``
     - ``core_clk``
     - 380 / 380 ps
   * - stream 0 (triangle setup is adjacent)
     - ``stream0_*``
     - ``core_clk``
     - 380 / 380 ps
   * - streams 1 to 3 (stream-out is far)
     - ``stream1_*`` to ``stream3_*``
     - ``core_clk``
     - 470 / 470 ps
   * - register ring
     - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 2.0 / 2.0 ns
   * - scan in ``func``
     - ``scan_*``
     - the chain's clock
     - 470 / 470 ps
   * - every port in ``shift``
     - all
     - both
     - 4.0 / 4.0 ns

The partition has one budget for each interface group of its pins, with a
maximum and a minimum for each direction, that holds in all four placements. Each
figure is the worst of the four instances on the routed tops of run records
top_region_5 and top_mend_1 (the latter after its three ECO rounds, ``make
top-budgets``) with 10 ps of margin, maxima at SS
and minima at FF, in ps after the mean clock arrival at the partition's registers.
Inputs give the data's arrival at the pins, and outputs the time that the top needs
after them. The margin lies on the demanding side: a maximum is the largest
figure plus 10 ps, rounded up, and a minimum the smallest figure minus 10 ps,
rounded down. For an output the most negative minimum is the most demanding,
since its negation is how long after the mean clock arrival the top needs the
output to hold. ``scripts/budget_derive.py`` derives every figure from the two
measurements (``constraints/gso_stream/measured/``), and ``make budget-check``
in CI compares them with the partition's constraints and its sign-off
configuration. The maxima come from the east-column inputs, which cross the west
partition, and the west-column outputs, which cross the east partition. The
minima come from the short west-column inputs and east-column outputs. The
partition's constraints and its sign-off configuration hold these figures.

.. list-table::
   :header-rows: 1

   * - Group
     - Pins
     - Input min / max
     - Output min / max
   * - lanes
     - ``inL_valid``, ``inL_marker``, ``inL_cut``, ``inL_eop``, ``inL_data``
     - 10 / 676 ps
     -
   * - credits
     - ``credit``, ``boundary_credit``
     -
     - -16 / 745 ps
   * - order
     - ``order_valid``, ``order_lane``, ``order_ready``
     - 23 / 415 ps
     - -33 / 337 ps
   * - configuration ready
     - ``config_ready``
     -
     - 2 / 319 ps
   * - stream output
     - ``out_ready``, ``out_valid``, ``out_data``, ``out_keep``, ``out_eop``
     - 34 / 289 ps
     - -47 / 811 ps
   * - core reset
     - ``core_rst_n``
     - 41 / 290 ps
     -
   * - register ring (``ring_clk``)
     - ``ring_in_*``, ``ring_out_*``, ``ring_rst_n``
     - 167 / 1435 ps
     - -189 / 208 ps
   * - core scan chain
     - ``scan_in[0]``, ``scan_out[0]``
     - 24 / 741 ps
     - 15 / 655 ps
   * - ring scan chain (``ring_clk``)
     - ``scan_in[1]``, ``scan_out[1]``
     - 166 / 958 ps
     - -115 / 451 ps
   * - test controls
     - ``scan_en``, ``test_mode``
     - 5 / 170 ps
     -

The scan figures are those of ``func``, which carry the top's 470 ps scan budget at
its pins. In ``shift`` that budget becomes 4000 ps, so the scan maxima grow by
3530 ps. ``scan_en`` and ``test_mode`` are held by case analysis in both modes and
keep the floorplan's estimate. The top's hold repair keeps at least
20 ps of hold margin on every crossing into or out of a partition
(``TOP_CROSSING_HOLD_MARGIN`` in the top's flow), because a partition's routed
latency can differ by a few ps from the one that the top was built with, and hold
inside a partition reads 4 to 6 ps worse in flat timing than in the partition
alone.

Hold buffers and Vt mix
-----------------------

Hold buffers must stay under 10% of the standard-cell area at each level. The
top's hold buffers are counted from its first placement. SLVT cells may be at most
35% of the cells. LVT is the first Vt, so flops and clock buffers are LVT, and
RVT and SLVT are used only where timing needs them.

Scan
----

Scan is full scan. Each level has its own chains per clock domain, so no chain
crosses a tree boundary and no lockup latch is needed. The chains and their ports
are listed in Interface, section Ports of ``gso_top``. Every flop is replaced by
its scan twin after floorplanning, and the chains are stitched by location after
global placement. No chain ends on the first stage of a synchronizer. Clock gates
are ``ICGx1_ASAP7_75t_R`` behind ``gso_clock_gate``, with the test enable on
``test_mode``, so every gate is open in shift. ``scan_en`` and ``test_mode`` are
buffered straight from the partition pins to the scan enables and clock-gate test
enables, because a boundary register would shift them a cycle late and stop case
analysis.

Sizes and margins
-----------------

The partition synthesizes to 39,999 standard cells and the top to 22,573, with
``VAB_COUNT`` at 4 and before the flops are swapped for scan flops (run records
stream_mend_1 and top_mend_1). Neither count includes the register files or the
partitions. Yosys counts those too and reports 40,007 for the partition and 22,581
for the top. The partition's small memories are mapped one register per entry,
and its four boundary stores of 64 primitive ends take about 6,500 of its cells.
The plan started from estimates of 23,000 and 12,000 cells and a die of about
240 x 280 um, which had spare width rounded in. The outline below follows from
the netlists alone, with no rounding beyond sites and rows.

Partition outline. The flow sizes the core from the synthesized netlist and counts
every flop at the area of its scan twin, because the swap follows the floorplan.
The cells and the eight register files (8 x 8.36 x 33.6 um) at 52% give the core
area. A 1.4:1 portrait core of that area is snapped to the 0.054 um site in width
and to the 0.27 um row in height. Four rows (1.08 um) on each side hold the pins.

Top die. The width is the west strip, two partitions, the column channel and the
east strip, and the height is two margins, two partitions and the row channel.
Strips, channels and margins are snapped down to the site or row, so that none
grows past its plan. The east strip holds the two output stages of a row
(911.7 um2 with flops as scan flops) at a density of 0.5 over 111.9 um, twice the
span over which the partition outputs arrive. That gives 16.295 um, and the core
inset (1.08 um), a 2 um halo and 1 um of clearance bring it to 20.412 um after
rounding up to the site.

.. list-table:: Partition outline and top die (um, um2)
   :header-rows: 1
   :widths: 60 40

   * - Figure
     - Value
   * - Partition cells, flops as scan flops
     - 6,097.7
   * - Register files
     - 2,247.2
   * - Partition core at 52%
     - 16,047.9
   * - Partition core, width x height
     - 107.082 x 149.850
   * - Partition outline, width x height
     - 109.242 x 152.010
   * - West strip
     - 29.970
   * - Two partitions
     - 218.484
   * - Column channel
     - 11.988
   * - East strip
     - 20.412
   * - Die width
     - 280.854
   * - North and south margins
     - 2 x 14.850
   * - Two partitions
     - 304.020
   * - Row channel
     - 11.880
   * - Die height
     - 345.600
   * - Die area
     - 97,063

The outline above is the goal of the specification's limits: a die of at most
16,610 um2 for the partition (109.242 x 152.010 um) and 97,070 um2 for the top
(280.854 x 345.600 um).

M6 tracks. The partition core is 149.850 um tall, which is about 2,340 M6 tracks,
and the top keeps a third of them, about 780, in the band of 59.082 um along the
partition's north edge that also holds eight strap gaps. Over
each west partition the top carries the signals of its east neighbour:
4 x 132 = 528 lane bits, 3 order bits, 10 credit and ``config_ready`` bits,
45 ring bits, 2 resets and 6 scan signals, 594 in all. That would fill 81% of the
band, so part of them use the north or south margin (about 230 M6 and 310 M4
tracks in 14.85 um) or the central channel. The top's global route ended without
overflow (run record top_route_3).

Latency. A one-beat point-list vertex passes, after the lane input register
(cycle 0), through the broadcast copy, the partition input register, the queue
head with its empty-queue bypass, the merge, the assembly, the gather, the
partition output register and the top output stage. That is 8 registers against
the latency limit of 11 cycles in Interface, section Rates and latency, so 3
cycles are spare for a stage that timing closure may add. Without the bypass the
macro write and read would add 2 cycles.

Output stage credits. A beat that the partition sends in cycle 0 is captured by
the output stage in cycle 1 and can leave in cycle 2. The stage's registered
``out_ready`` pulse reaches the partition's boundary register in cycle 3, the
counter in cycle 4, and the credit can send a new beat in cycle 5. The round trip
is about 5 cycles, so a stream at one beat a cycle needs 5 credits, and the 6
entries of ``OUTPUT_STAGE_DEPTH`` leave one spare.

Order buffer credits. The order credit loop (entry sent, partition input register,
order buffer, freed entry, registered ``order_ready`` pulse, top counter) is about
6 cycles. The 8 entries of the partition's order buffer cover it, so the merge can
retire one marker-only primitive a cycle.

Queue reservations. Each reservation takes ``MAX_PRIMITIVE_BEATS`` (36) beats and
one boundary entry in the lane's queue of every partition. A queue of 128 beats
holds 3 x 36 = 108 reserved beats, so a lane can hold the open reservation and two
more beside a backlog of up to 20 beats. A lane streams without a gap while its
next primitive is reserved before the open one ends, so the open and next
reservations (72 beats) fit beside a backlog of up to 56 beats. The room that a
primitive does not use returns at its end. Where a lane sends all its beats to one
stream, primitives of 12 beats or more fill that queue with at most 10 primitive
ends. The 64 entries of ``BOUNDARY_DEPTH`` therefore bind only in a partition that
gets few or no beats of the lane's primitives, and the merge retires those ends at
up to one a cycle. A held partition frees no end, so it holds every primitive in
flight on its lanes. With 64 ends a lane, the four lanes hold the 256 entries of
``ORDER_DEPTH`` when the primitives are spread over them, and the order memories
are used whole. With primitives of 12 to 36 beats this sustains four beats a
cycle with every stream ready (the second review's rate cases in Design review).
