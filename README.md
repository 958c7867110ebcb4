# Jurua-GSO: geometry stream-output demultiplexer

`gso_top` sorts the vertex output of four shader-array lanes into four output
streams for one graphics processing cluster of a desktop GPU. The top registers
the lanes, keeps the dispatch order in four 64x64 register files, runs the lane
credits and hosts the register ring. Four instances of one hardened partition,
`gso_stream`, each queue one stream's beats per lane in eight 128x64 register
files, merge the lanes in API order, expand strips into lists and pack the
declared components into 128-bit beats. The target is ASAP7 at 943 ps
(1.06 GHz at SS, 0.63 V, 100 C).

<img src="doc/images/gso_top_route.png" alt="Routed top" width="260">

The routed top with the regional clock tree and its `ring_clk` tree after its
ECO round (run record top_region_5, flow commit `7730ce5`): four partitions (abstracts, R0 in the
north row, MX in the south row), the order register files in the west strip's
corners, the lanes' logic in the west strip and the output stages in the east
strip. The partition's own picture is in the specification.

## Targets and results

Figures come from the runs recorded in `runs/` or from sign-off runs, named in
the last two columns with the commit of the RTL and flow that they ran on. The
RTL is the same in all of them (last changed in `59f7ce0`). The partition's
figures come from its rebuild by `make signoff` (run record make_signoff_1,
commit `5bc19bb`) and its release run on `ad57fcb`; the top's from the
`ring_clk` tree build (variant regions4, run records top_region_3 to
top_region_5) after its ECO round, on the flow of `7730ce5`, and its sign-off
run with `--record`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained workload | at least 4000 beats per kcycle | 4000 | sign-off bench (partition release run; top sign-off run of top_region_5) | `ad57fcb`, `7730ce5` |
| One-beat vertex latency | at most 11 cycles | 10 | sign-off bench (partition release run; top sign-off run of top_region_5) | `ad57fcb`, `7730ce5` |
| Partition setup at SS, 943 ps, 5% OCV, 28 ps uncertainty | WNS at least 0 | +55.9 ps (sign-off) | make_signoff_1, release run | `5bc19bb`, `ad57fcb` |
| Partition hold at FF, 8 ps uncertainty | WNS at least 0 | +5.1 ps (sign-off) | make_signoff_1, release run | `5bc19bb`, `ad57fcb` |
| Partition clock and data slew | 60 ps (clock, TT), 320 ps (data) | pass (sign-off) | make_signoff_1, release run | `5bc19bb`, `ad57fcb` |
| Top clock and data slew | 60 ps (clock, TT), 320 ps (data) | clock slew passes for `core_clk` and `ring_clk` (sign-off); data: 294 pins over at SS (worst 1039 ps), 79 at TT, 23 at FF, and 15 pins over the capacitance limit (sign-off; top_region_2 read 41 pins at SS) | top_region_5 | `7730ce5` |
| Top setup at SS | WNS at least 0 | -50.3 ps (sign-off, 22 endpoints, TNS -0.47 ns); top_region_2 read -42.9 ps on 54 endpoints | top_region_5 | `7730ce5` |
| Top hold at FF | WNS at least 0 | -6.5 ps on 36 endpoints, -0.2 ps at TT on one (sign-off); top_region_2 read -12.5 ps on `ring_clk` | top_region_5 | `7730ce5` |
| Clock insertion, port to any sink | at most 595 ps | flat on final data, late arrival at SS: 548.4 ps at the top's flops, 492.1 ps at its register files, 565.3 ps at the partitions' flops and 569.0 ps at their register files (flat clock report) | top_region_5 | `7730ce5` |
| Clock skew across the core domain, flat | at most 100 ps | 101.8 ps at SS, 90.9 ps at FF (flat clock report; top_region_2 read 110.2 and 83.3 ps) | top_region_5 | `7730ce5` |
| Port registers about the mean | within 47 ps | pass at SS, TT and FF, 21.1 ps (sign-off) | top_region_5 | `7730ce5` |
| Hold buffers | under 10% of standard-cell area | partition 2.43%, top 5.92%, delay cells counted (project script) | make_signoff_1, top_region_5 | `5bc19bb`, `7730ce5` |
| SLVT share | at most 35% of cells | partition 14.5%, top 11.5% (routed) | make_signoff_1, top_region_5 | `5bc19bb`, `7730ce5` |
| Partition utilization | 52% at the start, 1.4:1 portrait | 52% (core 100.1 x 140.1 um), 56.0% routed without fill | make_signoff_1 | `5bc19bb` |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.38% on VDD and 0.33% on VSS (sign-off over its M6 pins); top 1.29% on VDD and 1.04% on VSS from the declared bumps (sign-off) | release run, top_region_5 | `ad57fcb`, `7730ce5` |
| LVS | each partition, the top and flat | sign-off's lvs passes at both levels; flat LVS of the merged GDS passes, 178,783 nets and 629,429 pins (connectivity with cells as black boxes, project script) | release run, top_region_5 | `ad57fcb`, `7730ce5` |
| Cells | ceilings 46,000 and 24,000 | partition 33,423, top 22,358 at synthesis | make_signoff_1, top_place_2 | `5bc19bb`, `2117b5d` |
| Top die | the outline at RTL freeze, at most 87,350 um2 | 267.786 x 326.160 um (87,341 um2) | top_region_5 | `7730ce5` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 and 20, partition 29 and 20 | CI sign-off run | `8898f4a` |
| Coverage | 90% of lines and branches | top 99.4% and 99.4%, partition 99.1% and 99.6% | CI sign-off run | `8898f4a` |

