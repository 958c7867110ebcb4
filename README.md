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

The routed top after ECO rounds 1, 3 and 4 (run record top_eco_4, flow commit `3972d8d`): four partitions (abstracts, R0 in the
north row, MX in the south row), the order register files in the west strip's
corners, the lanes' logic in the west strip and the output stages in the east
strip. The partition's own picture is in the specification.

**Status: not signed off.** The partition signs off: SIGNOFF PASS after three ECO rounds on its routed database (run record stream_route_3), and its release run (`signoff run signoff/gso_stream.toml --release`) gave SIGNOFF PASS on commit `b18b950`.
The top's database is that of ECO rounds 1, 3 and 4 on the routed top (run
records top_eco_1, top_eco_3, top_eco_4; round 2 was not kept). Its sign-off
run (`--record`, the top's row in `runs/signoff.csv`) passes LVS, DRC, drop,
routing, the RTL comparison, equivalence, power, gate-level simulation,
mutants and hold at every corner (+1.0 ps), and leaves open setup (-102.8 ps at SS),
one scan output (-3.9 ps), port skew at SS and TT (65.8 ps at SS against
47 ps) and 10 clock pins over the slew limit. The hold buffers are 9.63%.
Flat timing and the flat clock report still fail (skew 116.1 ps against
100 ps). `signoff/pending` lists every open item with its figure.

`make signoff` from a clean checkout (run record make_signoff_1, commit
`5bc19bb`) built the partition again and gave SIGNOFF PASS (setup +55.9 ps,
hold +5.1 ps) in 3 h 46 min; the specification's partition picture is from
that run. It was stopped at the top's synthesis, so the
whole target has not yet run to its end. The top's release run was not run.

The top's clock tree has a regional form (run record top_region_1, flow
`TOP_CLOCK_TREE=regions`, first build on commit `4b17586`, channel arms on
`100cb2c`): a root for each floorplan region and for each
clock gate with its own tree, fed by a placed trunk and matched once a root,
with 68 delay buffers where the stock tree needed 1,622. With the channels
split into their arms, its sinks lie between 439.3 and 498.5 ps at SS on the
global route, and every port register within 28.1 ps of the mean. Routed in
detail without an ECO round, the first build's own sinks spread 101.8 ps
(136.5 ps for the stock tree routed) and its port registers lie within
37.7 ps. The stock tree is still the default and made every figure above.

## Targets and results

Figures come from the runs recorded in `runs/` or from sign-off runs, named in
the last two columns with the commit of the RTL and flow that they ran on. The
RTL is the same in all of them (last changed in `59f7ce0`). Runs stream_route_3
and top_route_4 ran on the flow of commit `117a687`, with the sign-off configuration of `9da0483`.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained workload | at least 4000 beats per kcycle | 4000 | partition sign-off run (bench, through the top) | `117a687` |
| One-beat vertex latency | at most 11 cycles | 10 | partition sign-off run | `117a687` |
| Partition setup at SS, 943 ps, 5% OCV, 28 ps uncertainty | WNS at least 0 | +66.6 ps (routed after three ECO rounds, sign-off) | stream_route_3 | `117a687` |
| Partition hold at FF, 8 ps uncertainty | WNS at least 0 | +5.1 ps (sign-off; -1.0 ps in stream_route_2) | stream_route_3 | `117a687` |
| Partition clock and data slew | 60 ps (clock, TT), 320 ps (data) | pass (sign-off); 54 clock sinks and 15 data pins over in stream_route_2 | stream_route_3 | `117a687` |
| Top clock and data slew | 60 ps (clock, TT), 320 ps (data) | clock passes; 10 pins over at SS, TT and FF after ECO round 4, all clock pins behind one 144 um tree net (sign-off; 44 after round 1, 670 in top_route_4) | top_eco_4 | `3972d8d` |
| Top setup at SS | WNS at least 0 | -102.8 ps after ECO round 4 (sign-off, 123 endpoints, TNS -3.1 ns); -106.0 ps after round 1, -127.0 ps in top_route_4 | top_eco_4 | `3972d8d` |
| Top hold at FF | WNS at least 0 | passes at SS, TT and FF after ECO round 4 (sign-off); -26.6 ps after round 1, -62.9 ps in top_route_4 | top_eco_4 | `3972d8d` |
| Clock insertion, port to any sink | at most 595 ps | flat on final data: 557.2 ps at the top's flops, 527.8 ps at its register files, 560.2 ps at the partitions' flops (672.8 ps in top_route_3) | top_eco_4 | `3972d8d` |
| Clock skew across the core domain, flat | at most 100 ps | 116.1 ps at SS, 102.8 ps at FF on the final data (136.5 and 128.1 ps in top_route_4, 181.4 ps in top_route_3) | top_eco_4 | `3972d8d` |
| Port registers about the mean | within 47 ps | top 65.8 ps at SS and 51.1 ps at TT, FF passes (sign-off, 92 of 1,165 over at SS); 64.8 ps at FF after round 1, 63.6 ps at SS in top_route_4 | top_eco_4 | `3972d8d` |
| Hold buffers | under 10% of standard-cell area | partition 2.78%, top 9.63% after ECO round 4, delay cells counted (project script); top 10.57% after round 1 | stream_route_3, top_eco_4 | `117a687`, `3972d8d` |
| SLVT share | at most 35% of cells | partition 14.4%, top 10.8% (routed, after ECO round 4) | stream_route_3, top_eco_4 | `117a687`, `3972d8d` |
| Partition utilization | 52% at the start, 1.4:1 portrait | 52% (core 100.1 x 140.1 um), 56.2% routed without fill | stream_route_3 | `117a687` |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.37% on VDD and 0.39% on VSS (sign-off over its M6 pins); top 1.52% on VDD and 1.10% on VSS from the declared bumps after ECO round 4 (sign-off; 4.24% and 3.00% in top_route_3) | stream_route_3, top_eco_4 | `117a687`, `3972d8d` |
| LVS | each partition, the top and flat | sign-off's lvs passes at both levels; flat LVS of the merged GDS after ECO round 4 passes, 184,588 nets and 641,149 pins (connectivity with cells as black boxes, project script) | stream_route_3, top_eco_4 | `117a687`, `3972d8d` |
| Cells | ceilings 46,000 and 24,000 | partition 33,423, top 22,358 at synthesis | stream_route_3, top_place_2 | `117a687`, `2117b5d` |
| Top die | the outline at RTL freeze, at most 87,350 um2 | 267.786 x 326.160 um (87,341 um2) | top_route_4 | `117a687` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 and 20, partition 29 and 20 | CI sign-off run | `8898f4a` |
| Coverage | 90% of lines and branches | top 99.4% and 99.4%, partition 99.1% and 99.6% | CI sign-off run | `8898f4a` |

