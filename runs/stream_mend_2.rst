Stream mend 2: the partition's tree and its output budgets
==========================================================

The routed partition of run record stream_mend_1 went through two more ECO
rounds and a Vt swap, at 8 threads, on the flow of commit ``8bd2967``, against
the port budgets of commit ``7d23925``. Those budgets follow the rule of
Specification, Port budgets, with the margin on the demanding side for minima
too; the output minima became 21 to 74 ps more demanding (stream output
-47 ps, was -10 ps).

The partition's budgets, before any edit
----------------------------------------

``signoff run signoff/gso_stream.toml --only slack`` on the database of run
record stream_mend_1 against the new budgets:

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 71 s
           fail output_hold/func/TT: -0.009203 ns (at least 0), u_out/out_data[42]$_DFFE_PP_/QN to out_data[42]; 78 of 191 endpoints miss
           fail output_hold/func/FF: -0.021146 ns (at least 0), u_out/out_data[36]$_DFFE_PP_/QN to out_data[36]; 165 of 191 endpoints miss

The tree
--------

``make stream-clock`` put 77 flops of lane 0's slot 2 at 330 to 338 ps behind
the pin at SS, 40 ps after every other flop (226.6 to 290 ps). Their gate's
first tree net, ``clknet_0_u_queue[0]/slot_clock[2]``, reached four of its
eight buffers 60 um away, 65.5 ps after its driver; the next longest tree net
of the partition took 31.7 ps. The ECO round now splits a tree net whose
farthest sink's clock comes more than 40 ps after its driver
(``STREAM_ECO_CLOCK_WIRE``), in groups of sinks within 25 um: this net's four
far buffers went behind one new BUFx12.

.. list-table:: Flops behind the clock pin (``make stream-clock``, routed and extracted)
   :header-rows: 1

   * - Corner
     - stream_mend_1
     - stream_mend_2
   * - SS
     - 226.6 to 337.7 ps, mean 257.1 ps, spread 111.1 ps
     - 226.8 to 288.6 ps, mean 256.4 ps, spread 61.9 ps
   * - FF
     - 140.2 to 227.9 ps, mean 159.5 ps, spread 87.7 ps
     - 140.3 to 189.5 ps, mean 158.9 ps, spread 49.2 ps

Rounds
------

.. list-table:: Flow's figures of each round (extraction, both corners)
   :header-rows: 1

   * - Round
     - Start
     - Edits
     - Routed, sign-off's slack
   * - 4 (``make stream-eco-round`` with ``STREAM_ECO_LATER``)
     - setup +3.3 ps, hold -21.4 ps (the stream outputs)
     - 50 hold buffers out, the tree net split, setup repair, hold repair
       at the outputs where setup allows
     - detailed route clean in 9 min 32 s; setup -47.6 ps at SS on 13 lane
       inputs, output hold -20.6 ps at FF on 134 of 191 outputs
   * - 5 (the same settings)
     - setup -46.9 ps, hold -21.0 ps
     - 170 hold buffers out, setup repair
     - detailed route clean in 10 min 56 s; setup -15.7 ps at SS on 4 lane
       inputs, output hold as before
   * - Vt swap (``make stream-eco-vt``)
     - setup -15.8 ps, hold -20.3 ps
     - four HB4xp67 hold buffers from RVT to LVT
     - no routing change; setup +5.0 ps on the flow's reading

In both rounds the routed lane inputs came out worse than the round's own
estimate: the hold buffers that the tree step had put before the lane capture
registers (HB4xp67, 123 ps at SS) drove 4 to 6 fF after their wires were
routed again, and took 143 to 162 ps. The Vt swap (``flow/scripts/eco_vt.tcl``)
moves the cells of each failing path one Vt step faster, slowest first, and
keeps a swap only where the endpoint gains setup and keeps at least 2 ps of
hold; each of the four kept 36 to 44 ps of hold.

The stream outputs cannot hold the new minimum. The same flop, inverter and
output buffer take 102 ps at SS and 47 ps at FF, and the flops sit at the
mean arrival at SS and 13 ps before it at FF. The 811 ps output maximum leaves
them 5 ps of setup at SS, and the -47 ps minimum wants 21 ps more delay at FF,
which any added cell would cost more than once over at SS, since the path
itself takes 2.2 times as long at SS as at FF. Hold repair mended
the outputs where setup allowed (134 of 191 still miss, from 165), and the
round's last delay-cell pass now leaves output ports and endpoints with less
than 60 ps of setup alone.

Sign-off
--------

``signoff run signoff/gso_stream.toml --record`` on commit ``8bd2967``
(7 min 17 s), before the miss was listed in ``signoff/pending``:

.. code-block:: text

   FAIL  slack        32 of 36 items passed, 108 s
           fail output_hold/func/TT: -0.008598 ns (at least 0), u_out/out_data[42]$_DFFE_PP_/QN to out_data[42]; 85 of 191 endpoints miss, by 0.3835 ns in all
           fail output_hold/func/FF: -0.020661 ns (at least 0), u_out/out_data[36]$_DFFE_PP_/QN to out_data[36]; 134 of 191 endpoints miss, by 1.921 ns in all
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF FAIL gso_stream (not signed off): 27 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults, record

(the shift mode repeats the two output hold items). Every other group passes,
the die goal of 16,610 um2 among them. Run again with ``--record`` on commit
``2807d30``, with the miss listed, the same database gave ``SIGNOFF OPEN
gso_stream (not signed off): 27 passed; open: slack`` with the same figures.

.. list-table:: Project checks on the partition's final data
   :header-rows: 1

   * - Check
     - Result
   * - ``make stream-clock``
     - flops 226.8 to 288.6 ps behind the pin at SS (spread 61.9 ps), 140.3
       to 189.5 ps at FF (49.2 ps)
   * - ``make cell-mix``
     - PASS: hold buffers 1.77% of the standard-cell area, SLVT 20.0% of the
       cells, utilization 55.8%

.. list-table::
   :header-rows: 1

   * - Figure
     - stream_mend_1
     - stream_mend_2
   * - setup at SS (sign-off)
     - +2.3 ps
     - +5.2 ps
   * - hold at FF (sign-off)
     - +0.3 ps (earlier budgets)
     - -20.7 ps, at the stream outputs against the -47 ps minimum
   * - die
     - 16,606 um2
     - 16,606 um2
   * - cell area
     - 6,610.9 um2
     - 6,603.3 um2
   * - wire length
     - 302,102 um
     - 301,780 um
   * - power at TT
     - 43.2 mW
     - 43.2 mW
