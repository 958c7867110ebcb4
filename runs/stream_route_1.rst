Partition route 1: first detailed route, GDS and full sign-off run
=================================================================

The four-column partition of run record stream_second_pass was routed in
detail from its globally routed database (8 threads), finished (density fill,
extraction, final report), streamed to GDS, and given its hand-off views: the
abstract, one timing view a session at SS and at FF from the routed database
with its extracted parasitics, the netlist, the SPEF, the constraints and the
GDS (``make stream-handoff``). ``signoff run signoff/gso_stream.toml --record``
then ran in full on it.

Detailed route
--------------

Violations after each iteration: 16,144, 2,680, 2,011, 112, 15, 3, 3, 0. It
took 2 h 20 min at 8 threads (17.2 GB at its peak); the first three
iterations, over the whole partition, took 27, 39 and 29 minutes. M6 over the
east register-file column (review item L4) routed without a violation left.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   cell_mix: standard cells 38879, area 5656.3 um2 (taps 93.9 um2 and fill 5490.1 um2 apart)
   cell_mix: LVT 12631, RVT 20583, SLVT 5665 (14.6% of cells, limit 35.0%)
   cell_mix: hold buffers 3360, area 265.7 um2 (4.70% of standard-cell area, limit 10.0%)
   cell_mix: core 14014.1 um2, macros 2247.2 um2, utilization 57.1%

Clock latency behind the pin
----------------------------

Measured on the routed database with its extracted parasitics, the pin driven
ideally as the timing views have it (``make stream-clock``):

.. code-block:: text

   corner slow: core_clk flops 7341 sinks, min 298.1, mean 343.2, max 474.2 ps, spread 176.1 ps
   corner fast: core_clk flops 7341 sinks, min 181.1, mean 212.0, max 334.0 ps, spread 152.9 ps

At global route the same measure gave a mean of 323.7 ps and a maximum of
348.7 ps at SS. The late flops are lane 0's queue slots
(``u_queue[0]/g_slot[*]``), whose gated slot trees run between the register
files: routed, a slot tree's leaf stage takes 40 to 69 ps where the global-route
estimate gave 16 to 19 ps, and the core tree's first gated stage
(``clkbuf_1_0__f_core_clk``, seven loads) takes 62 ps. Inside the macro
columns only M5 and M6 are free, and M6 over the east column is full (review
item L4), so these clock wires run long. The tree was built and balanced on
placement estimates, so the routed partition has 176 ps of spread at its flops.
