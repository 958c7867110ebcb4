Top region 2: the regional tree aimed at the middle of the partition's range
============================================================================

The top's regional clock tree (run record top_region_1) was built again on the
placement of variant regions2 (same placement, so synthesis and placement were
not run again), as variant regions3, with the flow of commit ``0289c70``
(``TOP_CLOCK_TREE=regions``, tree step and global route at 8 threads, detailed
route at 12). Every stage read the hand-off views of the partition rebuilt by
run record make_signoff_1, and the fast view with the crossings' 20 ps hold
margin made from them.

What changed against top_region_1
---------------------------------

- The top's sinks are aimed at the middle of the partition's sink range behind
  its pin, 322 ps at SS and 210 ps at FF (276.3 to 367.9 ps and 176.4 to
  243.6 ps, run record make_signoff_1), not at its mean (294 and 185 ps), so
  that the top's own sinks lie inside the partitions' range and the flat skew
  is the partition's own span (design review G2; ``TOP_REGION_TARGET``,
  ``TOP_REGION_TARGET_FAST``).
- On the global route the aim is later by the shift that top_region_1
  measured from the global route's estimate to the routed extraction: there
  the top's sinks came 30 ps earlier and the partition pins 5 ps later, so
  the offset between them moved by 35.7 ps at SS and 30.8 ps at FF
  (``TOP_GRT_ROUTED_SHIFT`` 35 and 31 ps). The ECO round's levelling aims at
  the target itself, on the extraction.
- In region mode the ECO round's shift of the trunk is put in by odb, as the
  global-route levelling does.

Tree step
---------

.. code-block:: text

   post_cts: region target 322.0 ps at SS and 210.0 ps at FF behind the partition pins
   post_cts: clk_top_root delayed by 71.9 ps with 4 buffers
   post_cts: balanced slow top sinks  6730, mean  501.2 ps,  475.8 to  528.8 ps
   post_cts: balanced slow port registers  1163,  -25.4 to  +27.6 ps about the mean
   post_cts: balanced slow partition pins 165.7 165.2 165.3 165.9 ps, sinks' mean 459.5 ps, -41.6 ps against the top sinks
   post_cts: balanced fast top sinks  6730, mean  307.9 ps,  274.9 to  324.8 ps
   post_cts: balanced fast partition pins 106.7 106.3 106.5 106.9 ps, sinks' mean 291.6 ps, -16.3 ps against the top sinks

The match put 104 delay buffers at the roots (4 in the chain at the pin that
all regions share), against 68 when aimed at the partition's mean. The ring
node's status hold gate, whose tree is built close to the pin (138.8 ps at
SS), takes 17 of them. Hold repair at the tree step left 83 partition-boundary
endpoints at FF, worst -229.0 ps, all in ``ring_clk`` (below).

Global route
------------

No overflow (21.8% of the resources used, M3 the fullest at 33.8%). The
levelling on the global route's parasitics:

.. code-block:: text

   grt_level: leaves' means 502.7 to 563.3 ps at SS, median 523.6 ps is the target
   grt_level: 15 leaves raised with 15 delay buffers, 3 lowered by 4; leaves' means now 522.3 to 542.0 ps at SS
   grt_level: top sinks aimed 357.0 ps at SS and 241.0 ps at FF behind the partition pins
   grt_level: top sinks against partition sinks +1.2 ps at SS, -27.4 ps at FF: 0 delay buffers before clk_top_root
   post_cts: repaired slow top sinks  6730, mean  531.0 ps,  495.8 to  556.6 ps
   post_cts: repaired slow port registers  1163,  -13.2 to  +25.6 ps about the mean
   post_cts: repaired slow partition pins 174.0 175.0 175.3 174.3 ps, sinks' mean 468.6 ps, -62.4 ps against the top sinks
   post_cts: repaired fast top sinks  6730, mean  326.0 ps,  283.1 to  344.5 ps
   post_cts: repaired fast port registers  1163,  -23.5 to  +18.6 ps about the mean
   post_cts: repaired fast partition pins 112.6 114.5 114.7 112.9 ps, sinks' mean 298.7 ps, -27.3 ps against the top sinks
   grt_level: after hold repair: worst slack max -82.1, min -50.3, tns max -5817.0
   cell_mix: hold buffers 3759, area 306.1 um2 (5.95% of standard-cell area, limit 10.0%)

