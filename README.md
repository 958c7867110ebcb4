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

The routed top of the mended RTL after its three ECO rounds (run record top_mend_1):
four partitions (abstracts, R0 in the north row, MX in the south row), the order
register files in the west strip's corners, the lanes' logic in the west strip
and the output stages in the east strip. The partition's own picture is in the
specification.

## Targets and results

Figures come from the runs recorded in `runs/` or from sign-off runs, named in
the last two columns with the commit that they ran on. Both levels were laid out
again from synthesis with the RTL of commit `0cfaf81` (the mends of one-cycle
resets, the `CONFIG` apply window and 64 primitive ends a lane): the partition
in run record stream_mend_1, the top in run record top_mend_1. The partition was
built with the flow of commit `abdcb6c`; the top was built with it to its
detailed route and then went through three ECO rounds (commits `7c6d204` and
`6b2bf5a`). Both were signed off with `signoff run ... --record`, the
partition on commit `de59055` (against the port budgets of that commit) and
the top on `03a3b26` (the same constraints and configuration; only the
wording of `signoff/pending` differs), and the project checks ran on the same
data.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained workload | at least 4000 beats per kcycle | 4000 | stream_mend_1, top_mend_1 (sign-off bench) | `5b692fd` |
| One-beat vertex latency | at most 11 cycles | 10 | stream_mend_1, top_mend_1 (sign-off bench) | `5b692fd` |
| Partition setup at SS, 943 ps, 5% OCV, 28 ps uncertainty | WNS at least 0 | +2.3 ps (sign-off), against the port budgets measured on the routed tops | stream_mend_1 | `de59055` |
| Partition hold at FF, 8 ps uncertainty | WNS at least 0 | +0.3 ps (sign-off) | stream_mend_1 | `de59055` |
| Partition clock and data slew | 60 ps (clock, TT), 320 ps (data) | pass (sign-off) | stream_mend_1 | `de59055` |
| Top clock and data slew | 60 ps (clock, TT), 320 ps (data) | clock slew passes, 53.1 ps at worst (sign-off); data: 59 pins over at SS (worst 539.9 ps), 45 at TT and at FF, on nets that cross a partition | top_mend_1 | `03a3b26` |
| Top setup at SS | WNS at least 0 | -49.0 ps on 142 endpoints (sign-off), every one from a `streamK_ready` input to its output stage's head register | top_mend_1 | `03a3b26` |
| Top hold at FF | WNS at least 0 | +1.0 ps (sign-off); hold passes at every corner | top_mend_1 | `03a3b26` |
| Clock insertion, port to any sink | at most 595 ps | flat on final data, late arrival at SS: 515.5 ps at the top's flops, 466.0 ps at its register files, 541.2 ps at the partitions' flops and 499.8 ps at their register files (flat clock report) | top_mend_1 | `03a3b26` |
| Clock skew across the core domain, flat | at most 100 ps | 121.7 ps at SS, 98.9 ps at FF (flat clock report); the partition's own flops spread 111.1 ps behind its pin | top_mend_1 | `03a3b26` |
| Port registers about the mean | within 47 ps | pass at SS, TT and FF, 20.7 ps at worst (sign-off) | top_mend_1 | `03a3b26` |
| Hold buffers | under 10% of standard-cell area | partition 1.89%, top 4.47%, delay cells counted (project script) | stream_mend_1, top_mend_1 | `de59055`, `03a3b26` |
| SLVT share | at most 35% of cells | partition 19.9%, top 12.5% (routed) | stream_mend_1, top_mend_1 | `de59055`, `03a3b26` |
| Partition utilization | 52% at the start, 1.4:1 portrait | 52% (core 107.1 x 149.9 um), 55.8% routed without fill | stream_mend_1 | `357acfa` |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.26% on VDD and 0.28% on VSS (sign-off over its M6 pins); top 1.12% on VDD and on VSS from the declared bumps (sign-off) | stream_mend_1, top_mend_1 | `de59055`, `03a3b26` |
| LVS | each partition, the top and flat | sign-off's lvs passes at both levels; flat LVS of the merged GDS passes, 204,437 nets and 735,096 pins (connectivity with cells as black boxes, project script) | stream_mend_1, top_mend_1 | `de59055`, `03a3b26` |
| DRC and routing | no class of error beyond a stock block's | DRC and routing pass at both levels | stream_mend_1, top_mend_1 | `de59055`, `03a3b26` |
| Cells | ceilings 46,000 and 24,000 | partition 39,999, top 22,573 at synthesis | stream_mend_1, top_mend_1 | `0cfaf81` |
| Top die | no goal until the next RTL freeze | 280.854 x 345.600 um (97,063 um2), from the mended netlist at the partition's 52% outline | top_mend_1 | `5b692fd` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 and 20, partition 29 and 20 | CI sign-off run | `5b692fd` |
| Coverage | 90% of lines and branches | top 99.4% and 99.4%, partition 99.1% and 99.6% | CI sign-off run | `5b692fd` |

