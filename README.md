# Jurua-GSO: geometry stream-output demultiplexer

`gso_top` sorts the vertex output of four shader-array lanes into four output
streams for one graphics processing cluster of a desktop GPU. The top registers
the lanes, keeps the dispatch order in four 64x64 register files, runs the lane
credits and hosts the register ring. Four instances of one hardened partition,
`gso_stream`, each queue one stream's beats per lane in eight 128x64 register
files, merge the lanes in API order, expand strips into lists and pack the
declared components into 128-bit beats. The target is ASAP7 at 943 ps
(1.06 GHz at SS, 0.63 V, 100 C).

<img src="doc/images/gso_stream_route.png" alt="Routed stream partition" width="220">

The picture shows the routed partition (filled rows): four columns of two
register files in the south-west (MY, pins east), the lane pins on the west
edge and the stream output on the east edge, both inside the band kept for the
top along the north edge.

**Status: not signed off.** The RTL is frozen (see below). The partition is
routed in detail without violations, repaired in one ECO round and streamed to
GDS; its full sign-off run (SIGNOFF OPEN, run record stream_route_2) passes 24
checks, the RTL comparison, DRC, LVS, drop and gate-level simulation among
them, and leaves open slack (hold -1.0 ps on one scan input), clock slew at 54
sinks of lane 0's slot trees and 15 pins of data slew. The top was built again
on that partition (run record top_route_3): its tree is levelled a second
time on global-route parasitics and repaired there, and it is routed in
detail without violations. Its sign-off run passes routing, LVS, the RTL
comparison, equivalence, power and gate-level simulation, and leaves open
slack (setup -198 ps, hold -30 ps, against -461 and -247 ps in the first
routed build), port skew, slew and drop (4.24% against 2%); its DRC passes
(SIGNOFF OPEN, 24 checks passed). `signoff/pending` lists every open item with
its figure.

<img src="doc/images/gso_top_route.png" alt="Routed top" width="260">

The routed top of run record top_route_3: four partitions (abstracts, R0 in the north row, MX in the
south row), the order register files in the west strip's corners, the lanes'
logic in the west strip and the output stages in the east strip.

## Targets and results

