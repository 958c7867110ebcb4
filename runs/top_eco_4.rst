Top ECO 4: setup and hold on the extraction of round 3, no tree edit
=====================================================================

The fourth ECO round on the routed top, from the result of run record
top_eco_3. Command: ``make top-eco TOP_VARIANT=eco4 $(TOP_ECO_4)``, the
settings of ``TOP_ECO_4`` in ``flow/gso_top/top.mk``: the tree is not touched
(``TOP_ECO_LEVEL=0``), long data nets 60 um, chains on paths 10 ps short
rebuilt with leaf groups of at most 20 um and trees of at most 120 um, setup
margin 20 ps, no hold buffers taken out. Two changes to
``flow/scripts/eco.tcl`` came from round 3: hold repair keeps the setup margin
(``-setup_margin``), and the data step never repeats a tree net. A first
start repeated ``clknet_5_1`` through the data step (its leaves would have
moved about 47 ps) and was stopped before its detailed route. It ran in a
flow variant of its own; its results were then copied over the base
variant's and kept in ``build/flow_top/backup_top_eco_4``. Threads: 4 for the
round, 12 for the detailed route.

The round
---------

- 16 data nets with slow loads more than 60 um from their driver got a
  BUFx12f halfway.
- Chains on paths more than 10 ps short of setup: three rebuilt as trees
  (``u_out0/_2697_``, 126 loads over 108 um; ``u_out3/_2658_``, 41 loads;
  ``u_out3/_2678_``, 91 loads). Ten were left alone, their loads spread over
  160 to 271 um, among them the chain behind round 3's delay cell at
  ``u_order.write_pointer[0]`` (20 loads over 169 um).
- Setup repair with a margin of 20 ps on 199 endpoints: 57 cells resized (47
  to a faster threshold voltage), 3 cloned, pins swapped on 3; the session
  ended at -5.0 ps (``scan_out[6]``).
- Hold repair on 122 endpoints with the setup margin kept (RSZ-0064 left some
  within the margin), then delay cells in front of the endpoints left; the
  session ended at +1.8 ps.
- 292 new or resized cells legalized; 1,878 nets routed again. The detailed
  route ended with no violation (4,602 after its first pass).

Result
------

The flow's final report read setup -101.0 ps, hold -0.4 ps, 10 slew pins. The
sign-off run ``signoff run signoff/gso_top.toml --record -j 12`` is the top's
row in ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - top_eco_1
     - top_eco_3 (no drc, mutants)
     - top_eco_4
   * - verdict
     - SIGNOFF OPEN
     - stopped before the end
     - SIGNOFF OPEN: slack, clocks, electrical; 26 checks pass
   * - setup at SS
     - -106.0 ps, 143 endpoints
     - -106.5 ps, 82 endpoints
     - -102.8 ps, 123 endpoints (TNS -3.1 ns)
   * - output setup at SS
     - passes
     - -0.8 ps (``scan_out[6]``)
     - -3.9 ps (``scan_out[6]``)
   * - hold, worst corner
     - -26.6 ps at FF, 81 endpoints
     - -55.5 ps at FF, 7 endpoints
     - +1.0 ps (passes at SS, TT, FF)
   * - port registers about the mean, SS / TT / FF
     - 44.8 (passes) / 57.0 / 64.8 ps
     - 65.8 / 51.2 / passes
     - 65.8 / 51.1 / passes
   * - slew pins at SS
     - 44
     - 28
     - 10, all clock pins behind ``clknet_5_1``
   * - hold buffers (project script)
     - 10.57%
     - 9.36%
     - 9.63%
   * - drop, VDD / VSS
     - 1.72% / 1.27% (top_route_4)
     - passes
     - 1.52% / 1.10%
   * - cell area
     - 5,627 um2
     - 
     - 5,597 um2

LVS, DRC, routing, drop, the RTL comparison, equivalence, power, gate-level
simulation, mutants, coverage and the bench pass. The project's own checks on
this database (``make -f scripts/checks.mk``): hold buffers 9.63% and SLVT
10.8% (cell-mix passes); flat timing fails (func setup -81.9 ps at SS, hold
-25.1 ps at FF, shift hold -19.9 ps at FF); the flat clock report fails on
skew only (116.1 ps at SS, 102.8 ps at FF, insertion at most 560.2 ps);
flat LVS of the merged GDS passes (184,588 nets, 641,149 pins); the scan
shift simulation (``make -f scripts/checks.mk scan-sim``) passes through all
10 chains of this top netlist (37,141 flops with the partitions'), ended after
commit ``5bc19bb``;
``make top-budgets`` measured the port budgets in the integration notes.

``make top-eco-rounds`` runs rounds 1, 3 and 4 with the committed scripts; it
does not repeat round 3 exactly, since round 3's hold repair ran without the
setup margin that round 4 added.

Causes left:

- Setup, 123 endpoints at SS: the worst runs from ``stream0_ready`` through
  the tree that this round rebuilt for ``u_out0/_2697_``. The buffer beside
  its root drives all 17 upper groups over about 100 um (43.0 fF, 242.5 ps of
  slew at the far pin, 80 ps of wire): the upper level was cut into groups of
  at most 60 um and got no third level. A round-1 delay cell (``hold24346``,
  HB4xp67, 104 ps) sits on the same path. Next: bound the root's own net as
  the groups are, and move delay cells off paths that miss setup.
- ``scan_out[6]``: -3.9 ps from ``u_stream2/scan_out[0]`` through the top.
- Port registers 65.8 ps early at SS and 51.1 ps at TT (FF passes): the
  repeater that round 3 put on ``clknet_5_18`` moved the lane registers about
  110 ps earlier at SS, twice the predicted shift (run record top_eco_3).
- Slew: 10 clock pins behind ``clknet_5_1``, 334 to 336 ps, the far end of a
  144 um tree net that no round repeated.
