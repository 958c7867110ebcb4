Release 1.0
===========

Release 1.0 is the commit that adds this page to the repository (the commit
is given in the README). The design is **not signed off**: the partition
``gso_stream`` gives SIGNOFF PASS, and the top ``gso_top`` does not. This page
says what was run for the release, what passed and what is open, with the
run that gave each figure.

What the release holds
----------------------

- RTL of both levels, frozen since commit ``59f7ce0``, its bench, models and
  the design checks that CI runs (``make ci``).
- The flow of both levels, from synthesis to GDS and the ECO rounds, and
  ``make handoff``, which builds every hand-off view from a clean checkout
  (Integration notes, Deliverables).
- The constraints of both levels by mode (``func``, ``shift``) and the
  sign-off configurations with the specification's locked limits.

Sign-off runs of the release
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 30 22 30

   * - Level
     - Run
     - Verdict
     - Figures
   * - ``gso_stream``
     - ``signoff run signoff/gso_stream.toml --release`` on commit ``ad57fcb``,
       21 min 48 s, on the database of run record make_signoff_1
     - SIGNOFF PASS
     - setup +55.9 ps at SS, hold +5.1 ps at FF, drop 0.38% (VDD) and 0.33%
       (VSS), 33,423 cells at synthesis, 5,509.7 um2 of cells
   * - ``gso_stream``
     - ``make signoff`` from a clean checkout, run record make_signoff_1
       (commit ``5bc19bb``), 3 h 46 min to the partition's sign-off run with
       ``--record``
     - SIGNOFF PASS
     - as above; the run was stopped at the top's synthesis
   * - ``gso_top``
     - ``signoff run signoff/gso_top.toml --record`` on the database of run
       record top_region_2 (flow of ``ad57fcb``), 38 min 44 s
     - SIGNOFF OPEN (slack, clocks, electrical)
     - setup -42.9 ps at SS (54 endpoints), hold -12.5 ps at FF (4 ``ring_clk``
       endpoints), drop 1.25% (VDD) and 1.04% (VSS), port registers within the
       limit at every corner, LVS and DRC pass
   * - ``gso_top``
     - ``signoff run signoff/gso_top.toml --release`` on the same database
     - SIGNOFF FAIL (slack, clocks, electrical; 27 groups passed), 36 min 1 s
     - the same database and checks as the ``--record`` run

The project's own checks on the same databases (``make own-checks``):

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - ``cell-mix``
     - PASS: hold buffers 2.43% (partition) and 6.13% (top) of standard-cell
       area, SLVT 14.5% and 11.2% of cells, partition utilization 56.0%
   * - ``scan-sim``
     - partition PASS, both chains, 7,556 flops; top PASS, all 10 chains, 37,141 flops
   * - ``reset-sim``
     - PASS, no control output unknown from reset to 803.750 ns
   * - ``flat-timing``
     - FAIL: func setup -39.2 ps at SS, hold -209.4 ps at SS and -167.3 ps
       at FF on the ring output ports (design review C6); crossing hold
       passes
   * - ``clock-report``
     - FAIL at SS: skew 128.3 ps against 100 ps; FF passes (84.2 ps);
       insertion at most 554.0 ps
   * - ``flat-lvs``
     - PASS: 178,654 nets and 629,163 pins match, 178,506 instances

Open items
----------

Each open item is a row of ``signoff/pending`` at this commit, with its figure
and cause. The README gives the same list.

- Top setup, -42.9 ps at SS. On the stream ready inputs, a hold buffer on the
  shared net ahead of a 25-load clone delays every load (run record
  top_region_2).
- Top ``ring_clk``: the regional tree builds no ring tree (design review C6).
  This causes the clock-tree and clock-slew items (139.9 ps at TT) and the
  hold misses at FF (-12.5 ps).
- Top electrical: 41 data pins over the slew limit at SS, 3 at TT and FF;
  ``scan_in[1]`` without a port buffer.
- Flat clock report: 128.3 ps of skew at SS against 100 ps. The partition's
  own span (91.6 ps) and the R0 and MX pins' mismatch (8.5 ps) already take
  the limit, and the flat report places the top's sinks about 39 ps later
  against the partitions than the flow's own measure does, a gap not yet
  traced.
- Flat timing on both levels' final data fails (run record top_region_2). Func
  setup reads -39.2 ps at SS on a lane crossing (``u_broadcast.in_marker[4]``
  into ``u_stream1``'s lane queue), and -16.0 ps on the ring scan input into
  ``u_stream1``. Hold reads -209.4 ps at SS and -167.3 ps at FF on the ring
  output ports: their budget counts from the mean ``ring_clk`` arrival, which
  in flat timing takes in the partitions' ring flops at about 460 ps, far
  after the top's own ring registers (design review C6). The shift mode fails
  alike. The crossings' hold passes at FF, worst +2.7 ps.
- ``make signoff`` has not run to its end from a clean checkout: it takes about
  11 hours, and run record make_signoff_1 stopped after the partition.
- Budgets (closure plan, section 7): the partition's constraints still hold
  the floorplan's port budgets. The budgets measured on a routed top (the
  stock tree's top_eco_4) are in the integration notes, not in the
  partition's constraints, and were not measured again on the regional top.
