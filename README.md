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

The routed top of the mended RTL after its ECO rounds (run record top_mend_2):
four partitions (abstracts, R0 in the north row, MX in the south row), the order
register files in the west strip's corners, the lanes' logic in the west strip
and the output stages in the east strip. The partition's own picture is in the
specification.

## Targets and results

Figures come from the runs recorded in `runs/` or from sign-off runs, named in
the last two columns with the commit that they ran on. Both levels were laid out
again from synthesis with the RTL of commit `0cfaf81` (the mends of one-cycle
resets, the `CONFIG` apply window and 64 primitive ends a lane) in run records
stream_mend_1 and top_mend_1, and their routed databases then went through
further ECO rounds and a Vt swap: the partition in run record stream_mend_2
(flow of commit `8bd2967`, against the port budgets of commit `7d23925`), the
top in run record top_mend_2 (flow of commits `8bd2967` to `627e1c2`). Both
were signed off with `signoff run ... --record`, the partition on commit
`2807d30` and the top on `627e1c2`, and the project checks ran on the same
data.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained workload | at least 4000 beats per kcycle | 4000 | stream_mend_2, top_mend_2 (sign-off bench) | `2807d30`, `627e1c2` |
| One-beat vertex latency | at most 11 cycles | 10 | stream_mend_2, top_mend_2 (sign-off bench) | `2807d30`, `627e1c2` |
| Partition setup at SS, 943 ps, 5% OCV, 28 ps uncertainty | WNS at least 0 | +5.2 ps (sign-off), against the port budgets of Specification, Port budgets | stream_mend_2 | `2807d30` |
| Partition hold at FF, 8 ps uncertainty | WNS at least 0 | inside the partition and at its inputs, passes; at the stream outputs -20.7 ps on 134 of 191 (-8.6 ps at TT) against the -47 ps output minimum (sign-off) | stream_mend_2 | `2807d30` |
| Partition clock and data slew | 60 ps (clock, TT), 320 ps (data) | pass, clock slew 44.0 ps at worst (sign-off) | stream_mend_2 | `2807d30` |
| Top clock and data slew | 60 ps (clock, TT), 320 ps (data) | clock slew passes, 55.9 ps at worst (sign-off); data: 86 pins over at SS (worst 492.1 ps), 76 at TT, 73 at FF, on nets that cross a partition and on the output stages' test enables | top_mend_2 | `627e1c2` |
| Top setup at SS | WNS at least 0 | -16.3 ps on 24 endpoints (sign-off), at the `streamK_ready` inputs' head registers in the worst paths | top_mend_2 | `627e1c2` |
| Top hold at FF | WNS at least 0 | +4.7 ps (sign-off); hold passes at every corner | top_mend_2 | `627e1c2` |
| Clock insertion, port to any sink | at most 595 ps | flat on final data, late arrival at SS: 476.4 ps at the top's flops, 425.5 ps at its register files, 495.3 ps at the partitions' flops and 506.0 ps at their register files (flat clock report) | top_mend_2 | `627e1c2` |
| Clock skew across the core domain, flat | at most 100 ps | 89.7 ps at SS, 84.1 ps at FF (flat clock report); the partition's own flops spread 61.9 ps behind its pin | top_mend_2 | `627e1c2` |
| Port registers about the mean | within 47 ps | pass at SS, TT and FF, 20.9 ps at worst on `core_clk` and 25.9 ps on `ring_clk` (sign-off) | top_mend_2 | `627e1c2` |
| Hold buffers | under 10% of standard-cell area | partition 1.77%, top 4.02%, delay cells counted (project script) | stream_mend_2, top_mend_2 | `2807d30`, `627e1c2` |
| SLVT share | at most 35% of cells | partition 20.0%, top 12.9% (routed) | stream_mend_2, top_mend_2 | `2807d30`, `627e1c2` |
| Partition utilization | 52% at the start, 1.4:1 portrait | 52% (core 107.1 x 149.9 um), 55.8% routed without fill | stream_mend_2 | `2807d30` |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.26% on VDD and 0.28% on VSS (sign-off over its M6 pins); top 1.11% on VDD and 1.12% on VSS from the declared bumps (sign-off) | stream_mend_2, top_mend_2 | `2807d30`, `627e1c2` |
| LVS | each partition, the top and flat | sign-off's lvs passes at both levels; flat LVS of the merged GDS passes, 203,692 nets and 733,606 pins (connectivity with cells as black boxes, project script) | stream_mend_2, top_mend_2 | `2807d30`, `627e1c2` |
| DRC and routing | no class of error beyond a stock block's | DRC and routing pass at both levels | stream_mend_2, top_mend_2 | `2807d30`, `627e1c2` |
| Cells | ceilings 46,000 and 24,000 | partition 39,999, top 22,573 at synthesis | stream_mend_1, top_mend_1 | `0cfaf81` |
| Die | at most 16,610 um2 (partition) and 97,070 um2 (top), the outline goals | 109.242 x 152.010 um (16,606 um2) and 280.854 x 345.600 um (97,063 um2); sign-off's goals pass at both levels | stream_mend_2, top_mend_2 | `2807d30`, `627e1c2` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 and 20, partition 29 and 20 | CI sign-off run | `5b692fd` |
| Coverage | 90% of lines and branches | top 99.4% and 99.4%, partition 99.1% and 99.6% | CI sign-off run | `5b692fd` |

## Status

**Status: not signed off.** Neither level gives SIGNOFF PASS; every open
item is listed in `signoff/pending` with its figure and cause.

