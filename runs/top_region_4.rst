Top region 4: the ring clock tree's ECO round, and the flat SPEF's clock roots
=============================================================================

This record takes the ``ring_clk`` tree build of run record top_region_3
(variant regions4) through its ECO round, and corrects the flat SPEF that the
flat timing and flat clock report read (design review C10).

The ECO round on regions4
-------------------------

The round ran with the regional settings (``make top-eco-rounds
TOP_VARIANT=regions4``: hold-buffer recovery at 10 ps, slew repair with a 20%
margin, repeaters on data nets over 60 um, a 10 ps setup margin, the tree
levelled on the extraction) at 8 threads, and its detailed route at 13.

.. code-block:: text

   post_cts: routed   slow top sinks  6730, mean  493.4 ps,  453.2 to  540.1 ps
   post_cts: routed   slow port registers  1163,  -40.2 to  +46.8 ps about the mean
   post_cts: routed   slow ring sinks 195, mean  423.6 ps,  417.6 to  444.3 ps; ... top ring sinks +56.1 ps against the partitions' ring flops
   post_cts: routed   fast ring sinks 195, mean  243.0 ps,  238.5 to  251.6 ps; ... top ring sinks -3.7 ps against the partitions' ring flops
   eco_level: 4 leaves raised with 4 delay buffers, 5 lowered by 10, 0 late leaves short of delay buffers to remove
   eco: before                        worst slack max -103.5, min -21.3, tns max -12746.6
   eco: 797 of 3384 hold buffers to take out, each leaving at least 10 ps of hold slack
   eco: 527 long nets given a repeater
   eco: after hold repair and slew repair   worst slack max -1.7, min 4.2
   eco: wires of 7848 nets on 1917 new or resized cells and their neighbours destroyed

The round is far larger than those on top_region_2's database (3,726 nets
there), mainly through the 527 repeaters on long data nets. Its incremental
global route took 72 minutes on one thread, and its detailed route ran two
iterations (1,406 violations left) in 1 h 17 min before it stopped on
DRT-1231 at ``u_broadcast.in_data\[2041\]$_DFF_P_/D``. The retry that should
have routed that cell's nets again named no cell, because make expanded the
``$_`` in the flop's name. The pins now go to the retry through a file, and the
retry finds the cell by its database name (``Makefile``,
``flow/scripts/eco_route.tcl``).

The route was then run again with that cell's nets routed anew (``make
top-eco-route TOP_VARIANT=regions4``, 13 threads). It reached 1,399
violations after two iterations in 55 minutes and stopped on DRT-1231 again
in the third, at ``u_out3/g_entry\[2\].stored\[100\]$_DFF_P_/SI``. The next
attempt, with both cells' nets routed anew, started at 19:26 and was still in
its first iterations when this record was written. Each attempt repeats the
whole route, about an hour, before it reaches the pin that stops it, so the
round has no final database, no final report and no sign-off run yet. A
round of this size needs the pins without access point found before the
route (by the router's pin-access pass, ``pin_access``, on the saved round),
not one a try.

The flat SPEF's clock roots (design review C10)
-----------------------------------------------

The gap between the flat clock report and the flow's own measure (45.6 ps
against 84.8 ps between the top's flops and the partitions', run record
top_region_2) was traced in sessions at SS on top_region_2's database. The
top's 6,722 flops read the same arrivals, early and late, in the flat session
and in the top's own session, to 0.0001 ps. The whole difference sat on the
partitions' side:

- The flat SPEF joins each partition net that reaches a pin to the top net
  there, and named the joined nodes after the partition's net
  (``u_stream1/core_clk:15``) inside the top net's section. The timer kept
  those nodes' ground caps and dropped their coupling caps, so
  ``clk_tap_column1`` drove 25.3 fF where the partition views give 55.3 fF,
  and the partitions' flops came 33.8 ps early. ``scripts/spef_stitch.py``
  now numbers those nodes as nodes of the top net, after the top's own.
- The flat report takes late arrivals and the flow's measure midway ones.
  That accounts for 9.4 ps, about 7 ps of it because early and late take the
  low and high ends of the Liberty pin capacitance ranges.
- The flow takes the partition's latency as 294 ps (run record
  stream_route_2), where the kept partition measures 297.0 ps (-3.0 ps).
  The flow's default is left as it is, so that it still rebuilds the
  databases on record.
- 1.0 ps is left, between the flow's lumped pin load and the distributed
  wire.

.. list-table:: Flat clock report on top_region_2's database (``make clock-report``), SS
   :header-rows: 1

   * - Stitch
     - Top's flops (ps)
     - Partitions' flops (ps)
     - Partitions' register files (ps)
     - Skew (ps)
   * - before
     - 519.2 to 554.0
     - 425.7 to 525.7
     - not recorded
     - 128.3
   * - numbered under the top net
     - 519.2 to 554.0
     - 457.9 to 564.4
     - 478.3 to 568.1
     - 110.2

At FF the corrected report reads 83.3 ps of skew and passes. Every joined
boundary net moves in flat timing as well.

.. list-table:: Flat timing on top_region_2's database (``make flat-timing``), func mode
   :header-rows: 1

   * - Stitch
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Crossing hold at FF (ps)
   * - before
     - -39.2 (``u_broadcast.in_marker[4]`` into ``u_stream1``)
     - -209.4
     - -167.3
     - +2.7
   * - numbered under the top net
     - -27.1 (``scan_in[4]`` into ``u_stream1``'s status crossing); the lane
       crossing reads -17.3
     - -247.4
     - -198.4
     - +20.7

The boundary nets now carry their coupling, which slows the scan input into
``u_stream1`` and moves the partitions' ring flops about 40 ps later, so the
ring output ports' hold, counted from the mean ``ring_clk`` arrival, reads
worse on this top, which has no ring tree. The lanes' crossing gains from the
later partition clock.
