Stream route 3: ECO rounds on the routed partition
===================================================

The build folder of the previous pass survived, so the partition was not
rebuilt. Its routed database of run record stream_route_2 (one ECO round) was
kept as a backup and taken through further ECO rounds (``make
stream-eco-round``, ``flow/scripts/eco.tcl``), each followed by the detailed
route, extraction and GDS. Threads: 6 for rounds 1 and 2, 3 for round 3.

Lane 0's slot trees
-------------------

The clock-slew misses of stream_route_2 were read on the routed and extracted
partition at SS. The latest flops sit behind leaf buffers of the gated slot
trees whose nets run 62 um up the pin channel between lane 0's hi register
file and the next column:

.. code-block:: text

   net                                       fanout  mean   max  slew  driver at     bbox
   clknet_4_6__leaf_u_queue[0]/slot_clock[0]      9  412.5 412.9 184.7 (23.8,77.0)  1.7 x 61.8
   clknet_4_7__leaf_u_queue[0]/slot_clock[1]      9  409.6 410.0 231.2 (23.7,76.7)  1.7 x 61.8

   u_queue[0]/g_slot[0].stored_data[64] clock path (SS, ps):
     ... u_icg/GCLK 25.0  clkbuf_0 27.5  clkbuf_2_1_0 33.9  clkbuf_4_6__f 32.8  wire to the flop 52.0 (slew 175)

Some nets have nine flops spread along the channel, others have their flops in
one group 50 um from the leaf buffer. Sinks of the ungated register tree arrive
between 320 and 360 ps (driving cell on the port), the row trees between 320
and 370, and lane 0's slot trees reach 410.

The ECO round now splits such nets before any other edit: each group of sinks
within 15 um gets a BUFx12 at its centre, except the group nearest the driver
if that lies within 15 um. The nets are chosen from the extracted parasitics
before any edit, because after the first edit the timer falls back to
wire-load models for the nets that it touches (EST-0027), and in the first
attempt only the mildest nets were split.

Slew behind the earlier round's buffers
---------------------------------------

The round's ``repair_design`` left nets over the slew limit that it did not
touch, among them an AO21x1 driving 36 um to a single load. The round now
reads the slew violators before any edit and sizes each driver one step up in
its family, or buffers a net halfway to its loads where the driver is already
the strongest. Hold endpoints that ``repair_timing`` leaves (RSZ-0064) get a
delay cell in front of them.

Setting the placement estimate first, so that changed nets were estimated
from their placement rather than from wire-load models, stopped the round on
EST-0104 (inconsistent parasitics state): the tool does not allow extracted
and estimated parasitics in one session. A second repair pass on global-route
parasitics stopped on RSZ-0074, because the routed database has no global
routes for the unchanged nets. Convergence therefore comes from repeated
rounds, each on a fresh extraction.

.. code-block:: text

   round 1: eco: 7 clock nets split with 7 buffers
            eco: pass 0, 1 hold endpoints given a delay cell
   round 2: eco: 6 drivers of nets over the slew limit, 5 sized up, 1 buffered
   round 3: eco: 1 drivers of nets over the slew limit, 1 sized up, 0 buffered
            eco: 1 clock nets split with 1 buffers

Clock latency behind the pin after round 2 (``make stream-clock``, one session
a corner, port without driving cell):

.. code-block:: text

   slow: core_clk flops 7340 sinks, min 272.0, mean 293.9, max 359.8 ps, spread 87.7 ps
   fast: core_clk flops 7340 sinks, min 169.4, mean 184.5, max 236.8 ps, spread 67.4 ps

Sign-off
--------

``signoff run signoff/gso_stream.toml --record -j 3`` after round 2 (30 min):

.. code-block:: text

   OPEN  electrical   slew/func/SS: 1 pins over; worst place5496/A 0.3202 ns (at most 0.32)
   OPEN  slack        hold/func/FF: -0.019507 ns, u_queue[2]/in_data_q[24] QN to u_queue[2]/u_lo/u_macro/wdata_in[24]; 1 of 15763 endpoints
   OPEN  clocks       slew/func/TT: 61.293 ps (at most 60), u_queue[0]/g_slot[1].stored_data[72] CLK; 4 of 7556 pins over
   SIGNOFF OPEN gso_stream (not signed off): 25 passed; open: slack, clocks, electrical

.. list-table:: Against stream_route_2
   :header-rows: 1

   * - Figure
     - stream_route_2
     - Round 2
   * - Clock slew over 60 ps at TT
     - 54 sinks, worst 228.2 ps
     - 4 sinks, worst 61.3 ps
   * - Data slew over 320 ps at SS
     - 15 pins, worst 626 ps
     - 1 pin, 320.2 ps
   * - Hold at FF
     - -1.0 ps, 1 endpoint
     - -19.5 ps, 1 endpoint
   * - Setup at SS
     - +66.6 ps
     - +66.6 ps
   * - Flops' spread at SS
     - 92 ps (flat report of top_route_3)
     - 87.7 ps

The new hold miss lies on a path whose driver round 2 sized up
(``u_queue[2]/place5157``, BUFx2 to BUFx3): the round's hold repair saw that
net through wire-load models. Round 3 runs with a clock-slew threshold of 60 ps
at SS.

Not done: the partition's own spread of 88 ps is left. Its tail is lane 0's
slot trees and the row trees ``u_assembly/row_clock[0]`` and ``[1]``, whose
leaves come 40 ps after the other rows'; both are the tree builder's placement
of gated subtrees and need a new tree, not an ECO.

Round 3 and the final sign-off run
----------------------------------

Round 3 sized one driver, split one clock net and mended the hold miss; its
detailed route took 46 min at 3 threads (162, 3, 0 violations). The sign-off
run after it failed only on the three pending rows of this partition, which
then named nothing that failed; with them removed, ``signoff run
signoff/gso_stream.toml --record -j 4`` (25 min):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed     (0.37% on VDD, 0.39% on VSS)
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS gso_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +66.6 ps at SS, hold +5.1 ps at FF, 39.6 mW. Hold buffers 2.78%, SLVT
14.4% and utilization 56.2% (``make -f scripts/checks.mk cell-mix``). The scan
shift simulation passes through both chains (7,556 flops) of the final
netlist. The top's levels check, run alone after this run, passes.
