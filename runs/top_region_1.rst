Top region 1: the regional clock tree
=====================================

The top was built again from synthesis with the regional clock tree of the
specification's clock plan (``make top-place top-cts top-grt top-grt-level
TOP_CLOCK_TREE=regions TOP_VARIANT=regions``, 6 threads), on the flow of
commit ``4b17586``; the variant with the channel arms (regions2, below) ran
on that of ``100cb2c``. The partition's views came from its tree stage
(``make stream-views STREAM_VIEW_STAGE=4_cts STREAM_VIEW_PROPAGATED=1``), since
the build folder had been lost and the partition was routing again; the clock
matching uses the routed partition's latency (294 ps at SS, 185 ps at FF, run
record stream_route_3), as before. The plan was reviewed before the build
(design review, G1 to G8).

Attempts that stopped
---------------------

Four tree steps stopped or were stopped before the one kept, each on a fault
in the new scripts or a tool behaviour that the plan had not foreseen:

- The tree builder built no region tree: it skips a net whose driver is one of
  its own buffer masters (CTS-0105), and the roots were BUFx16f, its root
  buffer. The roots are now BUFx24. The east regions' sinks then read up to
  1,224 ps at SS.
- The builder's net repair (``-repair_clock_nets``) had buffered the wires from
  the pin to the roots, so the trunk step found the roots off the clock net
  (ODB-1200). The trunk step now hangs the roots on the clock net again and
  takes those buffers out (9 to 11 of them).
- With ``-clk_nets`` the builder builds no tree behind a clock gate. The 20
  output-stage entry gates, each with 133 flops, hung at leaves of the east
  regions with no tree behind them, and their entries came 600 ps after the
  stage's ungated flops (design review G4). Gates with more than one load are
  now roots of their own, given to the builder with the regions and matched at
  their clock pin. Their names hold brackets, which ``insert_buffer``'s pin
  lookup does not find, so trunk and delay buffers in front of them are put in
  by odb.
- On the global route, the levelling's odb edits left ``insert_buffer`` and
  ``repair_design`` on EST-0104, and setup repair stopped on GRT-0228 in its
  incremental route. The levelling and the repairs now run in two sessions
  (``make top-grt-level``), with slew and hold repair only.

Tree step
---------

Seven regions and 21 gate roots (``region_roots.tcl``; EN and ES keep 288
ungated flops each):

.. code-block:: text

   region_roots: CH   100 loads, root at (135.4, 162.4) um
   region_roots: EN   288 loads, root at (257.9, 272.3) um
   region_roots: ES   288 loads, root at (258.1, 53.6) um
   region_roots: MN    26 loads, root at (107.2, 315.0) um
   region_roots: MS    26 loads, root at (107.1, 10.9) um
   region_roots: WN  1705 loads, root at (17.3, 254.7) um
   region_roots: WS  1619 loads, root at (17.6, 69.3) um
   post_cts: built    slow top sinks  6730, mean  334.2 ps,  138.2 to  433.0 ps
   post_cts: balanced slow top sinks  6730, mean  446.3 ps,  385.0 to  476.5 ps
   post_cts: balanced slow port registers  1163,   -8.8 to  +30.2 ps about the mean
   post_cts: repaired slow partition pins 144.2 143.8 143.8 144.2 ps, sinks' mean 438.0 ps, -13.8 ps against the top sinks
   post_cts: repaired fast partition pins  94.4  94.0  94.1  94.4 ps, sinks' mean 279.2 ps,  -0.7 ps against the top sinks

The built regions spread little: WN 240 to 274 ps, WS 231 to 279 ps, each
entry gate's flops within 6 ps, the margins within 9 ps. The channel region
(100 flops along both channels) spreads 75 ps. The match put 68 delay buffers
at 21 roots (one at the clock pin), against 1,622 at 578 leaves in run record
top_route_4. Hold repair at the tree step added 1,280 buffers and left hold at
+4.7 ps and setup at -30.1 ps (ports).

Global route
------------

The flow's global route ran without overflow. On its parasitics the top's
sinks came 19 ps later on the mean than at the tree step, and the regions kept
their shape:

.. code-block:: text

   post_cts: grt      slow top sinks  6730, mean  470.8 ps,  400.9 to  520.1 ps
   post_cts: grt      slow port registers  1163,  -12.5 to  +30.2 ps about the mean
   grt_level: leaves' means 445.3 to 515.4 ps at SS, median 467.2 ps is the target
   grt_level: 7 leaves raised with 7 delay buffers, 2 lowered by 4; leaves' means now 462.7 to 486.1 ps at SS
   post_cts: repaired slow top sinks  6730, mean  473.6 ps,  418.6 to  506.8 ps
   post_cts: repaired slow port registers  1163,  -15.3 to  +27.4 ps about the mean
   post_cts: repaired slow partition pins 173.6 173.8 173.8 173.6 ps, sinks' mean 467.7 ps, -5.9 ps against the top sinks
   post_cts: repaired fast top sinks  6730, mean  294.8 ps,  255.5 to  348.8 ps
   post_cts: repaired fast partition pins 110.6 110.9 110.9 110.7 ps, sinks' mean 295.8 ps, +1.0 ps against the top sinks
   grt_level: after hold repair: worst slack max -95.9, min +4.5, tns max -10637.6
   cell_mix: hold buffers 5938, area 438.3 um2 (8.33% of standard-cell area, limit 10.0%)

The channel region alone spans 418.6 to 506.8 ps; every other root's sinks lie
within 442 to 507 ps. Its 100 flops stand along both channels, over 216 and
285 um, and one tree from their centroid reaches both arms. The next build
should split it into its row and column arms, or give its flops to the nearest
strip or margin region.

.. list-table:: Stock tree (run record top_route_4) against the regional tree, global route, SS
   :header-rows: 1

   * - Figure
     - Stock
     - Regional
   * - delay buffers in the tree
     - 1,622 at the tree step, 380 more and 191 out at global route
     - 68, then 7 more and 4 out
   * - top sinks on the global route, before levelling
     - 465.7 to 585.6 ps (120 ps)
     - 400.9 to 520.1 ps (119 ps, 77 ps without the channel region)
   * - top sinks after levelling and repair
     - 501.8 to 542.6 ps (leaf means)
     - 418.6 to 506.8 ps (88 ps, 65 ps without the channel region)
   * - port registers about the mean
     - not given at this stage
     - -15.3 to +27.4 ps (limit 47 ps)
   * - partition sinks against the top sinks, SS and FF
     - +49.9 and +50.8 ps before the trunk delay
     - -5.9 and +1.0 ps
   * - setup after slew and hold repair
     - -131.0 ps (ports)
     - -95.9 ps (ports, 212 endpoints)
   * - hold after repair
     - -51.3 ps (scan hops)
     - +4.5 ps
   * - hold buffers (project script)
     - 9.00% routed
     - 8.33%

The flat skew follows from these and from the partition's own span: with the
pins equal within 0.3 ps and the partition's sinks at 272 to 360 ps behind
them, the partitions' sinks span 446 to 534 ps at SS, and the top's 418.6 to
506.8 ps, so the flat estimate is 534 - 418.6 = 115 ps, of which the channel
region's early flops take 28 ps. Without them it would be the partition's
88 ps. The 90 ps target still needs the partition's span lowered.

Detailed route
--------------

The first build (one channel region) was routed in detail at 8 threads in
1 h 46 min, to 0 violations (13,869 and 2,041 in the first two iterations),
and its clock was measured on its own extraction with the rebuilt partition's
views (``make top-routed-clock ROUTED_STAGE=5_route``, both corners in one
session, no final report and no ECO round):

