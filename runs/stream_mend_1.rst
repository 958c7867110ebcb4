Stream mend 1: the partition laid out again with the mended RTL
===============================================================

The mended RTL (one-cycle resets, the ``CONFIG`` apply window, 64 primitive
ends a lane) and the port budgets measured on the routed top went into a new
layout of the partition, from synthesis, at 8 threads, on the flow of commits
``fd6a31d`` to ``1e381ce``. The outline follows from the mended netlist by the
rule of Specification, Sizes and margins.

.. code-block:: text

   Floorplan: cells 6097.7 um2 (flops as scan flops), macros 2247.2 um2, utilization 52%
   Floorplan: core 107.082 x 149.850 um, die 0 0 109.242 152.010
   Band: M6 92.928 to 152.010 um kept for the top, 8 strap gaps of 1.0 um at a pitch of 7.232 um

The netlist has 39,999 standard cells (40,007 by the Yosys count with the
eight register files), against 33,423 before the mends; the four boundary
stores of 64 ends take most of the difference.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Figures
   * - tree step, repair on placement estimates
     - setup from -42.7 to -11.9 ps (the repair's 5 ps margin counted), all
       on ``out_data`` and ``out_eop`` against the 811 ps output budget; 24
       hold buffers
   * - global route
     - no overflow, 383,991 um; setup -16.4 ps on 80 ``out_data`` endpoints
       after repair, 380 hold buffers
   * - detailed route
     - 0 violations in 31 min 47 s
   * - routed, extracted (first ECO round's reading)
     - setup -6.1 ps, hold -15.0 ps

ECO rounds
----------

The first round (``make stream-eco-round`` with the defaults) repaired to +5 ps
of setup and hold on its estimate. Its routed result was signed off as a trial
and failed three items:

.. code-block:: text

   FAIL  electrical   port_buffers: 1 ports meet logic with no buffer or pad between: scan_in[1]
   FAIL  slack        setup/func/SS: -0.014926 ns (at least 0), in3_data[116] to u_queue[3]/in_data_q[116]$_DFF_P_/D; 12 of 18489 endpoints miss

(and the bench's run count, since the new cases were then eight runs of their
own, later merged into the twelve). The lane inputs carry the new 676 ps
budget, and the tree step's hold repair had put an HB4xp67 (123 ps at SS) in
front of each capture register. The capture registers hang on the main tree,
43 ps before the mean at SS and 18 ps after it at FF, since the mean is set by
the slot and assembly registers behind clock gates, whose branches scale more
from FF to SS. Hold at FF therefore needs some delay where setup at SS has
little room.

The second round stopped on RSZ-0074 in the slew repair after hold repair,
on a net that the first round had routed again. From the second round on, the
rounds take out hold buffers that leave 10 ps of hold slack, put back the port
buffers that repair took out (``STREAM_ECO_LATER``), and go on past RSZ-0074
there.

.. list-table:: Flow's figures at the start of each round (extraction, both corners)
   :header-rows: 1

   * - Round
     - Setup
     - Hold
     - Hold buffers taken out
   * - 1
     - -6.1 ps
     - -15.0 ps
     - none
   * - 2
     - -14.3 ps (TNS -101.9 ps)
     - +1.8 ps
     - 228 (86 put in again by hold repair)
   * - 3
     - -48.5 ps (TNS -946.3 ps)
     - +1.2 ps
     - 73
   * - after 3
     - +3.3 ps
     - +0.5 ps
     -

The second round's hold repair put 86 delay cells back on the lane inputs
against its estimate, and the routed result missed by 48.5 ps; the third round
took 73 of them out and resized the rest. A fourth round, with the clock nets
split from 60 ps of sink slew, stopped on GRT-0116 (congestion when its
incremental route was closed) before writing anything, so the partition keeps
the third round's result and ``make stream-eco`` runs three rounds.

Sign-off
--------

``signoff run signoff/gso_stream.toml --record`` on the third round's database
(commit ``abdcb6c``, 9 min 35 s):

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 20 (all): rtl/gso_assembly.sv:437: u_assembly.assembly_valid_d stuck at 1 in '~assembly_valid_d', in the logic of u_assembly.advance_next
           note: survivor 106 (control): rtl/gso_lane_queue.sv:141: u_merge.boundary_pop[1] inverted in 'boundary_entry[i] <= end_count;', in the logic of u_queue[1].boundary_entry
   SIGNOFF PASS gso_stream: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Run again with ``--record`` on commit ``5b692fd``, whose bench holds the later
cases for the surviving mutants, the same database gave the same verdict and
figures.

.. list-table::
   :header-rows: 1

   * - Figure
     - make_signoff_1
     - stream_mend_1
   * - cells at synthesis
     - 33,423
     - 39,999
   * - die
     - 14,545 um2
     - 16,606 um2
   * - setup at SS (sign-off)
     - +55.9 ps
     - +2.3 ps
   * - hold at FF (sign-off)
     - +5.1 ps
     - +0.3 ps
   * - cell area
     - 5,509.7 um2
     - 6,610.9 um2
   * - wire length
     - 278,160 um
     - 302,102 um
   * - drop, VDD and VSS
     - 0.38% and 0.33%
     - 0.26% and 0.28%
   * - power at TT
     - 40.4 mW
     - 43.2 mW
   * - flops behind the clock pin at SS (``make stream-clock``)
     - 276.3 to 367.9 ps, mean 297.0 ps
     - 226.6 to 337.7 ps, mean 257.1 ps (spread 111.1 ps)
   * - the same at FF
     - 176.4 to 243.6 ps, mean 188.1 ps
     - 140.2 to 227.9 ps, mean 159.5 ps
   * - hold buffers, SLVT share (``make cell-mix``)
     - 2.43%, 14.5%
     - 1.89%, 19.9%

Setup and hold pass with almost no margin, and the flops spread 111.1 ps
behind the clock pin at SS, more than the 100 ps that the flat skew limit
allows the whole block, so the flat clock report cannot pass with this tree.
The mutation check caught 29 of 30 mutants and 19 of 20 in control logic,
within its limits; the two survivors get better tests.

Budgets of the kept top
-----------------------

The top of run record top_mend_1, after its three ECO rounds, needs more than
the partition's budgets of run record top_region_5 on six groups (``make
top-budgets``): the order inputs (404.4 ps against 390 ps), ``config_ready``
(308.5 ps against 308 ps), the earliest ``out_ready`` (44.6 ps against
51 ps), the core reset (279.5 ps against 275 ps), the ring inputs (1424.1 ps
and 177.8 ps against 665 and 178 ps) and the ring scan chain. Each budget now
takes the worse of the two tops with 10 ps of margin (commit ``de59055``). The
partition was laid out against the earlier budgets and signed off against the
new ones unchanged: ``signoff run signoff/gso_stream.toml --record`` on
``de59055`` gave ``SIGNOFF PASS gso_stream: 27 passed`` with setup +2.3 ps at SS
and hold +0.3 ps at FF, the same figures as before.