## Status

**Status: not signed off.** Release 1.0 (`doc/release.rst`) is made from the
best routed databases and says what is open.

- The partition signs off. The partition built again from a clean checkout by
  `make signoff` (run record make_signoff_1, commit `5bc19bb`) gave SIGNOFF
  PASS with setup +55.9 ps and hold +5.1 ps, and its release run
  (`signoff run signoff/gso_stream.toml --release`, commit `ad57fcb`, 21 min
  48 s) gave SIGNOFF PASS.
- The top does not. Its database is the `ring_clk` tree build (variant
  regions4, run records top_region_3 and top_region_4) after its ECO round,
  routed from the guides of every net (run record top_region_5, flow
  `7730ce5`). Its sign-off run (`--record`, the top's rows in
  `runs/signoff.csv`, 27 min 51 s) passes LVS, DRC, drop (1.29% on VDD,
  1.04% on VSS), routing, the RTL comparison, equivalence, power, gate-level
  simulation, mutants and every clock check, `ring_clk` included, with the
  port registers within 21.1 ps of the mean. It leaves two groups open:
  - slack: setup -50.3 ps at SS on 22 endpoints (TNS -0.47 ns), inside the
    top; hold -6.5 ps at FF on 36 endpoints;
  - electrical: 294 data pins over the slew limit at SS and 15 over the
    capacitance limit, behind buffers on long nets that the ECO round could
    not repair on its global route (design review C11).
  That run also failed the clocks group, only because `signoff/pending`
  still listed it. With the row gone, `signoff run signoff/gso_top.toml
  --only slack,clocks,electrical` on the same database passes clocks (16 of
  16 items) and leaves slack and electrical open.
- The kept top before it (run record top_region_2, no `ring_clk` tree) read
  -42.9 ps of setup, -12.5 ps of hold on `ring_clk` and 41 slew pins, with
  the clocks group open. Its database is kept beside the new one in the
  build folder; its release run (`--release`, flow `ad57fcb`) gave SIGNOFF
  FAIL on slack, clocks and electrical.
- The flat clock report fails at SS by 1.8 ps: 101.8 ps of skew against
  100 ps (90.9 ps at FF passes), on the final data of both levels (run
  record top_region_5). The top's flops span 511.0 to 548.4 ps, but the
  partitions' own span (467.2 to 565.3 ps, 97.6 ps) takes nearly the whole
  limit.
- Flat timing fails (run record top_region_5): func setup -50.3 ps at SS
  inside the top and -32.6 ps on the ring scan input into `u_stream1`
  (`scan_in[4]`); hold -8.7 ps at SS and -9.4 ps at FF; crossing hold
  -0.4 ps. The ring output ports, at -247.4 ps of hold on the top without a
  `ring_clk` tree, now pass.

Later work, not signed off:

- Levelling the partition's tree did not hold. Levelled on the global route
  (run record stream_tree_1, flow `b4c2127`) it spread 94.0 ps once routed
  (run record stream_tree_2, design review C9), and levelled on its own
  extraction in an ECO round it spread 99.1 ps and failed hold at FF
  (run record stream_tree_3, design review C12). With delay buffers alone
  the late branches raise the mean by 53 ps. The late branches (lane 0's
  slot trees, `u_queue[3]/u_lo`) must come earlier at their cause first.
- Two further ECO rounds on top_region_2's database (top_region_3, eco2 and
  eco3) brought the flow's final report to +0.8 ps of setup, no hold misses
  and 66 slew pins. That database has no `ring_clk` tree and has not been
  signed off.

`signoff/pending` lists every open item with its figure.

