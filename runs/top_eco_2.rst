Top ECO 2: long tree nets repeated, buffer chains rebuilt, hold buffers recovered
=================================================================================

The second ECO round on the routed top, from the result of run record
top_eco_1, with the causes that it left (``make top-eco TOP_VARIANT=eco2
TOP_ECO_LONG_NET=60 TOP_ECO_LONG_CLOCK_NET=90 TOP_ECO_CHAIN_SLACK=-10
TOP_ECO_SETUP_MARGIN=30 TOP_ECO_HOLD_RECOVER=15``; the same settings are
``TOP_ECO_2`` in ``flow/gso_top/top.mk``, and ``make top-eco-rounds`` runs
both rounds). It ran in a flow variant of its own so that the sign-off run of
top_eco_1 could read its files meanwhile; its results were then copied over
the base variant's. Threads: 4 for the round, 10 for the detailed route. A
first start stopped in the chain step on a tree that had no load left to
group (a division by zero); trees that reach a port or have no load are now
left alone, and the round was started again from the same database.

The round
---------

Read before any edit, on both corners' extraction of top_eco_1:

- 1,584 of the 5,848 hold buffers considered were taken out, each leaving at
  least 15 ps of hold slack through its output less its own earliest delay
  (a buffer that drives a port, or whose nets touch one already chosen, is not
  considered).
- 19 tree nets with loads more than 90 um from their driver and over 150 ps of
  slew there got a BUFx16f halfway. The effect on the leaves behind them was
  predicted from the measurement (half the wire delay stays, the repeater adds
  25 ps at SS and 14 at FF, the far buffer takes a nominal 30 and 18 ps): for
  example -48.4 ps at SS and -52.5 ps at FF behind ``wire14377``.
- With those predictions the leaves' means ran from 433.1 to 518.7 ps at SS;
  91 leaves were raised with 121 delay buffers to the median, 471.3 ps; one
  leaf had no delay buffer to take out. The planned offsets against the
  partitions' sinks (-16.3 ps at SS, +4.3 ps at FF) called for no trunk shift.
- 21 data nets with slow loads more than 60 um from their driver got a
  BUFx12f halfway.
- 13 buffer chains on paths more than 10 ps short of setup were rebuilt as
  trees (two more were left: two buffers each). The largest:
  ``u_reset.core_reset`` (44 repair buffers, 411 loads, 64 groups under a
  second level), ``u_out1/read_index[0]`` (15 buffers, 142 loads in 16
  groups).
- Setup repair with a margin of 30 ps: 713 cells resized (590 of them to a
  faster threshold voltage), 35 cloned, pins swapped on 63; +3.0 ps on the
  session's timing. Hold repair: 706 hold buffers for 1,103 endpoints.
- 2,130 new or resized cells legalized; 11,847 nets routed again.

Result: not kept
----------------

The detailed route of the changed nets ended with no violation, and the full
sign-off run (``signoff run signoff/gso_top.toml --record -j 11``) gave
SIGNOFF OPEN: setup -348.5 ps at SS (TNS -17.5 ns on 298 endpoints, flow's
reading), hold -57.2 ps, port registers -58.5 to +54.5 ps about the mean at
SS, hold buffers 10.18% (project script). Cause of the setup miss: the core
reset's rebuilt tree. Its root (``u_reset.core_reset``) drives eight
second-level buffers across the die (42.9 fF, 352 ps of slew), and leaf
buffers (BUFx6f) drive groups spread over long wires (72.8 fF, 388 ps): the
grouping by location cut the loads by count, not by distance, and gave no
group a repeater. The result was not kept: the top's database is that of run
record top_eco_1, and the round-2 sign-off row was not kept in
``runs/signoff.csv``. Next: rebuild only trees whose groups stay within a
span, and level the tree in a round of its own, on a fresh extraction.
