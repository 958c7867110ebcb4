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

Sign-off
--------

The first run (``--record``) found four nets without full parasitics and could
not run power and drop: the scan-out port buffers that ``scan.tcl`` had named
``scan_out[0]_driver`` and ``scan_out[1]_driver`` came out escaped in the SPEF
and matched no instance. ``flow/scripts/rename_drivers.tcl`` renamed them (no
geometry changed), the final report, GDS and hand-off views were made again,
and sign-off ran in full a second time (``--record``), on 3 cores:

.. code-block:: text

   SIGNOFF FAIL gso_stream (not signed off): 22 passed; failed: rtl, routing, slack, clocks, electrical
   FAIL  routing   fail pending/*: nothing fails under the pending row gso_stream:routing: remove the row
   FAIL  slack     setup/func/SS: -0.027712 ns, u_queue[1]/read_pointer[0] to u_merge/merge_data[64]; 3 of 15791 endpoints miss
                   hold/func/FF: -0.019064 ns, u_queue[0]/read_data_q[38] to u_queue[0]/g_slot[0].stored_data[38]; 264 of 15765 endpoints miss
                   output_hold/func/FF: -0.009566 ns, u_out/out_data[89] to out_data[89]; 126 of 191 endpoints miss
   FAIL  clocks    slew/func/TT: 214.66 ps (at most 60), u_queue[0]/g_slot[2].stored_data[74]$_DFF_P_/CLK; 91 of 7557 pins over
   FAIL  electrical slew/func/SS: 112 pins over; worst u_queue[1]/u_lo/u_read_gate/u_icg/GCLK 0.452 ns (at most 0.32)
   FAIL  rtl       registers: 1634 of 7397 registers' next states differ from the RTL
   PASS  drc, lvs, parasitics, power (40.4 mW), ir (0.62%, 4.3 mV), gatesim, equiv, crossings, bench, coverage, mutants

The routing row was removed from the pending list after the run. The DRC deck
ran on 36 of the die's 165 windows (its sample). The crossings check had
failed in the first run on an entry for the shift mode, which sign-off does not
search; the entry is gone.

The slack, clock-slew and pin-slew misses sit in lane 0's queue and at the
register files' clock gates (ICGx1 driving a file's clock pin). The RTL
comparison's 27 registers with a counterexample are element [1] of each
queue's ``boundary_entry``, of ``u_merge.order_entry`` and of
``u_assembly.current_buffer``; the other 1,607 are unmatched. Equivalence of the
same netlist with synthesis and the gate-level simulation pass, so the
difference lies between synthesis and sign-off's reading of the RTL; it was not
diagnosed in this run.

ECO round
---------

``flow/gso_stream/eco.tcl`` read the final database with ``6_final.spef`` at
both corners and the constraints again (port budgets from the routed mean),
and found the same figures as sign-off (setup -27.7 ps, hold -19.1 ps, the same
slew list). repair_design inserted 24 buffers, setup repair resized 2 cells,
and hold repair inserted 588 hold buffers; 1,218 changed nets were routed again.
The detailed route stopped 9 minutes in, at 40% of its first iteration, with
DRT-1231 (``u_out/out_data[69]$_DFFE_PP_/SE`` has no access point), a pin of a
net that the round had not touched. Nothing of the round was written. The next
round has to route that net again too, or route every net again on its
guides.

Not run
-------

The ECO round to its end, the flat timing across both levels and the flat
clock report (the top has no final database yet).