.. code-block:: text

   post_cts: routed   slow top sinks  6730, mean  443.3 ps,  378.7 to  480.5 ps
   post_cts: routed   slow port registers  1163,  -37.7 to  +37.1 ps about the mean
   post_cts: routed   slow partition pins 180.1 178.0 178.2 180.3 ps, sinks' mean 473.1 ps, +29.8 ps against the top sinks
   post_cts: routed   fast port registers  1163,  -12.1 to  +15.1 ps about the mean
   post_cts: routed   fast partition pins 111.7 109.8 110.0 111.8 ps, sinks' mean 295.8 ps, +31.8 ps against the top sinks
   post_cts: routed   region clk_region_CH    100 sinks  SS mean  429.6 ps,  378.7 to  460.4
   post_cts: routed   region clk_region_WN   1705 sinks  SS mean  463.9 ps,  438.0 to  475.2
   post_cts: routed   region clk_region_WS   1619 sinks  SS mean  472.3 ps,  442.2 to  480.5
   (entry gates: 404.4 to 429.5 ps; EN 419.0 to 426.6; ES 405.6 to 415.9)
   worst slack max -154.1
   worst slack min -157.8
   max slew: 519 pins over 320 ps, worst 468.5 ps at _10758_/Y

Routed, the top's own sinks spread 101.8 ps at SS, 75 ps without the channel
region, against 136.5 ps for the stock tree routed (run record top_route_4).
Every port register lies within 37.7 ps of the mean at SS and 15.1 ps at FF
(limit 47 ps), where the stock tree routed read 63.6 ps. Against the global
route, the top's sinks came 30 ps earlier on the mean and the partition pins
5 ps later, so the top's regions now lie 30 ps before the partitions' sinks at
both corners, where the global route had them within 6 ps. That offset, the
channel region's early flops and the partition's own span make a flat
estimate of 548.2 - 378.7 = 170 ps. One shift of the top's shared chain by
30 ps on the extraction, as the ECO round's levelling makes, would bring it to
about 140 ps, and the channel arms (below) would remove the channel region's
26 ps below the next earliest root (404.4 ps). Setup and
hold were not repaired on this extraction. The hold misses come mostly
from the views: this build was repaired against the partition's tree-stage
views and measured against its routed ones.

Channel arms
------------

The same placement was given the tree again with the channel region split into
its four arms (variant regions2, CW, CE, CN and CS, 5 to 42 flops each), and
its global-route levelling and repair read the views of the partition rebuilt
by run record make_signoff_1, whose hand-off had meanwhile ended:

.. code-block:: text

   post_cts: repaired region clk_region_CN     41 sinks  SS mean  463.4 ps,  458.8 to  471.4
   post_cts: repaired region clk_region_CS     42 sinks  SS mean  462.6 ps,  458.2 to  469.0
   post_cts: grt      slow top sinks  6730, mean  477.6 ps,  446.2 to  498.5 ps
   post_cts: repaired slow top sinks  6730, mean  475.9 ps,  439.3 to  498.5 ps
   post_cts: repaired slow port registers  1163,  -14.6 to  +22.6 ps about the mean
   post_cts: repaired fast port registers  1163,  -24.2 to  +28.1 ps about the mean
   post_cts: repaired slow partition pins 174.0 175.0 175.3 174.3 ps, sinks' mean 468.6 ps, -7.3 ps against the top sinks
   grt_level: after hold repair: worst slack max -58.1, min -63.8, tns max -7983.6
   cell_mix: hold buffers 5699, area 424.7 um2 (8.09% of standard-cell area, limit 10.0%)

The top's own sinks now span 59 ps at SS on the global route. The rebuilt
partition's sinks lie 276.3 to 367.9 ps behind its pins, so the partitions'
sinks span 450.3 to 543.2 ps and the flat estimate is 543.2 - 439.3 = 104 ps:
the top's earliest sinks lie 11 ps before the partitions' earliest. Aimed at
the middle of the partitions' range (``TOP_REGION_TARGET`` of about 322 ps,
design review G2) instead of their mean, the top's sinks would move about
25 ps later and inside that range, and the flat skew would fall to the
partition's own span and the pins' 1.3 ps. Hold repair left one port endpoint
at -63.8 ps that it could not mend within the setup margin (RSZ-0064).

Not run or not judged: the first build's repairs read the views of the
partition's tree stage, not of its routed database; no ECO round, final
report, GDS or sign-off run was made on the routed regional top; the flat clock
report and flat timing were not run on it; ``ring_clk`` was not looked at.
No layout picture of the regional top was made, since the flow draws it in the
final report, which was not run; the README's picture is still the kept top of
run record top_eco_4.