The top's own sinks span 60.8 ps at SS and 61.4 ps at FF. The partitions'
sinks lie 451.0 to 542.6 ps at SS (pins 174.7 ps and 276.3 to 367.9 ps behind
them). On the global route the top's sinks therefore reach 14 ps past the
partitions' latest at SS, as aimed: with the predicted shift they lie at
about 460.8 to 521.6 ps once routed, inside the partitions' range, and the flat
skew at SS would be the partition's own 91.6 ps. At FF the match could not aim
both corners at once (a delay buffer adds 0.55 of its SS delay at FF, and the
top's tree is faster at FF than the partition, 0.614 against 0.637 of its SS
latency), so the top lies 27.4 ps earlier than aimed at FF; with the predicted
shift its earliest sinks would lie about 33 ps before the partitions' earliest
(290.0 ps), a flat estimate of 100 ps at FF. The ECO round's levelling reads
both corners on the extraction and moves the top by its shared chain.

Setup on the global route misses by 82.1 ps (35 endpoints in the output
stages' index and ready registers, 148 at ports, 25 at the order memory); the
global-route stage repairs no setup in region mode (GRT-0228, run record
top_region_1), so the ECO round repairs it on the extraction. Hold left one
port endpoint at -50.3 ps and four output-stage endpoints at -20.2 ps or less.
Hold buffers fell from 8.09% (regions2) to 5.95%.

``ring_clk`` has no tree in region mode
---------------------------------------

The tree step lists only the regions' root nets and the gated nets in
``-clk_nets``, so the tree builder builds nothing on ``ring_clk``: the
specification's clock plan gives it a small tree of its own, and the stock
tree built one. In regions3 ``ring_clk`` reaches its 177 sinks through six
buffers of the builder's net repair; the four partition pins hang on one
BUFx24 in the die's middle. The partitions' ring flops then come well after
the top's ring registers, and the crossings from the top's ring registers and
the ring scan input into the partitions miss hold at FF until hold repair
delays them (``u_stream1/scan_in[1]``, -232 ps at the tree step on the
placement's wire estimate). ``ring_clk`` runs at 5 ns, so hold buffers on those
paths cost no setup; they cost area, and the clock's slew at TT is judged by
sign-off. Found by reading the tree step's hold paths; not fixed in this
build, since a new tree step would not have left time for the route in this
session.

Detailed route and final report
-------------------------------

The detailed route ran at 12 threads in 1 h 23 min to 0 violations (13,226
after the first iteration, 1,968 after the second). On the final report's own
extraction (``make top-routed-clock``, both corners in one session):

.. code-block:: text

   post_cts: routed   slow top sinks  6730, mean  492.2 ps,  452.6 to  532.8 ps
   post_cts: routed   slow port registers  1163,  -39.5 to  +40.7 ps about the mean
   post_cts: routed   slow partition pins 158.1 150.9 151.1 158.2 ps, sinks' mean 448.6 ps, -43.6 ps against the top sinks
   post_cts: routed   fast top sinks  6730, mean  289.1 ps,  271.1 to  306.9 ps
   post_cts: routed   fast port registers  1163,  -13.1 to  +17.8 ps about the mean
   post_cts: routed   fast partition pins 100.5 94.4 94.5 100.7 ps, sinks' mean 282.5 ps, -6.6 ps against the top sinks
   post_cts: routed   region clk_region_ES    288 sinks  SS mean  456.4 ps,  452.6 to  460.4
   post_cts: routed   region clk_region_WS   1619 sinks  SS mean  523.9 ps,  492.7 to  532.8
   finish report_worst_slack: worst slack max -105.76
   finish: max slew violation count 595

From the global route to the extraction the top's sinks moved 18.8 ps earlier
against the partitions' sinks at SS and 20.7 ps at FF, not the 35 and 31 ps
that top_region_1 gave: this time the partition pins came 16 to 24 ps earlier
too (151 to 158 ps against 174 to 175 ps), where in top_region_1 they came
5 ps later. The shift is therefore not a fixed property of the trunk, and the
prediction overshot by about 16 ps at SS and 10 ps at FF; the ECO round's
levelling measures it instead. The regions spread more than on the global
route: WS 492.7 to 532.8 ps, ES 452.6 to 460.4 ps, so the top's own sinks span
80.2 ps at SS. The partitions' sinks lie 427.2 to 526.1 ps at SS, so the flat
estimate before the ECO round is 532.8 - 427.2 = 105.6 ps at SS, and 73.5 ps
at FF. The 595 slew pins are data pins of the output stages' select and
enable nets and their neighbours (worst 482.9 ps at ``_10926_/Y``), as in
top_region_1.

ECO round
---------

One round with the defaults (``make top-eco``, flow of commit ``ad57fcb``):
the regions levelled and the trunk shifted on the extraction, then drivers of
nets over the slew limit sized up, clock nets with sink slew over 70 ps split,
slew, setup and hold repair, and the detailed route of the changed nets. The
round's detailed route reran the router's first passes over 3,726 nets (13,357
violations after the first iteration, 0 at the end), and took about as long as
the first route: the round ran from 04:03 to 05:10 in all. A test of the round
on the first regional build had stopped in the levelling: the delay buffers'
names restart at 0 in a new session and hit ``clk_delay_g0``, which the
global-route levelling had made. ``feed_buffer`` now takes the first free name.

.. code-block:: text

   eco: before: worst slack max -107.5, min -35.4, tns max -12126.7
   eco_level: leaves' means 456.4 to 523.9 ps at SS, median 468.7 ps is the target
   eco_level: 4 leaves raised with 4 delay buffers, 5 lowered by 8, 0 late leaves short of delay buffers to remove
   eco_level: top sinks aimed 322.0 ps at SS and 210.0 ps at FF behind the partition pins
   eco_level: top sinks' mean 492.2 ps at SS before, 477.1 ps planned; against the partitions' sinks +0.5 ps at SS and -17.4 ps at FF planned, +10.9 ps of shift wanted
   eco_level: 1 delay buffers in front of clk_top_root
   eco: 486 drivers of nets over the slew limit, 484 sized up, 2 buffered
   eco: 4 clock nets split with 5 buffers          (all four on ring_clk)
   eco: after repair, extracted parasitics and wire-load models for the changed nets: worst slack max +0.4, min +5.0
   finish report_worst_slack: worst slack max -44.05 (tns -665.7, 64 endpoints), 4 hold endpoints, 41 slew pins

On the round's own extraction (``make top-routed-clock`` on the final
database):

.. code-block:: text

   post_cts: routed   slow top sinks  6730, mean  494.9 ps,  467.3 to  513.5 ps
   post_cts: routed   slow port registers  1163,  -11.7 to  +18.6 ps about the mean
   post_cts: routed   slow partition pins 159.4 151.1 151.3 159.6 ps, sinks' mean 449.3 ps, -45.6 ps against the top sinks
   post_cts: routed   fast top sinks  6730, mean  291.2 ps,  263.8 to  307.3 ps
   post_cts: routed   fast port registers  1163,  -14.8 to  +14.8 ps about the mean
   post_cts: routed   fast partition pins 101.6 94.4 94.6 101.7 ps, sinks' mean 283.1 ps, -8.2 ps against the top sinks

The levelling brought the top's own sinks from 80.2 to 46.2 ps of spread at
SS, and the port registers from -39.5/+40.7 to -11.7/+18.6 ps about the mean.
The top's mean lies 17.6 ps after the aimed 322 ps behind the pins at SS (the
one trunk buffer that the weighing of both corners chose), and 1.8 ps before
the aimed 210 ps at FF. The R0 pins (``u_stream0``, ``u_stream3``) come 8.5 ps
after the MX pins at SS, where the tree step had them within 0.6 ps. On this
measure the flat skew at SS is 527.5 - 427.4 = 100.1 ps: the partition's own
span and the pins' mismatch already take the whole limit.