RTL freeze: the RTL is frozen as of commit `59f7ce0`, its last change. No run
since then has called for an RTL change. Sign-off's comparison of the routed
partition with the RTL proves all 7,572 registers and 189 outputs, with the
memories mapped per entry before synthesis (`flow/gso_stream/synth_canonicalize.tcl`,
not an RTL change). A later change needs a reason from a report, a review or a
failing test. CI judges coverage from the freeze on.

Open, each in `signoff/pending` with its figure:

- Top setup, -50.3 ps at SS, and hold, -6.5 ps at FF (run record
  top_region_5). The ECO round's second repair on global-route parasitics
  stopped on RSZ-0074 at its first net, so the round's figures on wire-load
  models (-1.7 ps, +4.2 ps) were never corrected on real routes.
- 294 data pins over the slew limit and 15 over the capacitance limit at SS.
- The flat clock report's skew, 101.8 ps at SS. The partitions' own span
  must come down; the top's tree cannot meet the limit alone.
- Flat timing on both levels' final data.
- Not run: `make signoff` from a clean checkout to its end (run record
  make_signoff_1 stopped after the partition). It takes about 11 hours, more
  than one session.
- Not run on top_region_5's database: the scan shift simulation through the
  top's 10 chains (1 h 30 min in Icarus). It passed on top_region_2's. The
  top's netlist changed only by the ECO round's buffers and sizing.
- Passing own checks: hold-buffer area, SLVT share and utilization
  (`cell-mix`) and flat LVS of the merged GDS on the final data of both
  levels, the scan shift simulation through both chains of the partition's
  final netlist (7,556 flops) and the four-state reset simulation.

## Using the repository

You need the tools of the `chip` machine: `signoff` (the project's sign-off
command; only its SIGNOFF PASS counts as signed off), OpenROAD with
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with `read_slang`, Verilator,
Icarus Verilog, KLayout and, for `make model`, Debian's `rumur`.

| Command | What it does |
|---|---|
| `make ci` | the test command (what `.ci/run` calls): bench, coverage, mutants and design checks of both levels; the partition through global placement with the flow's checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, then legalized for the floorplan and scan check; early sign-off of the placed partition and of the top's synthesized netlist |
| `make stream-place`, `make top-place` | one level through detailed placement |
| `make stream-ir` | the flow's static drop estimate of a partition stage |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off runs (with `--record`) and the project's own checks; it takes hours and runs outside CI |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make stream-route`, `make stream-eco`, `make stream-handoff` | the partition's detailed route, its ECO round on the routed database (`make stream-eco-round` for one more round), and its hand-off views (`make stream-handoff-views` without a new ECO round) |
| `make handoff` | the hand-off views of both levels, then sign-off's macros and levels checks on them |
| `make top-eco`, `make top-eco-rounds` | an ECO round on the routed top with its extracted parasitics; the kept round (run record top_region_5), or with `TOP_CLOCK_TREE=stock` the stock tree's rounds 1, 3 and 4 (run records top_eco_1, top_eco_3, top_eco_4). `make top-eco-script` runs the round's edits and global route alone and stops when setup on its global route reads below the floor; `make top-eco-judge` reads a saved round on its global route; `make top-eco-route` routes it from the guides of every net |
| `make top-budgets` | the partition's port budgets measured on the routed top, one corner a session; `scripts/budget_table.py` makes the integration notes' tables from them |
| `make top-route`, `make top-final` | the top's global route, its tree levelled again and repaired on global-route parasitics (`make top-grt-level`), the detailed route, then its final report and the GDS merged with the partition's (`make top-finish` alone) |
| `TOP_CLOCK_TREE=stock` | the top's stock tree (the builder's tree over all top sinks, levelled by delay chains) in place of the regional tree of the specification's clock plan, the default since run record top_region_2; `make top-routed-clock` reports a routed top's clock arrivals by root on its extraction |
| `make own-checks` | hold-buffer, SLVT and utilization figures, scan shift simulation, four-state reset simulation, flat timing, flat clock report, flat LVS |

Build products go to `build/`, which is not part of the repository.

## Documents

- `doc/interface.rst`: ports, protocols, registers and resets, the
  specification that the bench is written from.
- `doc/specification.rst`: the plan with its floorplan, clocking, budgets and
  derived sizes.
- `doc/design_review.rst`: the review findings and the test or run covering each.
- `doc/model.rst`, `doc/verification.rst`, `doc/integration.rst`.
- `doc/release.rst`: release 1.0, its sign-off runs and what is open.
- `runs/index.rst`: every flow run with its figures, and a record of each run
  that decided something.
