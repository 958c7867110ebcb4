Partition route 2: per-entry memories, ICGx4 register-file gates, ECO round
============================================================================

The machine had been replaced, so the partition was built again from the
committed files, from synthesis to GDS, at commit ``ed54e8b`` and after
(flow changes in ``e2e0c3a`` and the commit that adds this record). Threads: 8
for every stage.

Synthesis
---------

``flow/gso_stream/synth_canonicalize.tcl`` (SYNTH_CANONICALIZE_TCL) maps the
small memories one register per entry and keeps every register's encoding
before synthesis. Run record stream_route_1 named the cause of the RTL
comparison's miss: Yosys had widened ``boundary_entry`` and ``order_entry`` and
recoded ``current_buffer`` one-hot, so that netlist registers carried RTL names
over other contents. The netlist now has ``boundary_entry[0][0]`` and so on,
and ``current_buffer`` stays binary. Cells: 33,431 (33,479 before).

Placement and tree
------------------

.. code-block:: text

   Setup (slow and fast): WNS 97.0 ps, TNS 0.0 ps
   Hold (slow and fast): WNS 2.8 ps, TNS 0.0 ps
   Utilization: 52.0% of a 100.062 x 140.130 um core
   pre_cts: 16 register-file clock gates made ICGx4 and set beside their clock pins
   [INFO RSZ-0032] Inserted 758 hold buffers.

Global route
------------

The first global route stopped in its incremental route after slew repair:

.. code-block:: text

   [ERROR GRT-0183] Net clknet_0_u_queue\[3\]\/slot_clock\[0\]: heap underflow during 3D maze routing.

``flow/gso_stream/global_route.tcl`` now takes the tree's non-default rule off
the clock nets before the route (85 nets; double spacing, which sign-off does
not judge). The second run took 14 min 27 s without overflow: slew repair 56
buffers on 32 nets, setup +6.1 ps after repair, and hold repair found 852
endpoints at -70.1 ps (lane 0's slots, ``u_queue[0]/g_slot[1]``) and ended at
+5.0 ps with 97 buffers.

Clock latency behind the pin on the global route (``make stream-clock
STREAM_CLOCK_STAGE=5_1_grt STREAM_CLOCK_SPEF=``, one session a corner):

.. code-block:: text

   slow: core_clk flops 7340 sinks, min 271.4, mean 288.6, max 371.9 ps, spread 100.5 ps
   fast: core_clk flops 7340 sinks, min 166.1, mean 180.6, max 264.6 ps, spread  98.5 ps

The RTL comparison ran on this database alone (``signoff run ... --only rtl
-D layout=5_1_grt``, its own ``--out``):

.. code-block:: text

   ports      the same port bits as the RTL
   outputs    189 of 189 outputs proved equal to the RTL
   registers  7572 of 7572 registers' next states proved equal to the RTL
   clocks     7556 of 7556 registers' clocks and edges proved equal to the RTL
   resets     7556 of 7556 registers' resets and sets proved equal to the RTL
   macros     1168 of 1168 macro inputs proved equal to the RTL

So the 1,607 unmatched registers of stream_route_1 had the same cause as the 27
counterexamples, and the pending row ``gso_stream:rtl`` was removed.

Detailed route
--------------

Violations after each iteration: 13,973, 1,960, 1,491, 51, 12, 6, 0, in
1 h 07 min at 8 threads (15.4 GB at its peak), against 2 h 20 min in
stream_route_1.

ECO round
---------

``make stream-eco`` on the final database with its extracted parasitics at
each corner (``flow/gso_stream/eco.tcl``):

.. code-block:: text

   eco: before
   worst slack max 21.5
   worst slack min -0.7
   [INFO RSZ-0034] Found 26 slew violations.   (worst u_merge/_2024_/A2 368.5 ps)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 55 endpoints with hold violations.
   eco: 70 new or resized cells to legalize
   eco: wires of 491 nets on 70 new or resized cells and their neighbours destroyed

The detailed route of the round (``eco_route.tcl``, first attempt) ended
without DRT-1231: violations 2,169, 122, 49, 5, 5, 0. Then the final report
and the GDS ran again on the result.

.. code-block:: text

   cell_mix: standard cells 37233, area 5529.1 um2 (taps 93.9 um2 and fill 5624.8 um2 apart)
   cell_mix: LVT 12539, RVT 19347, SLVT 5347 (14.4% of cells, limit 35.0%)
   cell_mix: hold buffers 1773, area 152.8 um2 (2.76% of standard-cell area, limit 10.0%)
   cell_mix: core 14021.7 um2, macros 2247.2 um2, utilization 56.1%

Hand-off
--------

``make stream-handoff-views`` (the clock report and the views of the routed,
extracted partition, one session a corner):

.. code-block:: text

   slow: core_clk flops 7340 sinks, min 272.0, mean 293.8, max 365.3 ps, spread 93.3 ps
   fast: core_clk flops 7340 sinks, min 169.4, mean 184.5, max 254.6 ps, spread 85.1 ps

Routing added 5.2 and 3.9 ps to the global route's means; the top was
balanced to 308 and 198 ps (run record top_route_3), 14.2 and 13.5 ps over
these.

Sign-off
--------

``signoff run signoff/gso_stream.toml --record -j 3`` on the routed partition
after the ECO round (41 minutes):

.. code-block:: text

   PASS  lock placement grid size structure design lvs crossings equiv rtl macros parasitics
   PASS  corners routing power ir bench constrained exceptions sdc coverage gatesim drc mutants
   OPEN  electrical   slew/func/SS: 15 pins over; worst u_queue[0]/_4670_/A 0.6262 ns (at most 0.32), u_queue[0]/wire7439/Y 0.6166 ns
                      capacitance/func/SS: 1 pins over; worst u_queue[0]/wire7439/Y 26.43 fF (at most 23.04)
   OPEN  clocks       slew/func/TT: 228.19 ps (at most 60), u_queue[0]/g_slot[1].stored_data[74]$_DFF_P_/CLK; 54 of 7556 pins over
   OPEN  slack        hold/func/FF: -0.001001 ns (at least 0), scan_in[0] to u_node/u_status_cdc/hold[10]$_DFF_P_/SI; 1 of 15763 endpoints miss
   figures: setup_slack_ns=0.066634 hold_slack_ns=-0.001001 power_mw=39.624 synth_cells=33423 cell_area_um2=5529.1
   SIGNOFF OPEN gso_stream (not signed off): 24 passed; open: slack, clocks, electrical

Against stream_route_1: setup from -27.7 ps to +66.6 ps, hold from -19.1 ps on
264 endpoints (and -9.6 ps at 126 outputs) to -1.0 ps on one, slew from 112
pins to 15, clock slew from 91 sinks to 54 (worst 214.7 to 228.2 ps), the RTL
comparison from 1,634 failing registers to none, hold buffers from 4.70% to
2.76%.

A second ECO round was started on a copy of the routed partition and stopped
before its detailed route, to leave the cores to the top. Its log shows why
one round leaves slew behind: after ``global_route -start_incremental`` the
repair reads no parasitics for the changed nets and falls back to wire-load
models (``EST-0027``), so it counted the 626 ps net as mended with two buffers,
and hold repair stopped at -0.9 ps (RSZ-0064). The round needs placement or
global-route estimates for the changed nets before its repair, which is not
done.

Lane 0's slot trees (``u_queue[0]/g_slot[*]``) in the channels between the
register files keep the clock-slew miss: ICGx4 gates at the register files and
stronger leaf buffers did not remove it.
