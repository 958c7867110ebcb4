Top ECO 1: the tree levelled on extracted parasitics, setup repair with every move
==================================================================================

The routed top of run record top_route_4 (backed up before the round) went
through one ECO round on its extracted parasitics (``make top-eco``,
``flow/scripts/eco.tcl`` with ``flow/gso_top/eco_level.tcl``), then the
detailed route of the changed nets, extraction and GDS. Threads: 8 for the
round, 12 for the detailed route. The sign-off run of the result is
``signoff run signoff/gso_top.toml -j 5`` (folder ``build/signoff_top_eco1``,
not recorded in ``runs/signoff.csv``, since a second round followed).

What the routed top showed
--------------------------

The routed top was read with both corners' extraction (one OpenROAD session,
the same loading as the round). Misses by class (``slack_classes.tcl``, worst
over both corners):

.. code-block:: text

   slack_classes: max  order memory                     21 endpoints, worst    -26.8 ps
   slack_classes: max  other                           175 endpoints, worst   -127.0 ps
   slack_classes: max  port                            164 endpoints, worst   -118.7 ps
   slack_classes: max  scan output                       2 endpoints, worst    -80.1 ps
   slack_classes: min  lane broadcast                   64 endpoints, worst    -48.0 ps
   slack_classes: min  order memory                     11 endpoints, worst    -41.8 ps
   slack_classes: min  other                           448 endpoints, worst    -39.7 ps
   slack_classes: min  port                            227 endpoints, worst    -51.8 ps
   slack_classes: min  scan hop                         60 endpoints, worst    -62.9 ps

- The worst setup paths ran from an output stage's ``read_index[0]`` through
  eleven slew buffers in series (``load_slew13987`` to ``load_slew14000``,
  383 ps) to the 128 multiplexers of ``stream_data``, and from the
  ``stream*_ready`` ports through similar chains to the same registers'
  enables. The global-route stage's ``repair_design`` had strung them along
  the loads, and its setup repair had stopped on GRT-0229 (run record
  top_route_4).
- The tree's leaves, levelled to 22 ps at the tree step, had spread to 401 to
  529 ps at SS (268 to 382 ps at FF) on the routed wires, and most hold misses
  lay between leaves far apart. The port registers came 63.6 ps before and
  63.1 ps after the mean at SS.

The round
---------

- Leaves levelled to their median (454.7 ps at SS) from one measurement
  before any edit: 205 leaves raised with 237 delay buffers, 170 lowered by
  220; 28 late leaves had fewer delay buffers in front of them than they
  needed. One delay buffer before ``clk_top_root`` set the top's sinks against
  the partitions' (offsets planned at -29.9 ps at SS and +2.3 ps at FF).
- 449 drivers of nets over the slew limit: 446 sized up, 3 buffered; 2 clock nets
  split.
- Setup repair with every move (buffer removal and pin swaps included). The
  nets whose pins any edit changed are now found by comparing each net's pin
  list before and after, so that these moves can be routed again; before,
  buffer removal and pin swaps were left out for that reason. The repair
  reached 0.0 ps on the session's timing (extracted parasitics, wire-load
  models for changed nets). Hold repair: 10 buffers and 79 delay cells.
- 1,906 new or resized cells legalized around the locked rest; 10,543 nets
  routed again.

The detailed route of the changed nets took 1 h 25 min at 12 threads, from
20,765 violations after its first pass to none.

Result
------

Sign-off of top_route_4 against the round's result:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_route_4
     - top_eco_1
   * - setup at SS
     - -127.0 ps, 360 endpoints
     - -106.0 ps, 143 endpoints (TNS -2.0 ns)
   * - hold at FF
     - -62.9 ps, 711 endpoints
     - -26.6 ps, 81 endpoints
   * - port registers about the mean, SS / FF
     - 63.6 / 71.7 ps
     - 44.8 (passes) / 64.8 ps
   * - clock slew at TT
     - 66.3 ps at one sink
     - passes
   * - data slew pins at SS
     - 670
     - 44
   * - top sinks at SS / FF
     - 401.1 to 529.6 / 268.1 to 382.5 ps
     - 460.3 to 525.8 / 291.8 to 385.3 ps
   * - hold buffers (project script)
     - 9.00%
     - 10.57% (now counting the round's delay cells)

Misses by class after the round:

.. code-block:: text

   slack_classes: max  other                            18 endpoints, worst   -106.0 ps
   slack_classes: max  port                             92 endpoints, worst    -80.4 ps
   slack_classes: min  lane broadcast                   10 endpoints, worst    -10.7 ps
   slack_classes: min  other                             8 endpoints, worst    -18.4 ps
   slack_classes: min  port                             44 endpoints, worst    -20.4 ps
   slack_classes: min  scan hop                         18 endpoints, worst    -26.6 ps

Causes left:

- The repair's buffer removal did not take out the slew-buffer chains: the
  worst path still runs through the same eleven buffers, and a hold repair
  delay cell (HB4xp67, 106 ps) now sits on it. The session's timing of
  changed nets on wire-load models was 106 ps too kind.
- The late leaves sit behind tree nets 138 to 144 um long from the die's
  middle to repeaters in the west strip (``clknet_5_18__leaf_core_clk_regs``
  to ``wire14377``, 399 ps of slew; ``clknet_5_2__leaf_core_clk_regs`` to
  ``wire14366``, 328 ps). The leaves behind ``wire14377`` hold the port
  registers that miss at FF, where the wire's share of the delay is larger.
  Sizing the driver up (BUFx16f to BUFx24) did nothing for the wire.
- The slew pins left are the far ends of such long nets, tree and data.
- The round's delay cells were not counted as hold buffers by the project's
  script; they now are (``eco_hold<N>``).

These causes set the second round (run record top_eco_2).
