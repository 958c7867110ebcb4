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

The routed top with the regional clock tree after its ECO round (run record
top_region_2, flow commit `ad57fcb`): four partitions (abstracts, R0 in the
north row, MX in the south row), the order register files in the west strip's
corners, the lanes' logic in the west strip and the output stages in the east
strip. The partition's own picture is in the specification.

## Targets and results

Figures come from the runs recorded in `runs/` or from sign-off runs, named in
the last two columns with the commit of the RTL and flow that they ran on. The
RTL is the same in all of them (last changed in `59f7ce0`). The partition's
figures come from its rebuild by `make signoff` (run record make_signoff_1,
commit `5bc19bb`) and its release run on `ad57fcb`; the top's from the
regional-tree build of run record top_region_2, on the flow of `ad57fcb`, and
its sign-off run with `--record`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained workload | at least 4000 beats per kcycle | 4000 | sign-off bench (partition release run, top sign-off run) | `ad57fcb` |
| One-beat vertex latency | at most 11 cycles | 10 | sign-off bench | `ad57fcb` |
| Partition setup at SS, 943 ps, 5% OCV, 28 ps uncertainty | WNS at least 0 | +55.9 ps (sign-off) | make_signoff_1, release run | `5bc19bb`, `ad57fcb` |
| Partition hold at FF, 8 ps uncertainty | WNS at least 0 | +5.1 ps (sign-off) | make_signoff_1, release run | `5bc19bb`, `ad57fcb` |
| Partition clock and data slew | 60 ps (clock, TT), 320 ps (data) | pass (sign-off) | make_signoff_1, release run | `5bc19bb`, `ad57fcb` |
| Top clock and data slew | 60 ps (clock, TT), 320 ps (data) | `core_clk` passes; `ring_clk` 139.9 ps at TT on one gate's 18 registers, which have no tree; data: 41 pins over at SS (worst 452.0 ps), 3 at TT and FF (sign-off; the stock tree's top_eco_4 read 10 pins) | top_region_2 | `ad57fcb` |
| Top setup at SS | WNS at least 0 | -42.9 ps (sign-off, 54 endpoints, TNS -0.60 ns); the stock tree's top_eco_4 read -102.8 ps | top_region_2 | `ad57fcb` |
| Top hold at FF | WNS at least 0 | -12.5 ps on four `ring_clk` endpoints, -6.4 ps at TT; `core_clk` passes (sign-off) | top_region_2 | `ad57fcb` |
| Clock insertion, port to any sink | at most 595 ps | flat on final data, late arrival at SS: 554.0 ps at the top's flops, 505.2 ps at its register files, 564.4 ps at the partitions' flops and 568.1 ps at their register files (flat clock report with the corrected flat SPEF, design review C10) | top_region_2, top_region_4 | `ad57fcb`, `b26bd8a` |
| Clock skew across the core domain, flat | at most 100 ps | 110.2 ps at SS, 83.3 ps at FF (flat clock report with the corrected flat SPEF; 128.3 and 84.2 ps before it, design review C10) | top_region_2, top_region_4 | `ad57fcb`, `b26bd8a` |
| Port registers about the mean | within 47 ps | pass at SS, TT and FF (sign-off); the flow's own measure reads -11.7 to +18.6 ps at SS and -14.8 to +14.8 ps at FF (the stock tree's top_eco_4 read 65.8 ps) | top_region_2 | `ad57fcb` |
| Hold buffers | under 10% of standard-cell area | partition 2.43%, top 6.13%, delay cells counted (project script; the stock tree's top read 9.63%) | make_signoff_1, top_region_2 | `5bc19bb`, `ad57fcb` |
| SLVT share | at most 35% of cells | partition 14.5%, top 11.2% (routed) | make_signoff_1, top_region_2 | `5bc19bb`, `ad57fcb` |
| Partition utilization | 52% at the start, 1.4:1 portrait | 52% (core 100.1 x 140.1 um), 56.0% routed without fill | make_signoff_1 | `5bc19bb` |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.38% on VDD and 0.33% on VSS (sign-off over its M6 pins); top 1.25% on VDD and 1.04% on VSS from the declared bumps (sign-off) | release run, top_region_2 | `ad57fcb` |
| LVS | each partition, the top and flat | sign-off's lvs passes at both levels; flat LVS of the merged GDS passes, 178,654 nets and 629,163 pins (connectivity with cells as black boxes, project script) | release run, top_region_2 | `ad57fcb` |
| Cells | ceilings 46,000 and 24,000 | partition 33,423, top 22,358 at synthesis | make_signoff_1, top_place_2 | `5bc19bb`, `2117b5d` |
| Top die | the outline at RTL freeze, at most 87,350 um2 | 267.786 x 326.160 um (87,341 um2) | top_region_2 | `ad57fcb` |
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
- The top does not. Its database is the regional-tree build of run record
  top_region_2 after one ECO round. Its sign-off run (`--record`, the top's rows
  in `runs/signoff.csv`, 38 min 44 s) passes LVS, DRC, drop (1.25% on VDD,
  1.04% on VSS), routing, the RTL comparison, equivalence, power, gate-level
  simulation, mutants and the port registers' skew at every corner. It leaves
  the slack, clocks and electrical groups open:
  - setup: -42.9 ps at SS on 54 endpoints (TNS -0.60 ns);
  - hold: -12.5 ps at FF on four `ring_clk` endpoints;
  - `ring_clk` has no clock tree, with 139.9 ps of clock slew at TT on one
    gate's 18 registers (design review C6);
  - electrical: 41 data pins over the slew limit at SS, and one port without
    a buffer.
  The top's release run (`signoff run signoff/gso_top.toml --release`, same
  database, 36 min 1 s) gave SIGNOFF FAIL on the same three groups.