- The partition (run record stream_mend_2) gives SIGNOFF OPEN: 27 groups
  pass, and slack is open on the stream outputs' hold. Its port budgets
  follow the rule of Specification, Port budgets (maxima plus 10 ps, minima
  minus 10 ps, from the routed tops of run records top_region_5 and
  top_mend_1), and the stream outputs cannot meet the -47 ps output minimum
  with the 811 ps maximum: the same path takes 102 ps at SS and 47 ps at FF,
  and its 5 ps of setup at SS leaves no room for the 21 ps that hold wants
  at FF. Its flops spread 61.9 ps behind its pin at SS (design review C14).
- The top (run record top_mend_2) gives SIGNOFF OPEN: 26 groups pass, hold
  at every corner, routing, DRC, LVS, drop and every clock check included,
  and three are open:
  - slack: setup -16.3 ps at SS on 24 endpoints, at the `streamK_ready`
    inputs' head registers in the worst paths reported;
  - electrical: 86 data pins over the slew limit at SS, on nets that cross
    a partition and detour to its M6 band, and on the output stages' test
    enables;
  - levels: the partition's own verdict is OPEN.
- Flat timing passes hold everywhere, inside each level and across every
  boundary. It fails setup at SS inside the top, -28.4 ps at the
  `streamK_ready` inputs' head registers, and across one boundary, -4.7 ps
  from `scan_in[4]` into `u_stream1` in func mode, where the top's sign-off
  with the partition's timing view passes. The flat clock report passes:
  89.7 ps of skew at SS and 84.1 ps at FF.

RTL: the mends of commit `0cfaf81` changed the RTL after its freeze at
`59f7ce0`, for the defects in Design review, rows D1 to D4, and the RTL is
frozen again there. The outline goals of the specification's limits are in
force (Specification, Sizes and margins).

Open:

- The `streamK_ready` inputs: each enables its head register's 133 bits
  through a fanout tree within the input budget, and the budget counts from
  a reference register's late arrival against the head register's early
  arrival. Closing them needs a register on the ready path (a change of
  Interface) or a shorter fanout.
- The stream outputs' hold against the partition's -47 ps output minimum
  (above).
- Flat setup from `scan_in[4]` into `u_stream1` (above).
- The slew on nets that cross a partition: the round's placement estimate
  sees half of their routed wire, since they detour to the partition's M6
  band, and no repeater site lies over the partition.
- The repair on the ECO round's global route stops on RSZ-0074 at one net
  (design review C11), and the trunk shift of the top's tree moves in steps
  of one delay buffer (about 19 ps at SS), coarser than the shifts that the
  levelling asks for (11 to 12 ps in the last two rounds).
- Not run: `make signoff` from a clean checkout to its end. The partition
  and the top each ran from synthesis here, as `make stream-route
  stream-handoff` and `make top-final`, then their ECO rounds and Vt swaps one
  at a time in variant folders (run records stream_mend_1, stream_mend_2,
  top_mend_1 and top_mend_2); `make stream-eco` and `make top-eco-rounds`
  chain those rounds, but neither was run as one target.
- Passing own checks on the kept data: hold-buffer area, SLVT share and
  utilization (`cell-mix`), flat LVS of the merged GDS, the flat clock
  report, the scan shift simulation through both chains of the partition's final
  netlist (8,906 flops) and through the top's ten chains (42,573 flops; the
  top before its Vt swap, which changed only cells' Vt flavors), the four-state reset
  simulation, and the budget derivation check (`budget-check`).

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
| `make ci` | the test command (what `.ci/run` calls): the port budgets against their rule; bench, coverage, mutants and design checks of both levels; the partition through global placement with the flow's checks for unconstrained endpoints, unmatched constraints, illegal macros and unconnected supplies, then legalized for the floorplan and scan check; early sign-off of the placed partition and of the top's synthesized netlist |
| `make stream-place`, `make top-place` | one level through detailed placement |
| `make stream-ir` | the flow's static drop estimate of a partition stage |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off runs (with `--record`) and the project's own checks; it takes hours and runs outside CI |
| `make model` | the Murphi models of the ordering protocol (outside CI) |
| `make stream-route`, `make stream-eco`, `make stream-handoff` | the partition's detailed route, its ECO rounds on the routed database and the Vt swap for the last setup misses (`make stream-eco-round` for one more round, `make stream-eco-vt` for the swap alone; run records stream_mend_1 and stream_mend_2), and its hand-off views (`make stream-handoff-views` without a new ECO round) |
| `make handoff` | the hand-off views of both levels, then sign-off's macros and levels checks on them |
| `make top-eco`, `make top-eco-rounds` | an ECO round on the routed top with its extracted parasitics, new and changed nets estimated from placement; the regional rounds, six in turn, each on the extraction of the one before, then the Vt swap (run records top_mend_1 and top_mend_2), or with `TOP_CLOCK_TREE=stock` the stock tree's rounds 1, 3 and 4 (run records top_eco_1, top_eco_3, top_eco_4). `make top-eco-script` runs the round's edits and global route alone and stops when setup on its global route reads below the floor; `make top-eco-judge` reads a saved round on its global route; `make top-eco-route` routes it from the guides of every net; `make top-eco-vt` swaps the cells of paths with under 10 ps of setup one Vt step faster where hold allows, with no routing change |
| `make top-budgets` | the partition's port budgets measured on the routed top, one corner a session; `scripts/budget_table.py` makes the integration notes' tables from them, and with `--csv` a measurement file for `scripts/budget_derive.py` |
| `make budget-check` | the partition's port budgets in its constraints and sign-off configuration against the rule of Specification, Port budgets, from the measurements in `constraints/gso_stream/measured/` (in CI, with a self-test on a wrong minimum) |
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