Sign-off
--------

``signoff run signoff/gso_top.toml --record`` on this database (38 min 44 s):
SIGNOFF OPEN; open: slack, clocks, electrical; 26 groups passed, among them
lvs, drc, ir (1.25% on VDD, 1.04% on VSS), routing, rtl, equiv, gatesim,
power, mutants and corners.

.. code-block:: text

   fail setup/func/SS: -0.04291 ns (at least 0), stream3_ready to u_out3/stream_data[124]$_DFFE_PP_/D; 54 of 16532 endpoints miss, by 0.6038 ns in all
   fail hold/func/FF: -0.012505 ns (at least 0), ring_in_held_data[15]$_DFF_P_/QN to u_ring_node.ring_out_data[15]$_DFF_P_/D; 4 of 16527 endpoints miss
   fail hold/func/TT: -0.006352 ns, the same path; 1 endpoint
   fail tree/func: ring_clk: drives 2 registers with no tree between
   fail slew/func/TT: 139.94 ps (at most 60), u_ring_node.u_status_cdc.destination_data[17]$_SDFF_PN0_/CLK; 18 of 6917 pins over
   fail slew/func/SS: 41 pins over; worst wire19012/A 0.452 ns (at most 0.32)
   fail slew/func/TT: 3 pins over; worst u_broadcast.in_data[1482]$_DFF_P_/D 0.3411 ns
   fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
   (the shift mode fails alike)

Port registers about the mean pass at every corner, where the stock tree's
top_eco_4 missed by 65.8 ps at SS. The worst setup path starts at the
``stream3_ready`` input (470 ps of budget) and fans out through a BUFx8 clone
to 25 loads. Ahead of the clone, on the shared net, stands a hold buffer
(``hold19153``, HB4xp67, 124.5 ps at SS), so every load pays the hold delay
that one of them needed. The ``ring_clk`` items are design review C6. The
18 registers behind the status crossing's destination gate have no tree; the
round splits only nets whose driver is a buffer, not a gate.