- The flat clock report fails at SS: 110.2 ps of skew against 100 ps on the
  same database (run record top_region_4, commit `b26bd8a`). The 128.3 ps
  that it read before came from the flat SPEF, which lost the coupling caps
  of the partitions' clock root nets (design review C10).
- The stock tree's kept top (run record top_eco_4, SIGNOFF OPEN at -102.8 ps
  of setup) no longer exists as a database. Its figures remain in the run
  records.

Later work, not signed off and not yet the kept top (flow `b4c2127`):

- The flow now builds the `ring_clk` tree (design review C6). A build with it
  (run record top_region_3, variant regions4) was routed with 0 violations,
  its ring sinks spanning 24 ps at SS on the tree step. Its ECO round (run
  record top_region_4, flow `4d9cf86`) gave -1.7 ps of setup and +4.2 ps of hold on the
  round's own estimate, but its detailed route stopped twice on a pin
  without access point (DRT-1231), a third attempt had not ended when this
  commit was made, and it has no sign-off run.
- Two further ECO rounds on the kept database (top_region_3, eco2 and eco3)
  brought the flow's final report to +0.8 ps of setup, no hold misses and
  66 slew pins, with hold buffers at 3.79% of the cell area. That database
  still has no `ring_clk` tree and has not been signed off.
- Levelling the partition's tree on the global route cut its spread there
  from 84.6 to 47.6 ps at SS (run record stream_tree_1, flow `b4c2127`), but a levelled
  partition routed and extracted spread 94.0 ps, no better than the kept
  one (run record stream_tree_2, flow `b4c2127`, design review C9): the tree's nets beside
  the register files take another route on each global route. The levelling
  stays off.

`signoff/pending` lists every open item with its figure.

RTL freeze: the RTL is frozen as of commit `59f7ce0`, its last change. No run
since then has called for an RTL change. Sign-off's comparison of the routed
partition with the RTL proves all 7,572 registers and 189 outputs, with the
memories mapped per entry before synthesis (`flow/gso_stream/synth_canonicalize.tcl`,
not an RTL change). A later change needs a reason from a report, a review or a
failing test. CI judges coverage from the freeze on.

Open, each in `signoff/pending` with its figure:

- Top setup, -42.9 ps at SS (run record top_region_2, flow `ad57fcb`). The worst paths run
  from the stream ready inputs into the output stages. On each, a hold buffer
  (HB4xp67, 124.5 ps) sits on the shared input net ahead of a 25-load clone,
  so every load pays the hold delay that one of them needed.
- The kept top's `ring_clk` has no tree (design review C6). This causes the
  clock-tree and clock-slew items and the top's four hold misses (-12.5 ps at
  FF). The flow builds the tree since `b4c2127`, but no top built with it has
  been signed off (run record top_region_3).
- 41 data pins are over the slew limit at SS after the ECO round, and the
  input `scan_in[1]` meets logic without a port buffer.
- The flat clock report gives 110.2 ps of skew at SS (83.3 ps at FF passes;
  run record top_region_4, commit `b26bd8a`). It reads late arrivals: the
  top's flops at 519.2 to 554.0 ps, the partitions' flops at 457.9 to
  564.4 ps and their register files up to 568.1 ps. The partitions' own
  span (about 97.6 ps flat) takes nearly the whole limit, so the top's tree
  cannot meet it alone. The gap against the flow's own measure is traced:
  the flat SPEF lost coupling caps on the clock root nets (33.8 ps, now
  fixed), the report takes late arrivals where the flow takes midway ones
  (9.4 ps), and the flow's partition latency is 3.0 ps short.
- Flat timing on both levels' final data fails (run record top_region_4,
  commit `b26bd8a`, on top_region_2's database). Func setup reads -27.1 ps at
  SS on the ring scan input into `u_stream1` (`scan_in[4]`), and -17.3 ps on
  a lane crossing (`u_broadcast.in_marker[4]` into `u_stream1`'s lane queue).
  Hold reads -247.4 ps at SS and -198.4 ps at FF on the ring output ports:
  their budget counts from the mean `ring_clk` arrival, which in flat timing
  takes in the partitions' ring flops at about 500 ps, far after the top's
  own ring registers (design review C6). The shift mode fails alike. The
  crossings' hold passes, worst +20.7 ps at FF.
- Not run: `make signoff` from a clean checkout to its end (run record
  make_signoff_1 stopped after the partition). It takes about 11 hours, more
  than one session.
- Passing own checks: hold-buffer area, SLVT share and utilization
  (`cell-mix`), the scan shift simulation through both chains of the
  partition's final netlist (7,556 flops), the four-state reset simulation,
  and flat LVS of the merged GDS. The scan shift simulation
  through all 10 chains of the top's final netlist (37,141 flops, 1 h 30 min
  in Icarus) passes too.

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
| `make top-eco`, `make top-eco-rounds` | an ECO round on the routed top with its extracted parasitics; the kept round (run record top_region_2), or with `TOP_CLOCK_TREE=stock` the stock tree's rounds 1, 3 and 4 (run records top_eco_1, top_eco_3, top_eco_4) |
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