RTL freeze: the RTL is frozen as of commit `59f7ce0`, its last change. No run
since then has called for an RTL change. Sign-off's comparison of the routed
partition with the RTL proves all 7,572 registers and 189 outputs, with the
memories mapped per entry before synthesis (`flow/gso_stream/synth_canonicalize.tcl`,
not an RTL change). A later change needs a reason from a report, a review or a
failing test. CI judges coverage from the freeze on.

Open, each in `signoff/pending` with its figure:

- Top after ECO rounds 1, 3 and 4 (run record top_eco_4): setup -102.8 ps at
  SS (a rebuilt select tree whose root buffer drives 100 um, and a delay cell
  on the same path), scan_out[6] -3.9 ps, port registers 65.8 ps from the mean
  at SS (a tree repeater moved them twice as far as predicted), 10 clock pins
  over the slew limit behind one long tree net. Each figure in the table
  names its run and commit.
- Flat timing on both levels' final data fails (func setup -81.9 ps at SS,
  hold -25.1 ps at FF, shift hold -19.9 ps at FF), and the flat clock report
  fails on skew (116.1 ps against 100 ps); the partitions' own flops spread
  86 ps of it.
- Not run: the top's release run (`--release`) and `make signoff` to its end
  (run record make_signoff_1 stopped after the partition's SIGNOFF PASS); no
  release 1.0 has been made.
- The regional tree has not been taken through an ECO round and sign-off; the
  partition's own span (88 to 92 ps at SS) still bounds the flat skew from
  below.
- Passing own checks: the scan shift simulation through all 10 chains of the
  top's final netlist (run record top_eco_4, 37,141 flops) and through both
  chains of the partition's final netlist (7,556 flops), and the four-state
  reset simulation.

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
| `make top-eco`, `make top-eco-rounds` | an ECO round on the routed top with its extracted parasitics; the kept rounds 1, 3 and 4 (run records top_eco_1, top_eco_3, top_eco_4) |
| `make top-budgets` | the partition's port budgets measured on the routed top, one corner a session; `scripts/budget_table.py` makes the integration notes' tables from them |
| `make top-route`, `make top-final` | the top's global route, its tree levelled again and repaired on global-route parasitics (`make top-grt-level`), the detailed route, then its final report and the GDS merged with the partition's (`make top-finish` alone) |
| `make top-place top-cts top-route TOP_CLOCK_TREE=regions` | the top with the regional clock tree of the specification's clock plan in place of the stock tree (run record top_region_1); `make top-routed-clock` reports a routed top's clock arrivals by root on its extraction |
| `make own-checks` | hold-buffer, SLVT and utilization figures, scan shift simulation, four-state reset simulation, flat timing, flat clock report, flat LVS |

Build products go to `build/`, which is not part of the repository.

## Documents

- `doc/interface.rst`: ports, protocols, registers and resets, the
  specification that the bench is written from.
- `doc/specification.rst`: the plan with its floorplan, clocking, budgets and
  derived sizes.
- `doc/design_review.rst`: the review findings and the test or run covering each.
- `doc/model.rst`, `doc/verification.rst`, `doc/integration.rst`.
- `runs/index.rst`: every flow run with its figures, and a record of each run
  that decided something.
