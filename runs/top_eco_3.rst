Top ECO 3: bounded chain trees, repeaters on late tree nets only, hold buffers recovered
=========================================================================================

The third ECO round on the routed top, from the result of run record top_eco_1
(the kept database; round 2, run record top_eco_2, was not kept). Command:
``make top-eco TOP_VARIANT=eco3 $(TOP_ECO_3)``, the settings of ``TOP_ECO_3``
in ``flow/gso_top/top.mk`` (long data nets 60 um, long tree nets 90 um with a
window of 35 ps, leaves and trunk not levelled, chains on paths 10 ps short
rebuilt with leaf groups of at most 20 um and trees of at most 120 um, setup
margin 20 ps, hold buffers taken out where 15 ps stay). It ran in a flow
variant of its own; its results were then copied over the base variant's.
Threads: 4 for the round, 12 for the detailed route.

What round 2 left to learn
--------------------------

Round 2's database, timed again with its extraction (one OpenROAD session,
both corners), showed three causes, not one:

- ``u_order.reserve_valid``: its SDFHx1 drove the eight leaf buffers of its
  rebuilt tree directly, spread over 185 um (42.6 fF, 535.8 ps of slew, 276 ps
  of delay at SS), -233.1 ps.
- ``stream3_ready``: a NOR2xp67 that the round's setup repair had cloned drove
  seven loads of a rebuilt tree (21.4 fF, 481.4 ps of slew), -100.5 ps.
- ``u_reset.core_reset``: 411 loads over 207 um behind eight second-level
  buffers, -348.5 ps (run record top_eco_2).

The rebuilt trees of the output stages' ``read_index[0]`` met (+106.9 ps in
``u_out1``). The session had timed every new net with its pin loads alone, so
the repair did not see the slow roots.

An attempt to time the changed nets on placement estimates, read under the
extraction, stopped the resizer at once (EST-0104, inconsistent parasitics
state). With every net on placement estimates the session read setup
-131.5 ps and hold -100.7 ps against the extraction's -106.0 and -26.6 ps on the
same database, so hold repair would have mended misses that are not there; a
first start of this round on estimates was stopped before its detailed route.
The round therefore times on the extraction, as rounds 1 and 2 did, and the
fixes are made in the structure of the edits instead.

The round
---------

Read before any edit, on both corners' extraction of top_eco_1:

- 1,584 of 5,848 hold buffers considered were taken out, each leaving at least
  15 ps of hold slack through its output less its own earliest delay.
- Of the 19 tree nets with loads more than 90 um from their driver and over
  150 ps of slew there, three got a BUFx16f halfway: those behind which every
  leaf is predicted to end within 35 ps of the port registers' mean at SS and
  FF, closer than before. ``clknet_5_18`` (to ``wire14377``, the late lane
  registers: 50.2 ps from the mean before, 15.4 ps predicted),
  ``clknet_5_2`` (39.0 to 28.2 ps) and ``clknet_5_19`` (29.8 to 27.6 ps). The
  other 16 would have moved their leaves 27 to 54 ps from the mean and were
  left alone. No leaf was levelled and the trunk was not shifted.
- 21 data nets with slow loads more than 60 um from their driver got a
  BUFx12f halfway; tree nets are left to the step above.
- Chains on paths more than 10 ps short of setup: nine rebuilt as trees
  (``read_index[0]`` of ``u_out0`` to ``u_out2`` and five select or enable
  gates of the output stages, 87 to 142 loads over 99 to 110 um each, in 16 to
  20 leaf groups of at most 20 um, a second level of at most 60 um, and a
  BUFx12f beside the root where the top level spreads wider than a leaf group;
  and one of 52 loads over 31 um). Four were left alone because their loads
  spread over 185 to 553 um (``u_reset.core_reset``,
  ``u_order.reserve_valid`` and two gates), two because they had only two
  repair buffers.
- Setup repair with a margin of 20 ps: 300 cells resized (262 to a faster
  threshold voltage), 6 cloned, pins swapped on 10; the session's worst setup
  slack +4.7 ps.
- Hold repair: 636 endpoints missed after the edits (worst -96.6 ps, scan
  hops from the lane registers whose leaves the repeaters moved earlier); the
  session ended at +3.5 ps.
- 1,030 new or resized cells legalized; 6,778 nets routed again.

Result
------

The detailed route of the changed nets ended with no violation (1 h 12 min
at 12 threads, 11,547 violations after its first pass). The flow's final
report then read setup -106.5 ps, hold -56.0 ps, 28 slew pins. The sign-off
run ``signoff run signoff/gso_top.toml -j 3 --out build/signoff_top_eco3``
(not recorded in ``runs/signoff.csv``; stopped during drc, with mutants
and the record not yet run, to give the cores to round 4's detailed route;
every check that had ended passed except slack, clocks and electrical) gave,
against round 1's (run record top_eco_1):

.. list-table::
   :header-rows: 1

   * - Figure
     - top_eco_1
     - top_eco_3
   * - setup at SS
     - -106.0 ps, 143 endpoints (TNS -2.0 ns)
     - -106.5 ps, 82 endpoints (TNS -3.4 ns)
   * - hold at FF
     - -26.6 ps, 81 endpoints
     - -55.5 ps, 7 endpoints (-46.8 ps on 4 at SS)
   * - port registers about the mean, SS / TT / FF
     - 44.8 (passes) / 57.0 / 64.8 ps
     - 65.8 / 51.2 / passes
   * - data and clock slew pins at SS
     - 44
     - 28
   * - hold buffers (project script)
     - 10.57%
     - 9.36% (passes)
   * - SLVT share, utilization
     - 9.9%, 75.5%
     - 10.8%, 75.4%

Causes left:

- Setup: ``u_order.write_pointer[0]`` reaches the order register files'
  fetch pointers and write masks through a delay cell that this round's hold
  repair put at the register's output (``hold25142``, HB4xp67, 150 ps at SS),
  ahead of a chain of slew buffers over 169 um. The session timed the cell's
  new output net with its pin loads alone. The hold repair now keeps the
  setup margin too (``-setup_margin`` in ``flow/scripts/eco.tcl``).
- Hold: scan hops in ``u_lane0`` (``beat_data[98]`` to ``beat_data[101]``
  SI, -55.5 ps at FF), launched from leaves that the repeaters moved.
- Port registers: the repeater on ``clknet_5_18`` moved the lane registers
  about 110 ps earlier at SS, not the predicted 48 ps: they went from 44.8 ps
  late to 65.8 ps early. The prediction (half the wire's delay stays, nominal
  delays for the repeater and the far buffer) is not good enough for such a
  net; a measured shift, or delay buffers in front of the leaves behind it,
  would be needed.
- Slew: the far ends of the data repeaters that this round placed behind weak
  drivers (``eco_repeater24840/A``, 505.7 ps) and the clock pins behind
  ``clknet_5_1`` (334 to 336 ps at TT and FF), which no step repeated.

The result was kept as the base of the next round (run record top_eco_4).
