Top mend 2: the top's rounds against the partition of stream_mend_2
===================================================================

The routed top of run record top_mend_1 (after its three ECO rounds) went
through three more rounds in variant folders, each from the one before, on the
flow of commits ``8bd2967`` and ``90b6d1d``, at 6 threads for the edits and
12 for the detailed route, and then a Vt swap on the flow of commit
``627e1c2``. The rounds took the partition's views of run record
stream_mend_2 (the third round from the start also its fast view with the
20 ps crossing margin; the first two had read the earlier one, since a round
did not make that view again, which it now does), and levelled the regional
tree to the new partition's middle, 258 ps at SS and 165 ps at FF behind the
pins.

Each round also levels ``ring_clk`` now (design review C15). On the routed top
of run record top_mend_1 the top's 195 ring registers stood 78.2 ps after the
partitions' ring flops at SS and 16.9 ps at FF. Flat timing takes the ring
ports' budgets from the mean arrival over all ring registers, which the
partitions' 864 ring flops set, and the top's own sign-off from the top's ring
registers alone, so the two disagreed on hold at the ring input registers by
about that offset (-29.1 ps flat at SS, a pass at the top). The first round
took three delay buffers from in front of ``clk_ring_top``:

.. code-block:: text

   eco_level: top ring registers +76.2 ps at SS and +15.7 ps at FF against the partitions' ring flops, -59.3 ps of shift wanted, 3 delay buffers
   eco_level: 3 delay buffers taken from in front of clk_ring_top

and the later rounds found +20.7 and +22.2 ps at SS (-15.4 and -14.3 ps at FF)
and left it.

.. list-table::
   :header-rows: 1

   * - Round
     - Settings and edits
     - Start (extraction)
     - Own estimate / global route, setup
     - Routed, sign-off's slack (``--only slack,electrical``)
   * - eco7
     - ``TOP_ECO_REGIONS``; 256 hold buffers out, 183 in, 231 cells new or
       resized; 2 delay buffers out in front of ``clk_top_root``
     - setup -45.9 ps, hold -18.0 ps
     - +10.1 / +12.9 ps
     - setup -72.8 ps on 86 endpoints, hold +2.0 ps, 59 slew pins at SS
   * - eco8
     - ``TOP_ECO_REGIONS``; 616 hold buffers out, 44 in, 229 cells; 1 delay
       buffer in front of ``clk_top_root``
     - setup -62.9 ps, hold -14.3 ps
     - +10.2 / -6.0 ps
     - setup -23.4 ps on 100 endpoints, hold -9.4 ps at TT on 99 lane
       inputs, 69 slew pins
   * - eco9 (kept)
     - ``TOP_ECO_REGIONS`` without hold-buffer recovery; 119 hold buffers in,
       145 cells; 1 delay buffer out in front of ``clk_top_root``
     - setup -23.5 ps, hold -22.3 ps
     - +10.7 / -18.7 ps
     - setup -29.4 ps on 67 endpoints, hold +4.7 ps, 86 slew pins

Every detailed route ended with no violation, in 29 to 35 minutes. The repair
on the global route stopped on RSZ-0074 at ``net13053`` in each round
(design review C11). The trunk shift of the core tree went one delay buffer
each way in eco8 and eco9 (+11.1 and -12.1 ps wanted, a buffer being about
19 ps at SS): the step is coarser than what the levelling asks for. The
setup misses all start at a ``streamK_ready`` input in the worst paths
reported; on eco7 one buffer of the ready fanout took 154 ps after its routed
wire. eco9 went on to the Vt swap.

Vt swap
-------

``make top-eco-vt`` (``flow/scripts/eco_vt.tcl`` with
``ECO_VT_SETUP_MARGIN=10``, in the variant eco10, a copy of eco9) took each
path with less than 10 ps of setup on the flow's reading and moved its cells
one Vt step faster, the slowest first, keeping a swap only where the
endpoint gained setup, kept at least 2 ps of hold and the design's worst hold
stayed at or above 0:

.. code-block:: text

   eco_vt: before: setup -29.9 ps (69 endpoints miss), hold 4.0 ps
   eco_vt: u_out3/_3798_ AND3x1_ASAP7_75t_R to AND3x1_ASAP7_75t_L, u_out3/stream_data[34]$_DFFE_PP_/D setup -29.9 to -19.6 ps, its hold 16.3 ps
   eco_vt: 98 swaps, 77 endpoints still missing setup
   eco_vt: after: setup -16.8 ps (27 endpoints miss), hold 4.0 ps

("missing" counts the 10 ps margin). A flavor keeps the footprint and the
pins, so the routing stayed as it was, and the final report and the GDS were
written again. The result replaced the flow's base variant, and ``make
top-eco-rounds`` now chains the six rounds and the swap.

Sign-off
--------

``signoff run signoff/gso_top.toml --record`` on commit ``627e1c2``
(16 min 39 s, DRC most of it), with the partition's verdict of run record
stream_mend_2:

.. code-block:: text

   OPEN  electrical   slew/func/SS: 86 pins over; worst u_broadcast.in_data[903]$_DFF_P_/D 0.4921 ns (at most 0.32)
   OPEN  slack        setup/func/SS: -0.01634 ns (at least 0), stream3_ready to u_out3/stream_data[11]$_DFFE_PP_/D; 24 of 16596 endpoints miss, by 0.1923 ns in all
   OPEN  levels       gso_stream: build/signoff/gso_stream/report.json says OPEN [open: listed at the block's level]
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF OPEN gso_top (not signed off): 26 passed; open: slack, electrical, levels; not applicable: frozen, antenna, rebuilt, faults, record

It passes hold at every corner (+4.7 ps at FF), routing, DRC, LVS, drop
(1.11% on VDD, 1.12% on VSS), every clock check (clock slew 55.9 ps at TT,
port registers within 20.9 ps of the mean on ``core_clk`` and 25.9 ps on
``ring_clk``), power (212.2 mW), gate-level simulation, mutants, coverage
and the die goal of 97,070 um2 (97,063 um2). The same run on eco9 before the
swap (commit ``90b6d1d``) read setup -29.4 ps on 67 endpoints with the rest
unchanged. The 86 slew pins at SS are the output stages' entry registers (42)
and the gates beside them (12), the broadcast registers' data inputs (17),
five repeater inputs, and the output stages' clock-gate test enables (10).

Project checks
--------------

.. list-table:: Project checks on the final data of both levels
   :header-rows: 1

   * - Check
     - Result
   * - ``make cell-mix``
     - PASS: top hold buffers 4.02%, SLVT 12.9%; partition 1.77%, 20.0%
   * - ``make flat-lvs``
     - PASS: 203,692 nets and 733,606 pins of the merged GDS
   * - ``make reset-sim``
     - PASS: no control output unknown from reset to 803.750 ns (the RTL,
       four-state)
   * - ``make scan-sim``
     - PASS: the partition's 2 chains (8,906 flops) and the top's 10 chains
       (42,573 flops), on eco9 before the Vt swap, which changed only cells'
       Vt flavors
   * - ``make clock-report``
     - PASS: skew 89.7 ps at SS and 84.1 ps at FF; top flops 435.0 to
       476.4 ps, partition flops 425.7 to 495.3 ps at SS; insertion at most
       506.0 ps
   * - ``make flat-timing``
     - FAIL: func setup -28.4 ps at SS inside the top (``stream3_ready`` to
       ``u_out3``'s head register) and -4.7 ps across the boundary
       (``scan_in[4]`` into ``u_stream1`` at the top's 470 ps scan budget);
       hold passes in both modes at both corners (+17.3 ps at SS, +4.3 ps at
       FF), inside each level and across every boundary, where the top of
       run record top_mend_1 read -29.1 ps at its ring input registers

Before the Vt swap (eco9) flat setup read -41.5 ps inside the top and the
same -4.7 ps across the boundary; on eco7, whose trees stood as they do now,
flat timing read hold +17.3 ps at SS, the ring input registers included, and
the flat clock report 87.8 ps of skew.

``make top-budgets`` was not run on this top: the partition's budgets come
from the tops of run records top_region_5 and top_mend_1 by the rule of
Specification, Port budgets, and flat timing (above) times the crossings of
this top directly.
