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

The routed top of the mended RTL before any ECO round (run record top_mend_1):
four partitions (abstracts, R0 in the north row, MX in the south row), the order
register files in the west strip's corners, the lanes' logic in the west strip
and the output stages in the east strip. The partition's own picture is in the
specification.

## Targets and results

Figures come from the runs recorded in `runs/` or from sign-off runs, named in
the last two columns with the commit that they ran on. Both levels were laid out
again from synthesis with the RTL of commit `0cfaf81` (the mends of one-cycle
resets, the `CONFIG` apply window and 64 primitive ends a lane): the partition
in run record stream_mend_1, the top in run record top_mend_1, each signed off
with `signoff run ... --record` on commit `5b692fd`, which holds the final
bench; the databases were built with the flow of commit `abdcb6c`. The flat
checks ran on `17f7ffd`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained workload | at least 4000 beats per kcycle | 4000 | stream_mend_1, top_mend_1 (sign-off bench) | `5b692fd` |
| One-beat vertex latency | at most 11 cycles | 10 | stream_mend_1, top_mend_1 (sign-off bench) | `5b692fd` |
| Partition setup at SS, 943 ps, 5% OCV, 28 ps uncertainty | WNS at least 0 | +2.3 ps (sign-off), against the port budgets measured on the routed top | stream_mend_1 | `5b692fd` |
| Partition hold at FF, 8 ps uncertainty | WNS at least 0 | +0.3 ps (sign-off) | stream_mend_1 | `5b692fd` |
| Partition clock and data slew | 60 ps (clock, TT), 320 ps (data) | pass (sign-off) | stream_mend_1 | `5b692fd` |
| Top clock and data slew | 60 ps (clock, TT), 320 ps (data) | clock slew passes, 55.6 ps at worst (sign-off); data: 550 pins over at SS (worst 483.8 ps), 24 at TT and 22 at FF | top_mend_1 | `5b692fd` |
| Top setup at SS | WNS at least 0 | -178.8 ps on 450 endpoints (sign-off), the core reset's fanout to the east strip | top_mend_1 | `5b692fd` |
| Top hold at FF | WNS at least 0 | -20.8 ps on 546 endpoints (sign-off), at the lane input registers | top_mend_1 | `5b692fd` |
| Clock insertion, port to any sink | at most 595 ps | flat on final data, late arrival at SS: 566.0 ps at the top's flops, 526.0 ps at its register files, 540.7 ps at the partitions' flops and 499.3 ps at their register files (flat clock report) | top_mend_1 | `17f7ffd` |
| Clock skew across the core domain, flat | at most 100 ps | 147.2 ps at SS, 96.0 ps at FF (flat clock report); the partition's own flops spread 111.1 ps behind its pin | top_mend_1 | `17f7ffd` |
| Port registers about the mean | within 47 ps | pass at SS, TT and FF, 44.8 ps at worst (sign-off) | top_mend_1 | `5b692fd` |
| Hold buffers | under 10% of standard-cell area | partition 1.89%, top 6.96%, delay cells counted (project script) | stream_mend_1, top_mend_1 | `357acfa` |
| SLVT share | at most 35% of cells | partition 19.9%, top 11.5% (routed) | stream_mend_1, top_mend_1 | `357acfa` |
| Partition utilization | 52% at the start, 1.4:1 portrait | 52% (core 107.1 x 149.9 um), 55.8% routed without fill | stream_mend_1 | `357acfa` |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.26% on VDD and 0.28% on VSS (sign-off over its M6 pins); top 1.16% on VDD and 1.20% on VSS from the declared bumps (sign-off) | stream_mend_1, top_mend_1 | `5b692fd` |
| LVS | each partition, the top and flat | sign-off's lvs passes at both levels; flat LVS of the merged GDS passes, 206,028 nets and 738,278 pins (connectivity with cells as black boxes, project script) | stream_mend_1, top_mend_1 | `5b692fd`, `17f7ffd` |
| DRC and routing | no class of error beyond a stock block's | DRC passes at both levels; the top's routing check is open on one M2 spacing marker (`in_data[669]` at `u_stream0`'s east edge) | stream_mend_1, top_mend_1 | `5b692fd` |
| Cells | ceilings 46,000 and 24,000 | partition 39,999, top 22,573 at synthesis | stream_mend_1, top_mend_1 | `0cfaf81` |
| Top die | no goal until the next RTL freeze | 280.854 x 345.600 um (97,063 um2), from the mended netlist at the partition's 52% outline | top_mend_1 | `5b692fd` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 and 20, partition 29 and 20 | CI sign-off run | `5b692fd` |
| Coverage | 90% of lines and branches | top 99.4% and 99.4%, partition 99.1% and 99.6% | CI sign-off run | `5b692fd` |

## Status

**Status: not signed off.** The partition signs off; the top does not.

- The partition of the mended RTL (run record stream_mend_1) gives SIGNOFF
  PASS on all 27 applicable groups, against port budgets taken from the
  routed top (Specification, Port budgets), with setup +2.3 ps and hold
  +0.3 ps.
- The top of the mended RTL (run record top_mend_1) is routed but has had no
  ECO round. Its sign-off run gives SIGNOFF OPEN: it passes 26 groups, LVS,
  DRC, drop and every clock check included, and leaves, each listed in
  `signoff/pending`:
  - slack open: setup -178.8 ps at SS on the core reset's fanout from the
    west strip to the output stages in the east strip; hold -20.8 ps at FF at
    the lane input registers;
  - electrical open: 550 data pins over the slew limit at SS;
  - routing open: one M2 spacing marker at `u_stream0`'s east edge.
- The ECO round that should mend them stopped twice on its own guard, which
  judges the round on its global route before the hour-long detailed route:
  with the regional round's settings it read -858.3 ps there, and without
  hold-buffer recovery and long-net repeaters -597.8 ps, against +1.0 and
  -17.1 ps on its own estimate. Hold buffers and repair buffers on wires of
  over 100 um carry slews of 0.8 to 1.6 ns on the global route (design
  review C11). The top's tree was also built for the partition's latency
  before the mends (294 ps at SS, now 257 ps).
- Flat timing fails inside the top (-178.8 ps setup, -55.2 ps hold at SS,
  -36.7 ps at FF), while every path across a partition boundary passes
  (setup at least 22.6 ps, hold at least 6.7 ps). The flat clock report
  fails at SS with 147.2 ps of skew, and the partition's own flops spread
  111.1 ps behind its pin, more than the limit by themselves.
- The routed top, before any ECO round, needs more than the partition's
  port budget on seven groups (Integration notes, Budgets).

`signoff/pending` lists every open item with its figure.

RTL: the mends of commit `0cfaf81` changed the RTL after its freeze at
`59f7ce0`, for the defects in Design review, rows D1 to D4. The outline goals
of the specification's limits are withdrawn until the next freeze, when the
outline of Specification, Sizes and margins becomes the goal.

Open:

- The top's ECO round, which must repair on real routes: the round's own
  estimate and its global route disagree by 600 to 1000 ps (design review
  C11). The worst setup path needs its own copy of the core reset register
  beside the east strip's output stages.
- The partition's tree: its flops spread 111.1 ps behind the pin. The lane
  input registers sit 43 ps before the mean at SS and 18 ps after it at FF,
  which also squeezes the lane inputs' setup and hold window.
- The top's regional tree aimed again at the new partition latency
  (`PARTITION_CLOCK_LATENCY` is 257 ps; `TOP_REGION_TARGET` still holds the
  earlier partition's 322 ps).
- Not run: `make signoff` from a clean checkout to its end. The partition
  and the top each ran from synthesis here, as `make stream-route
  stream-handoff` and `make top-final` with the stage fixes in the run
  records, and the partition's fourth ECO round was dropped from the target.
- Passing own checks: hold-buffer area, SLVT share and utilization
  (`cell-mix`), flat LVS of the merged GDS, the scan shift simulation
  through both chains of the partition's final netlist (8,906 flops) and
  through the top's ten chains (42,573 flops), and the four-state reset
  simulation.

Scripts kept from earlier layouts, outside the build and CI: the partition's
tree levelling on its global route (`flow/gso_stream/tree_level.tcl`, off by
default, run at `b4c2127`, run record stream_tree_1) and in its ECO round
(`flow/gso_stream/eco_level.tcl`, run at `e16772d`, run record
stream_tree_3), and the stock tree's ECO rounds (`TOP_ECO_2` to `TOP_ECO_4`
in `flow/gso_top/top.mk`, run at `b18b950` and `35eae49`, run records
top_eco_1 to top_eco_4).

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
| `make top-eco`, `make top-eco-rounds` | an ECO round on the routed top with its extracted parasitics; the regional round (run records top_region_5 and top_mend_1), or with `TOP_CLOCK_TREE=stock` the stock tree's rounds 1, 3 and 4 (run records top_eco_1, top_eco_3, top_eco_4). `make top-eco-script` runs the round's edits and global route alone and stops when setup on its global route reads below the floor; `make top-eco-judge` reads a saved round on its global route; `make top-eco-route` routes it from the guides of every net |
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