Flat clock report
-----------------

``make clock-report`` (late arrivals, ``arrival_max_rise``, each corner in a
session of its own):

.. code-block:: text

   RESULT insertion top core_clk 6722 519.2 535.8 554.0 34.9          (SS)
   RESULT insertion top_sram core_clk 8 500.2 502.8 505.2 5.0
   RESULT insertion u_stream1 core_clk 7340 425.7 446.5 516.9 91.1
   RESULT insertion u_stream0 core_clk 7340 434.5 455.3 525.6 91.1
   RESULT skew core_clk 36154 128.3                                   (SS, FAIL)
   RESULT insertion top core_clk 6722 294.1 327.1 347.5 53.3          (FF)
   RESULT skew core_clk 36154 84.2                                    (FF, PASS)

The flat report and the flow's own measure disagree on the offset between the
top and the partitions. The flow reads midway arrivals, with the partitions at
their pins plus 294 ps. It puts the top's sinks 45.6 ps after the partitions'
mean at SS. The flat report reads late arrivals through the partitions' own
netlists and extraction, and puts them 84.8 ps after the four partitions' mean (451.0 ps). A 5% late derate
scales both levels alike and explains about 2 ps of the 39 ps gap. The rest
has not been traced. The flat session also reports 2,724 drivers without
parasitics (none partly annotated), and which nets those are has not been
read. The flat skew of 128.3 ps is this record's figure for the target, and
the flow's measure is only an estimate.

Flat timing
-----------

``make flat-timing`` on the final netlists and SPEF of both levels, one session
a mode and corner:

.. code-block:: text

   Flat func slow: setup WNS -39.2 ps, TNS -76.0 ps
   Flat func slow: worst setup path u_broadcast.in_marker[4]$_SDFF_PP0_/QN to u_stream1/u_queue[0]/in_marker_q$_DFF_P_/D
   Flat func slow: crossing setup slack -16.0 ps, scan_in[4] to u_stream1/u_node/u_status_cdc/hold[16]$_DFF_P_/SI
   Flat func slow: hold WNS -209.4 ps, TNS -8322.0 ps
   Flat func fast: hold WNS -167.3 ps, TNS -9931.0 ps
   Flat func fast: worst hold path ring_out_data[18]$_DFF_P_/QN to ring_out_data[18]
   Flat func fast: crossing hold slack 2.7 ps, u_stream3/u_out/out_data[98]$_DFFE_PP_/QN to u_out3/stream_data[98]$_DFFE_PP_/D
   Flat shift slow: hold WNS -209.4 ps, TNS -8067.5 ps

The hold misses lie at the ring output ports. Their budget counts from the
mean ``ring_clk`` arrival. Flat, that mean includes the partitions' 864 ring
flops at about 460 ps, while the top's ring registers sit at 19.5 to 296.2 ps
with no tree (design review C6). In the top's own sign-off the partitions are
views, and those ports pass. The crossings' hold meets at FF (worst +2.7 ps).
The stock tree's top_eco_4 read -81.9 ps of setup and -25.1 ps of hold.

Budgets
-------

``make top-budgets`` on this database gives the partition's port budgets in
the integration notes. The lanes' input maximum is 664.2 ps, against 507.5 ps
on the stock tree's top_eco_4. The top's flops now come about 45 ps after the
partitions' mean, which adds that much to every top-to-partition input. The
budgets are not written into the partition's constraints.

Own checks
----------

On the final databases of both levels: ``cell-mix`` passes (hold buffers
6.13% of the top's standard-cell area, SLVT 11.2% of its cells), the scan
shift simulation passes through all 10 chains of the top's final netlist
(37,141 flops, about 1 h 30 min in Icarus), the four-state reset simulation
passes, and flat LVS of the merged GDS passes (178,654 nets and 629,163
pins).

Not run or not judged
---------------------

- No second ECO round: its route alone would have taken about an hour, and
  its sign-off run another 40 minutes, beyond this session.
- The shift of the top's shared chain by the flat report's offset (about
  three delay buffers fewer in front of ``clk_top_root``) is not made. The
  partition's own span and the pins' 8.5 ps mismatch would still leave the
  flat skew at about 100 ps. Meeting the limit needs the partition's span
  lowered (the closure plan's partition tree) and the R0 and MX pins matched.
- The ring tree (design review C6) is not built.

Release run
-----------

``signoff run signoff/gso_top.toml --release`` on the same database
(36 min 1 s): SIGNOFF FAIL, 27 groups passed, failed slack, clocks and
electrical, the items of the ``--record`` run above.
