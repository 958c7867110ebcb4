Design review
=============

The plan was reviewed before any design work from the requirements and the plan
alone: concrete cases were worked through it step by step, its budgets were
recomputed, and only faults that a failing case could show were reported
(R1 to R14). A second review later worked six more cases
through the plan (S1 to S6). Findings of the runs that changed the plan (L1 to
L4) went through the same kind of review, L1 to L3 before the change and L4
right after it. Findings of the closure runs (C1 to C15; C1 to C5 changed the plan, C6 to C15
record where the flow or a project check fell short of it) were not given a separate review:
each row's failing case is the figure of the run that found it, and its fix is judged by the run named under Covered by.
The regional clock tree of the closure plan changed the architecture, so its
plan (Specification, Clock plan) was reviewed before it was built, from the
requirements and that plan alone, with cases worked against the kit's Liberty
at SS, TT and FF (G1 to G8). The review worked no case for ``ring_clk`` and
computed no hold-buffer area, since the plan gave no figure for either.
Defects found in the laid-out design (D1 to D6) were each mended at their cause
with a bench test that fails on the design before the mend. The mends changed
the plan in four places (``BOUNDARY_DEPTH``, the reset stages at the boundaries,
the apply rule of ``CONFIG`` and the partition's port budgets), and that change
was reviewed from the requirements and the two specifications alone (H1 to H4).
Each fix below is written into Interface or
Specification, and into the flow where it concerns the layout. A bench run is
named by its plusargs, and a sign-off check by its group.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 32 23

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - With stream 0 held off, partition 0's queue of lane L fills inside
       primitive R, and later primitives already taken on other lanes wait behind
       R forever in streams 1 to 3. Data taken before its order entry can never be
       merged once the order memory is full.
     - serious
     - A lane takes a primitive's beats only after its order entry has been
       accepted. Each entry reserves room for a primitive of
       ``MAX_PRIMITIVE_BEATS`` in the lane's queue of every partition, in API
       order, and the unused room returns at the primitive's end.
     - ``model/gso_order.m``, ``test=holdoff``, ``test=order_late``
   * - R2
     - A ``CONFIG`` write lands while 60 beats are queued, and strip tracking,
       assembly and gather switch at different primitives, so one primitive is
       tracked with 4 beats a vertex and assembled with 2.
     - serious
     - A captured configuration stays pending until the partition has held no
       primitive for eight cycles and is then applied at once. No new reservation
       is made meanwhile (``config_ready``), and reserved primitives still start.
     - ``test=config``
   * - R3
     - A reset of one domain alone leaves the ring and core copies of the
       configuration different, and an update sent during a core reset is lost.
     - serious
     - The core copy is never reset. A flag that core reset clears makes the ring
       node resend its whole configuration, and no reservation is made until
       every partition reports ``config_ready`` (see S5 and S6).
     - ``test=core_reset``, ``test=ring_reset``
   * - R4
     - With ``scan_en`` and ``test_mode`` registered at the partition boundary, the
       partition shifts a cycle late, the two flops sit on a chain, and case
       analysis does not reach the partition's scan muxes and clock gates.
     - serious
     - Both ports are exempt from the boundary-register rule and are buffered
       straight to the scan enables and clock-gate test enables.
     - scan shift simulation, timing in ``shift`` mode (early and full runs)
   * - R5
     - With the rule "take at hop 0, else decrement", a write to the node at hop 2
       leaves its target at hop 0 and is taken again by every later node.
     - serious
     - Every node decrements ``hop`` modulo 8 on every word and acts only on a
       word that arrives with ``hop`` of 0.
     - ``test=config`` (a distinct ``SCRATCH`` value in each node, read back)
   * - R6
     - A partition output registered at both ends with a two-entry skid buffer in
       the top turns each slot over once in 4 cycles, so a stream emits half a
       beat a cycle and the workload reaches about 2,000 beats per kcycle.
     - serious
     - Registered paths between the levels are credit based with receive buffers
       that cover the round trip. The top's output stage has
       ``OUTPUT_STAGE_DEPTH`` entries against a round trip of about 5 cycles.
     - ``test=workload``, ``test=list64``
   * - R7
     - A one-beat vertex that is not the last of its primitive, or has a partial
       mask, waits for the primitive's end and misses the 11-cycle latency.
     - serious
     - A beat leaves as soon as it is complete, a partial beat is flushed when no
       next dword is ready, and a late end follows as a beat with ``keep`` of
       0000. The bench compares dword sequences with primitive ends.
     - ``test=latency``
   * - R8
     - A shader invocation that emits nothing has an order entry but no way to end
       on its lane, so every merge waits on it and all four streams deadlock.
     - serious
     - An end-only beat closes the primitive and reaches every partition as a
       marker. It is marked by ``laneN_empty`` (see S4), not by cut with eop.
     - ``test=random,seed=1``, ``test=random,seed=2``, ``model/gso_order.m``
   * - R9
     - ``VAB_COUNT`` of 3 sustains about 3,000 beats per kcycle on triangle lists
       of four-beat vertices, and 4 holds only with next-cycle buffer reuse.
     - minor
     - The chosen value must hold the rate (4 with next-cycle reuse, or 5), so 3
       cannot be chosen. The accepted range of the requirement stays.
     - ``test=workload`` at the default ``VAB_COUNT``
   * - R10
     - Eight 33.6 um macros in a column pair are 134 um tall against a core of
       123 um.
     - serious
     - Three columns of 3, 3 and 2 in the west half, pins east with a pin channel
       each, and each lane's two macros next to each other.
     - floorplan check in CI, first partition floorplan and placement run
   * - R11
     - A partition latency taken after its clock tree stage differs from the
       routed block by about 40 ps, which breaks the 20 ps match, the flat skew
       and fast-corner hold on the crossings.
     - serious
     - The latency comes from the routed and extracted partition. Views are
       written one corner per session from an SDC without ``set_driving_cell``,
       the top's branches are rebalanced after each partition re-route, and the
       crossings keep 20 ps of hold margin (Specification, Port budgets).
     - flat timing script and flat clock report after each partition change,
       timing
   * - R12
     - The kit's Liberty already charges about 5.7 mW per macro, and sign-off
       adds the stated power on top, so 2.5 and 1.2 mW would be analysed as about
       8.3 and 6.9 mW.
     - serious
     - The flow uses a run-time copy of the macro views without internal power,
       and sign-off adds exactly the stated power per macro. Macro clocks are
       gated by their enables.
     - power, ir (both levels), per-macro power in the run record
   * - R13
     - The cell ceilings locked at twice the estimates let the size check pass a
       netlist three times the estimate.
     - serious
     - No change. The ceiling guards against gross growth only, because synthesis
       settings alone move the count by half. ``VAB_COUNT`` and the cell-count
       record hold the planned size, and the design is neither padded nor cut.
     - size, cell count at each level's first synthesis in the run record
   * - R14
     - A partition hold budget taken from the setup-worst placement is about 32 ps
       early at the 1,056 west-column input flops, which then need 2 to 3 hold
       buffers each in the top.
     - minor
     - The minimum delays come from the hold-worst placements (west-column
       inputs, east-column outputs), and the west column's input hold delay comes
       from placing the broadcast copies.
     - hold-buffer, Vt and utilization script at every top placement and at
       sign-off
   * - S1
     - A ring reset while lane 0 is inside a 12-beat primitive starts a reload
       that waits for the partition to empty, while the primitive waits for the
       lane to reopen. A held-off stream 0 causes the same wait.
     - serious
     - A started primitive is always taken to its end. A pending configuration
       only blocks new starts, and it is applied once the partition has drained.
     - ``test=ring_reset``, ``test=holdoff``
   * - S2
     - With lengths of 12, 24 and 36 beats dispatched to lanes in turn, starting
       primitives in API order idles a lane behind a busy one, and the workload
       reaches about 3,430 beats per kcycle.
     - serious
     - Reservations are made in API order at order acceptance, and lanes then
       start their reserved primitives independently. ``MAX_PRIMITIVE_BEATS`` is
       36, so the open and next reservations fit beside the backlog, and a longer
       primitive is truncated and counted.
     - ``test=rate_mixed``, ``model/gso_order.m``, ``test=random,seed=1``
   * - S3
     - With 24-beat primitives and each lane rotating its streams, the markers
       queued behind streaming data on one lane cost every stream 9 cycles in 96,
       or about 3,660 beats per kcycle.
     - serious
     - Each lane queue keeps primitive ends in a boundary FIFO of
       ``BOUNDARY_DEPTH`` entries with its own read side and its own credits, so
       the merge retires marker-only primitives of any lane at one a cycle.
     - ``test=rate_markers``, ``model/gso_merge.m``
   * - S4
     - A last vertex beat with cut and eop set was read as an end-only beat, so the
       last vertex lost a beat and its triangle was dropped. The workload's own
       primitives end this way.
     - serious
     - A new lane input ``laneN_empty`` marks an end-only beat. Cut with eop on a
       vertex's last beat is a normal vertex, and eop always ends the strip.
     - ``test=workload``, ``test=random,seed=1``, ``test=random,seed=2``
   * - S5
     - The top could not tell when each partition had applied its reloaded
       configuration, so a partition whose crossing finished late could track its
       first vertices with an undefined configuration.
     - serious
     - Each partition drives a registered ``config_ready``, and the top makes new
       reservations only while all four are high.
     - ``test=core_reset``, ``test=ring_reset``, ``test=config``, four-state reset
       simulation
   * - S6
     - A core reset shorter than a ``ring_clk`` period is never seen by the ring,
       which then sends no reload, and the lanes stay closed until a ring reset.
     - serious
     - Core reset clears a "configuration captured" flag in each partition that
       only a capture sets. The ring side resends whenever it sees the flag clear
       with no handshake in progress.
     - ``test=core_reset`` (a pulse of about 3 ns)
   * - L1
     - Configuration gating primitive starts deadlocks: a later primitive started
       on lane 0 holds a partition while an earlier reserved one waits on lane 1
       for ``config_ready`` (found by the message model and by the partition's
       directed test).
     - serious
     - ``config_ready`` gates new reservations. Reserved primitives still start.
     - ``model/gso_order.m``, directed case 1 of ``test=config``
   * - L2
     - Four M6 bands spread over the partition's height, with its west pins in its
       top 56 um: the top's first global route overflowed 2,534 times, 1,074 on M6,
       because only one and a half bands met the pins.
     - serious
     - One band of a third of the core height along the partition's north edge,
       over its west pins, with the stream outputs inside it (mirrored in the
       south row).
     - top global route (run record top_place_2), the floorplan check in CI
   * - L3
     - With one band, the partition's rows inside it have no M6 supply strap and
       reach their straps through 47 um of M5: the flow's estimate of static drop
       is about 10% against the partition's 1%.
     - serious
     - Eight M6 supply strap pairs in 1 um gaps of the band, 6.784 um apart, with
       the band made taller by the gaps so that its free tracks stay a third of the
       core height. The top's buses route between the pairs.
     - the flow's drop estimate (``make stream-ir``, run record stream_second_pass),
       signoff ir of the partition, the floorplan check in CI
   * - L4
     - The partition's three-high register file columns reach 101.9 um, 15.4 um
       into the band: the lo files' pins there face the hi column, which blocks M2
       and M4, while the band blocks M6, so detailed routing stalled at 22 to 46
       violations beside them.
     - serious
     - Four columns of two (68.3 um) in the west half, with 5.508 um pin channels.
       The review found M6 over the east column full to its last track for the
       west columns' nets (438 nets on about 440 tracks a macro row), with the
       rest crossing between the files and the band. The plan's drop text said
       four gaps where there are eight (corrected).
     - the floorplan check in CI (register files below the band), global route of
       run record stream_second_pass, detailed route of run record
       stream_route_1 (no violation left after eight iterations)
   * - C1
     - The top's grid with M8 and M9 straps of the first pass and M5 at 5.4 um in
       the strips dropped 4.24% on VDD and 3.00% on VSS at sign-off against 2%
       (run record top_route_3). Split by layer group, the M8/M9 mesh carried
       nearly all of the mean drop, and single-cut stacks beside clock buffers
       the local part.
     - serious
     - M8 and M9 straps of 2.0 um every 6.0 um for each rail and M5 every 2.7 um,
       derived in Specification (power grid); the band's M6 tracks stay free.
     - signoff ir of the top (run record top_route_4: 1.72% VDD, 1.27% VSS)
   * - C2
     - Scan chains stitched by clock-net group without regard to their ports: the
       top's worst setup path ran from ``scan_in[0]`` on the west edge to a chain
       head in the east strip, -198.4 ps at the functional period (run record
       top_route_3), and chain 0 was 39.7 mm long.
     - serious
     - Each chain is an open path from its ``scan_in`` pin to its ``scan_out`` pin:
       clock-net groups are cut into pieces of at most 400 flops and ordered by
       nearest neighbour with 2-opt, and no chain ends on a port-fed
       synchronizer.
     - signoff slack and crossings of the top, the scan shift simulation through
       every chain of both levels (run record top_route_4)
   * - C3
     - The top's order register files were clocked through ICGx1 gates, about
       390 ps of slew at their clock pins (run record top_route_3).
     - moderate
     - The gates are ICGx4 (``flow/scripts/regfile_gates.tcl``).
     - signoff clocks of the top (clock slew at TT)
   * - C4
     - The top's tree, levelled to 22 ps at the tree step, spread from 401 to
       529 ps at SS on the routed wires (run record top_route_4): port registers
       63.6 ps from the mean against 47 ps, and 711 hold misses at FF between
       far leaves. Tree nets from the die's middle ran 138 to 144 um to the west
       strip with up to 399 ps of slew (run record top_eco_1).
     - serious
     - The ECO round levels the routed tree on extracted parasitics
       (``flow/gso_top/eco_level.tcl``): long tree nets get a repeater halfway,
       with its effect on the leaves behind it predicted from the measurement,
       then leaves are raised with delay buffers or lowered by taking the
       tree's delay buffers out, and the top's tree is shifted against the
       partitions' trunk. The regional tree that the closure plan asks for has
       not been built.
     - signoff clocks of the top, the flat clock report (run records top_eco_1
       and top_eco_2)
   * - C5
     - Select and enable nets of the output stages reached their 128 loads
       through up to eleven slew buffers in series (383 ps), strung by
       ``repair_design`` at global route; the setup repair there stopped on
       GRT-0229 and the ECO round's buffer removal left them (run records
       top_route_4 and top_eco_1).
     - serious
     - The ECO round takes such chains out on the paths that miss setup and
       gives the loads a two-level tree by location (``flow/scripts/eco.tcl``,
       ECO_CHAIN_SLACK).
     - signoff slack of the top (run record top_eco_2)
   * - C6
     - With the regional tree the tree builder is given only the regions' root
       nets and the gated nets (``-clk_nets``), so it builds no tree on
       ``ring_clk``, which the clock plan gives a small tree of its own. Its
       177 sinks hang on six buffers of the builder's net repair, the four
       partition pins on one BUFx24 in the die's middle, and the crossings
       from the top's ring registers and the ring scan input into the
       partitions missed hold at FF by up to 232 ps at the tree step, until
       hold repair delayed them (run record top_region_2).
     - moderate
     - The tree step takes the partitions' ``ring_clk`` pins off the net and
       hangs them on a trunk of their own along the central channel, puts
       every other ``ring_clk`` load behind one root at its centroid
       (``clk_ring_top``), and gives the tree builder that root's net and the
       destination gate's net. The root is then delayed so that the top's
       ring registers land on the partitions' ring flops (the pins' mean plus
       214 ps at SS and 146 ps at FF, make_signoff_1).
     - signoff clocks and slack of the top, flat timing's ring output ports
       (run record top_region_3)
   * - C7
     - The partition's tree builder balances its branches on placement
       estimates, which fall 33 to 122 ps short of the extraction, most on
       the branches whose wires detour round the register files. The kept
       partition's flops spread 84.6 ps at SS on its global route and
       91.6 ps extracted, against the 45 ps that the flat skew leaves it (run
       record stream_tree_1).
     - serious
     - ``flow/gso_stream/tree_level.tcl`` levels the built tree on the global
       route before repair (``TREE_LEVEL``): 47.6 ps on the global route. It
       is off by default until a partition built with it is routed and
       signed off.
     - the flat clock report (not yet run on a levelled partition)
   * - C8
     - The ECO round repaired slew before hold, and timed the nets that it
       changed with no wire. The second regional round on top_region_2's
       database took out 1,900 hold buffers and put in 438, and its routed
       result read 113 slew pins at SS (818 ps worst), among them delay cells
       that hold repair had put in front of five D pins (528 ps).
     - moderate
     - The round repairs slew again after hold repair (``flow/scripts/eco.tcl``),
       and a further round on the routed result repairs on its extraction.
     - signoff electrical of the top (run record top_region_3)
   * - C9
     - The levelling of C7 held only on the one global route that it was
       judged on. The partition built with it (variant tree3) read 32.4 ps of
       flop spread at SS on the tree step's route, 80.2 ps on the flow's
       global route and 94.0 ps extracted, since the tree nets beside the
       register files take another route on each global route (7.1 um on
       average, 54 um on ``clknet_3_1_0_core_clk_regs``), and the clock port
       net moved off M2 and M3 (run record stream_tree_2).
     - serious
     - None yet. The tree's nets must be routed first and held, or kept out
       of the signal congestion round the register files by a layer range and
       a non-default rule, and the levelling judged on those routes.
       ``TREE_LEVEL`` stays off.
     - the flat clock report, once a partition with held clock routes is built
   * - C10
     - The flat SPEF that the flat checks build named the nodes of a
       partition net joined to a top net after the partition's net, inside
       the top net's section. The timer kept their ground caps and dropped
       their coupling caps, so the clock root nets ``clk_column0`` and
       ``clk_column1`` lost about 30 fF each, and the flat clock report put
       the partitions' flops 33.8 ps early at SS. On top_region_2's database
       the report read 128.3 ps of skew at SS, and reads 110.2 ps with the
       fix (run record top_region_4).
     - serious
     - ``scripts/spef_stitch.py`` numbers those nodes as nodes of the top
       net, after the top's own. This also moves every joined boundary net
       in flat timing.
     - the flat clock report and flat timing (run record top_region_4)
   * - C11
     - The ECO round placed each long-net repeater halfway between driver
       and loads and timed the changed nets on wire-load models. On regions4,
       518 of its 527 repeaters fell inside a partition and legalization moved
       them 33.6 um on average. The round read -1.7 ps of setup, its global
       route -1411.3 ps and the routed result -1205.8 ps, with slews to
       2.8 ns (run record top_region_5).
     - serious
     - Repeaters go on a clear site along the path or not at all, and the
       round is judged on its global route and stops ahead of the detailed
       route below -30 ps (``flow/scripts/eco.tcl``, ``TOP_ECO_REGIONS``).
       The repair on the global route that should follow stopped on
       RSZ-0074 and is open.
     - the regions4 round on its global route (run record top_region_5)
   * - C12
     - Levelling the routed partition's tree by moving slot buffers up one
       level hung each moved BUFx8 on its slot gate's short output net, so
       slot 3's leaves came 57 to 67 ps later where the plan had them 30 ps
       earlier. The flops spread 99.1 ps at SS against 91.6 ps, and hold at
       FF failed at -22.1 ps (run record stream_tree_3). With delay buffers
       alone the late branches set the top of the window and the mean rises
       53 ps, past what the 595 ps insertion limit leaves.
     - serious
     - Moves are off (``ECO_LEVEL_MOVE_SPAN``). The late branches (lane 0's
       slot trees, ``u_queue[3]/u_lo``) must come earlier at their cause
       before any levelling can hold the mean. On the mended partition the
       cause was one long tree net (C14).
     - the partition's clock report (run record stream_tree_3)
   * - C13
     - The ECO round timed every net that it made on its pins alone
       (EST-0027), and every net whose pins it changed on the extraction of
       the net before the change. On the routed top of run record top_mend_1
       the round read +1.0 ps of setup and its global route -858.3 ps, with
       hold buffers driving wires of over 100 um at up to 1.5 ns of slew.
       With new nets estimated from placement but changed nets still
       extracted, the routed round left the partitions' output nets at up to
       856 ps of slew, since they had taken over the loads of hold buffers
       that the round took out.
     - serious
     - The round estimates from placement every net that it makes or whose
       pins it changes, and keeps the extraction for the rest
       (``ECO_NEW_NET_ESTIMATE=placement``, ``flow/scripts/spef_drop.py``); it
       edits with no global route open and routes every net globally once
       after legalization. Long nets that cross a partition still detour to
       its M6 band, which the placement estimate does not see: open.
     - the top's ECO rounds (run record top_mend_1)
   * - C14
     - The mended partition's flops spread 111.1 ps behind its pin at SS, more
       than the 100 ps flat skew limit alone (run record stream_mend_1). Lane
       0's slot 2 gate drove its first tree net to four buffers 60 um away,
       65.5 ps after the net's driver, and its 77 flops came 40 ps after every
       other flop; no other tree net took more than 31.7 ps.
     - serious
     - The ECO round splits every tree net whose farthest sink comes more
       than 40 ps after its driver, in groups within 25 um
       (``STREAM_ECO_CLOCK_WIRE``, ``flow/scripts/eco.tcl``): 61.9 ps of
       spread at SS and 49.2 ps at FF.
     - ``make stream-clock`` (run record stream_mend_2)
   * - C15
     - Flat timing failed hold at the top's ring input registers by 29.1 ps
       at SS where the top's own sign-off passed (run record top_mend_1). The
       ring ports' budgets count from the mean arrival at the ring
       registers: flat, that mean is set by the partitions' 864 ring flops;
       at the top, whose partitions are timing views, by its own 195. The
       top's ring registers stood 78.2 ps after the partitions' ring flops at
       SS and 16.9 ps at FF, since the tree step had levelled them on
       global-route estimates (+47.3 and -10.0 ps).
     - serious
     - The top's ECO round levels ``ring_clk`` too: it shifts the top's ring
       registers against the partitions' ring flops to equal and opposite
       offsets at SS and FF by the delay buffers in front of
       ``clk_ring_top`` (``flow/gso_top/eco_level.tcl``), so that both means
       coincide within the offset.
     - flat timing (run record top_mend_2)
   * - G1
     - The routed partition's sinks span 272 to 360 ps behind its clock pin at SS.
       With one partition pin at 150 ps and another at 165 ps, which the 15 ps pin
       budget allows, the earliest partition sink reads 422 ps and the latest 525 ps.
       The flat skew is then 103 ps before any top sink is counted, 3 ps over the
       100 ps limit.
     - serious
     - The budget is now the sum (Specification, Clock plan): the pins equal
       within 12 ps, every top sink inside the partitions' range. The
       partition's own span stays the open item of the closure plan.
     - the flat clock report
   * - G2
     - The matching rule solves one chain per region for equal and opposite offsets.
       If the trunk and region trees scale about 0.63 from SS to FF, as the routed
       partition's 185 and 294 ps means do, and the delay buffers 0.55, every
       region lands late at SS. For WN with a 110 ps tree at the middle target
       (466 ps), the solution is 303 ps of chain (156 ps shared and 147 ps of its
       own), and WN's mean reads 483 ps at SS, 17 ps late. A WN sink 40 ps after that
       mean passes the tree step and reads 523 ps, 13 ps after the partitions' latest
       sink at 510 ps, so the flat skew is 101 ps with equal pins. At the default
       target (444 ps) the early side fails instead. EN with a 140 ps tree lands at
       449 ps, and a sink 40 ps early reads 409 ps, 13 ps before the partitions'
       earliest sink at 422 ps (101 ps again). The plan's 44 ps of room on either
       side leaves out these offsets, 5 to 17 ps in this case.
     - serious
     - The region target is a setting (``TOP_REGION_TARGET``), the region
       report gives each region's mean, earliest and latest sink at SS and FF,
       and the tree step is judged on every top sink lying inside the
       partitions' range.
     - the tree step's region report, the flat clock report
   * - G3
     - The order register files' clock pins are disconnected before the tree is
       built and hung on the register tree afterwards, yet their gates are also said
       to become subtrees of their region. Re-hung behind its gate, a macro clock pin
       (25 fF in the kit's Liberty, about 28 fF with its wire) is driven by
       ``ICGx1_ASAP7_75t_R`` alone. That stage takes 180 ps at SS and gives a slew
       of 246 ps at TT and 399 ps at SS. With the gate's clock pin on a WN leaf at
       the 444 ps mean, the macro pin reads 624 ps, 29 ps over the 595 ps insertion
       limit and 202 ps after the partitions' earliest sink. Its slew breaks the
       60 ps clock slew limit at TT and the macro's own 227 ps maximum transition.
     - serious
     - The top's order register files stay behind their ICGx4 gates, which
       hang on their region's tree (Specification, Clock plan); the rule for
       disconnected macro pins belonged to the partition.
     - signoff clocks and electrical of the top, the flat clock report (top SRAMs)
   * - G4
     - The output stages' gates become subtrees of EN and ES, but the plan does not
       say where a gate hangs in its region tree, and no leaf may get a delay chain.
       One entry of 133 flops behind ``ICGx1_ASAP7_75t_R`` and two ``BUFx12f`` takes
       136 ps at SS behind the gate's clock pin (one buffer instead gives 73 ps of
       slew at TT, over the 60 ps limit). If the gate hangs at a leaf, its entries
       arrive 136 ps after the stage's ungated flops. EN's gated entries, most of
       its sinks, then read 210 + 140 + 136 = 486 ps with no chain at all, 42 ps
       past the default target, and no chain can pull them in. Where a gated flop
       drives ``streamK_data`` and an ungated one ``streamK_valid``, the two port
       registers lie 136 ps apart and cannot both be within 47 ps of any mean.
     - serious
     - Gates with a tree of their own are roots of their own, fed by the trunk
       and matched at their clock pin (``flow/gso_top/region_roots.tcl``); at the
       tree step their entries lie within 3 ps of each other.
     - the tree step's region report, signoff clocks of the top
   * - G5
     - The shared chain is placed "at the clock pin that every region shares". If
       it is built on the pin's net ahead of the partition trunk, the partitions take
       it too. With the 110 ps that the plan gives it, the partition pins arrive at
       260 ps and the latest partition sink at 620 ps, 25 ps over the 595 ps limit.
       With the 156 ps that the two-corner solution needs at the middle target, it
       reads 666 ps.
     - moderate
     - The partition trunk has its own root at the pin, and the shared chain
       drives only ``clk_top_root`` (Specification, Clock plan).
     - signoff clocks of the top (latency), the flat clock report
   * - G6
     - Specification, Clock plan still budgets about 200 ps from a partition clock
       pin to its sinks. From it, the top's branch may take 595 - 200 = 395 ps and
       the top's sinks are placed about 200 ps after the pins, and the flat skew is
       aimed at 60 ps with about 30 ps per tree. The routed partition reads 272 to
       360 ps (mean 294 ps). A branch of 395 ps puts a partition's latest sink at
       755 ps, 160 ps over the limit. Top sinks 200 ps after the pins sit 94 ps
       before the partitions' mean, against the 20 ps mean budget. No tree gives
       60 ps of flat skew while one partition alone spans 88 ps.
     - moderate
     - The budget table now gives the routed partition's figures and a pin
       budget of at most 210 ps.
     - signoff clocks of the top, the flat clock report
   * - G7
     - The regions are aimed at the partitions' sink mean or middle, but hold on the
       lane broadcast and the crossing outputs rests on the partition's boundary
       registers, whose latency the plan does not give. At FF the partition's sinks
       span 169 to 237 ps behind its pin. At the default target WN's FF mean comes
       out at 266 ps (pin 94 ps, plus 185 ps, less its 13 ps offset). A broadcast
       copy on a leaf 25 ps early (the 40 ps window at SS, scaled by 0.63) launches
       at 241 ps, and an input register at the partition's late end captures at
       331 ps. The 90 ps of skew plus 8 ps of uncertainty must then be covered by
       hold delay on every lane bit into that partition, far beyond the 20 ps hold
       margin that the plan keeps on the crossings.
     - moderate
     - None yet: the crossings' hold is left to repair and is judged in flat
       timing at FF; the boundary registers' latencies are not yet in the
       port budgets.
     - flat timing at FF (hold on the crossings), the hold-buffer area script
   * - G8
     - Each root is placed at the centroid of its region's clock loads and fed along
       x first and then y. The channel region is a cross. With 60% of its loads in
       the north column channel near y = 240 um and 40% in the row channel near
       x = 80 um, the centroid is (115, 209) um, inside ``u_stream0`` (x = 30 to
       132 um, y = 169 to 311 um), where no top cell can stand. A margin region whose
       loads centre at x = 60 um gets a feeder that leaves the central channel at
       x = 60 um and climbs 155 um over ``u_stream0``, where its repeaters cannot be
       placed. Unrepeated, that run adds about 108 ps of wire delay at the kit's
       clock-wire estimate (0.051 kohm and 0.145 fF a micron), against the 175 ps
       planned for the whole path to the MN root.
     - moderate
     - The margins' feeders climb the column channel first. The channel
       region's root fell in the row channel at (123.9, 162.9) um in the first
       build; a root inside a partition is not yet moved.
     - the tree step's region report (root positions and arrivals)
   * - D1
     - A core reset pulse that one rising edge samples gives a one-cycle
       internal reset. ``laneN_ready``, ``streamK_valid`` and ``order_ready`` were
       held low by the early reset stage alone, so their first value after it came
       from the state before the reset. Lane 0 then took the rest of a primitive as
       a new one without a reservation, a stream sent a beat from before the reset,
       and ``order_ready`` stayed low past the fifth edge. A transfer captured on
       the partition's last reset edge was acted on after it, so partition 0 never
       emptied and no configuration applied again.
     - serious
     - The three outputs are held through both reset stages, ``order_ready`` is
       released on the edge that clears the order buffer, and the partition's
       boundary capture registers are ignored for one cycle after its reset too.
     - ``test=core_reset`` (cases ``reset_pulse_lane``, ``reset_pulse_output``,
       ``reset_pulse_order`` and ``reset_pulse_random``)
   * - D2
     - A ring reset pulse that one ``ring_clk`` edge samples left one edge between
       the top's two ring reset stages, so a word already in ``u_stream3`` left
       ``ring_out`` at its normal time, and a word captured on a partition's reset
       edge was passed on after the reset.
     - moderate
     - The late ring reset stage is set from the first cycle of reset, and the
       partition's ring input register is cleared by its ring reset.
     - ``test=ring_reset`` (case ``ring_reset_pulse``)
   * - D3
     - ``CONFIG`` was applied in the cycle in which a reserved primitive's first beat
       sat in a lane queue's input register. That beat was tracked with the old
       ``beats_per_vertex`` and assembled with the new, and stream 1 emitted a
       four-beat vertex of one lane beat and three stale buffer slots.
     - serious
     - The value is applied only while the partition is idle in the apply cycle
       as well as in the eight before it.
     - ``test=config`` (cases ``config_window`` and ``config_window_partition``)
   * - D4
     - With stream 0 held and one-beat primitives on the four lanes in turn, the
       order port stopped after 80 entries, because every reservation took one of
       16 primitive ends of its lane in every partition.
     - moderate
     - ``BOUNDARY_DEPTH`` and the top's boundary credits go from 16 to 64 a lane,
       so 256 primitives spread over the lanes are in flight before
       ``order_ready`` falls.
     - ``test=holdoff`` (cases ``holdoff`` and ``in_flight``)
   * - D5
     - The partition was signed off against its floorplan estimates of the port
       budgets (170 ps in, 130 ps out), which the routed top broke by up to
       670 ps.
     - moderate
     - One budget per interface group from the routed top's worst instance, with
       10 ps of margin, in the partition's constraints and sign-off configuration
       (Specification, Port budgets).
     - sign-off's timing group on the partition
   * - D6
     - The two rate runs failed only below 3950 beats per kcycle, under the
       4000 of the sustained-workload goal.
     - minor
     - Both runs fail below 4000.
     - ``test=rate_mixed``, ``test=rate_markers``
   * - H1
     - Four lanes of 64 ends of 6 bits add 1,152 flops a partition. At the outline
       rule (52%, 1.4:1) the partition and the top grow past the die goals of the
       previous freeze (14,550 and 87,350 um2).
     - serious
     - The outline is derived from the mended netlist by the same rule, and it
       is the die goal from the freeze at the mends on: 16,610 and 97,070 um2
       (Specification, Sizes and margins).
     - the floorplan check in CI, sign-off's layout groups
   * - H2
     - With a held stream and all primitives on lane 0, 64 ends fill lane 0's
       boundary store and two more entries wait at the port, so 66 are in
       flight, not 256. With lanes in the API order 0, 0, 1, 2, 3 the count is
       162.
     - moderate
     - Stated as the bound in Interface, Dispatch order: each lane holds at most
       ``BOUNDARY_DEPTH`` primitives in flight behind a held stream, and 256 are
       reached with primitives spread evenly over the lanes.
     - ``test=holdoff`` (case ``in_flight``, lanes in turn)
   * - H3
     - A word taken by the top on the third ring edge after the rise was taken to
       reach ``u_stream0``'s input register while its later ring reset still
       clears it, and so be lost.
     - none
     - No fault: the word passes the top's input register and the top node's
       output register, and reaches ``u_stream0`` one edge after the partition's
       last reset edge, for a long pulse and for a one-edge pulse.
     - ``test=ring_reset`` (a word in the first cycle after the reset, and case
       ``ring_reset_pulse``)
   * - H4
     - A primitive with its first beat for stream K, 20 beats for other streams and
       its last beat for K leaves partition K with nothing queued for 20 cycles,
       so a pending value was taken to apply between its two beats.
     - none
     - No fault in the design: a lane queue counts as busy while a primitive that
       has reached it is open, so the partition is not idle. Interface,
       Configuration now says that such a primitive counts as held.
     - ``test=config`` (cases ``config`` and ``config_window``)