Figures come from the runs recorded in `runs/` or from sign-off runs, named in
the last two columns with the commit of the RTL and flow that they ran on. The RTL
is the same in all of them (last changed in `59f7ce0`). Timing before routing uses
placement or global-route parasitics and the register files' typical-only view,
so it is an estimate.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Sustained workload | at least 4000 beats per kcycle | 4000 | partition sign-off run (bench, through the top) | `cfa64ff` |
| One-beat vertex latency | at most 11 cycles | 10 | partition sign-off run | `cfa64ff` |
| Partition setup at SS, 943 ps, 5% OCV, 28 ps uncertainty | WNS at least 0 | +66.6 ps (routed after one ECO round, sign-off) | stream_route_2 | `5fccf23` |
| Partition hold at FF, 8 ps uncertainty | WNS at least 0 | -1.0 ps, 1 of 15,763 endpoints (scan_in[0] to a scan input; routed, sign-off) | stream_route_2 | `5fccf23` |
| Top setup at SS | WNS at least 0 | -198.4 ps routed (sign-off, 229 endpoints, worst a scan input's path in the functional mode); first routed top -461.2 ps | top_route_3, top_route_2 | `5fccf23`, `932cc90` |
| Top hold at FF | WNS at least 0 | -29.5 ps routed (sign-off, 384 endpoints at FF); first routed top -247.4 ps | top_route_3, top_route_2 | `5fccf23`, `932cc90` |
| Clock insertion, port to any sink | at most 595 ps | flat on final data: top sinks up to 672.8 ps, its register files 592.7 ps, partitions' flops up to 594.8 ps (first routed top 842.2 ps) | top_route_3, top_route_2 | `5fccf23`, `932cc90` |
| Clock skew across the core domain, flat | at most 100 ps | 181.4 ps flat on final data (first routed top 308.6 ps) | top_route_3, top_route_2 | `5fccf23`, `932cc90` |
| Port registers about the mean | within 47 ps | top up to 118.6 ps routed (sign-off, 115 of 1,165 over); first routed top 103.0 ps with 420 over | top_route_3, top_route_2 | `5fccf23`, `932cc90` |
| Hold buffers | under 10% of standard-cell area | partition 2.76% (routed); top 10.45% (routed), over | stream_route_2, top_route_3 | `5fccf23` |
| SLVT share | at most 35% of cells | partition 14.4% (routed), top 9.7% (routed) | stream_route_2, top_route_3 | `5fccf23` |
| Partition utilization | 52% at the start, 1.4:1 portrait | 52% (core 100.0 x 140.1 um), 56.1% routed without fill | stream_route_2 | `5fccf23` |
| Static IR drop | 3% per rail (1% partition, 2% top) | partition 0.39% (2.72 mV at 39.6 mW, routed, sign-off's ir over its M6 pins); top 4.24% on VDD and 3.00% on VSS from the declared bumps (routed, sign-off) | stream_route_2, top_route_3 | `5fccf23` |
| Cells | ceilings 46,000 and 24,000 (estimates 23,000 and 12,000) | partition 33,431 (33,423 by sign-off's count), top 22,358 at synthesis | stream_route_2, top_place_2 | `5fccf23`, `2117b5d` |
| Top die | from the partition's 52% start | 267.678 x 326.160 um (87,306 um2) | top_place_4 | `4e36608` |
| Mutants | 26 of 30, 14 of 20 in control | top 27 and 20, partition 29 and 20 | CI sign-off run | `8898f4a` |
| Coverage | 90% of lines and branches | top 99.4% and 99.4%, partition 99.1% and 99.6% | CI sign-off run | `8898f4a` |

RTL freeze: the RTL is frozen as of commit `59f7ce0`, its last change. No run
since then has called for an RTL change. Sign-off's comparison of the routed
partition with the RTL failed on 1,634 of 7,397 registers in run record
stream_route_1 because synthesis widened two memories and recoded one register
one-hot under RTL names; with the memories mapped per entry before synthesis
(`flow/gso_stream/synth_canonicalize.tcl`, not an RTL change) it proves all
7,572 registers and 189 outputs (run record stream_route_2). A later change needs a reason from a
report, a review or a failing test. CI judges coverage from the freeze on.

Open, each in `signoff/pending` with its figure:

- Partition: hold -1.0 ps on one scan input, clock slew on lane 0's slot trees
  in the channels between the register files (228 ps at TT against 60 ps), and
  15 pins of data slew behind a buffer of the ECO round, whose repair read
  wire-load estimates for the changed nets (run record stream_route_2).
- Top: setup -198.4 ps on 229 endpoints (worst a scan input's path timed at
  the functional period) and hold -29.5 ps on 384, port registers up to
  118.6 ps from the mean, 630 slew pins, drop 4.24% and 3.00%, 10.45% of hold
  buffers (run record top_route_3). Two tree drivers that also feed tree
  buffers got delay chains in the tree step and make the late leaves; the
  levelling now avoids them (not yet run).
- Flat timing on both levels' final data fails (func setup -172 ps, hold
  -49 ps at FF), and so does the flat clock report (top sinks up to 673 ps
  against 595, skew 181 ps against 100; the partitions' flops are within
  595 ps), run record top_route_3. The partition's scan shift simulation passes
  on its routed database of this pass (2 chains, 7,556 flops) and the
  four-state reset simulation passes; the top's scan shift simulation did not
  run in this pass. Flat LVS has no ASAP7 deck to run with.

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
| `make stream-route`, `make stream-eco`, `make stream-handoff` | the partition's detailed route, its ECO round on the routed database, and its hand-off views (`make stream-handoff-views` without a new ECO round) |
| `make top-route`, `make top-final` | the top's global route, its tree levelled again and repaired on global-route parasitics (`make top-grt-level`), the detailed route, then its final report and the GDS merged with the partition's (`make top-finish` alone) |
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