## Status

**Status: not signed off.** The partition signs off; the top does not.

- The partition of the mended RTL (run record stream_mend_1) gives SIGNOFF
  PASS on all 27 applicable groups, against port budgets taken from the
  routed tops of run records top_region_5 and top_mend_1 (Specification,
  Port budgets), with setup +2.3 ps and hold +0.3 ps. The partition was laid
  out against the earlier budgets of run record top_region_5 alone; the
  later budgets are tighter on six groups and it meets them unchanged.
- The top of the mended RTL (run record top_mend_1) went through three ECO
  rounds on its extraction. Its sign-off run gives SIGNOFF OPEN: it passes
  27 groups, routing, DRC, LVS, drop, hold at every corner and every clock
  check included, and leaves, each listed in `signoff/pending`:
  - slack open: setup -49.0 ps at SS on 142 endpoints, every one from a
    `streamK_ready` input to its output stage's head register (stream 0,
    with its 380 ps input budget, is the worst);
  - electrical open: 59 data pins over the slew limit at SS, on nets that
    cross a partition from the west strip or the central channel and detour
    to its M6 band, and on the output stages' test enable.
- The ECO round now estimates from placement every net that it makes or
  changes and keeps the extraction for the rest (design review C13). Its own
  estimate and its global route now agree within 2 to 56 ps, where they
  differed by 600 to 1000 ps, but the routed result still lands 30 to 150 ps
  below its global route (54 ps in the third round), and a fourth round was
  not run.
- Flat timing fails inside the top (-16.8 ps setup at SS; -29.1 ps hold at
  SS and -7.1 ps at FF at the ring input registers) and on two boundary
  groups by a few ps (`scan_in[4]` into `u_stream1`, -2.2 ps setup; one
  output bit of `u_stream0` into `u_out0`, -6.5 ps hold at FF). The flat
  clock report fails at SS with 121.7 ps of skew (98.9 ps at FF), and the
  partition's own flops spread 111.1 ps behind its pin, more than the limit
  by themselves.

`signoff/pending` lists every open item with its figure.

RTL: the mends of commit `0cfaf81` changed the RTL after its freeze at
`59f7ce0`, for the defects in Design review, rows D1 to D4. The outline goals
of the specification's limits are withdrawn until the next freeze, when the
outline of Specification, Sizes and margins becomes the goal.

Open:

- The `streamK_ready` inputs: each enables its head register's 133 bits
  through a fanout tree within the input budget, and the east strip's
  registers are clocked before the mean that the budget counts from. Closing
  them needs either a register on the ready path (a change of Interface) or
  the east strip's tree aimed later; neither was tried.
- The slew on nets that cross a partition: the round's placement estimate
  sees half of their routed wire, since they detour to the partition's M6
  band, and no repeater site lies over the partition.
- The repair on the ECO round's global route stops on RSZ-0074 at one net
  (design review C11).
- The partition's tree: its flops spread 111.1 ps behind the pin. The lane
  input registers sit 43 ps before the mean at SS and 18 ps after it at FF.
- Not run: `make signoff` from a clean checkout to its end. The partition
  and the top each ran from synthesis here, as `make stream-route
  stream-handoff` and `make top-final`, then the top's three rounds one at a
  time in variant folders (run record top_mend_1); `make top-eco-rounds`
  now chains those three rounds, but was not run as one target.
- Passing own checks on the kept data: hold-buffer area, SLVT share and
  utilization (`cell-mix`), flat LVS of the merged GDS, the scan shift
  simulation through both chains of the partition's final netlist (8,906
  flops) and through the top's ten chains (42,573 flops), and the four-state
  reset simulation.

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
| `make top-eco`, `make top-eco-rounds` | an ECO round on the routed top with its extracted parasitics, new and changed nets estimated from placement; the regional rounds, three in turn, each on the extraction of the one before (run record top_mend_1), or with `TOP_CLOCK_TREE=stock` the stock tree's rounds 1, 3 and 4 (run records top_eco_1, top_eco_3, top_eco_4). `make top-eco-script` runs the round's edits and global route alone and stops when setup on its global route reads below the floor; `make top-eco-judge` reads a saved round on its global route; `make top-eco-route` routes it from the guides of every net |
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
