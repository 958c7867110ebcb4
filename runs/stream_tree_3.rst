Stream tree 3: levelling the routed partition in its ECO round
==============================================================

The kept partition (run record make_signoff_1) spreads its flops over 91.6 ps
at SS behind the clock pin once routed and extracted. Levelling at the tree
step did not survive routing, because the tree's nets beside the register
files take another route on each global route (run record stream_tree_2).
These runs level the routed tree instead, on its own extraction, inside the
partition's ECO round, so that only the nets that the levelling changes are
routed again.

``flow/gso_stream/eco_level.tcl`` is sourced by ``flow/scripts/eco.tcl``
(``ECO_LEVEL_TCL``) after the parasitics of both corners and the constraints
are read. It walks the ``core_clk`` tree from the port, takes the arrival of
every flop and register-file clock pin at SS and FF from that one
measurement, and plans a window of 40 ps (``ECO_LEVEL_WINDOW``) at SS. Late
branches, top down, lose a delay buffer (the tree builder's ``delaybuf_*``,
or a ``clk_level_*`` buffer of a levelled tree) or move onto their parent
buffer's input. Early branches, top down, take a chain of BUFx2
``clk_level_eco_*`` buffers at their input, counted as 23 ps for the first
and 18 ps for each further one (run record stream_tree_2). Of the window tops
whose predicted spread stays within 2 ps of the window, the script takes the
one that moves the mean least. The new buffers are legalized around the
locked rest. eco.tcl then repairs as before and destroys the wires of every
net whose pins changed.

Both runs started from a copy of the kept partition's build in a variant
folder (``STREAM_VARIANT`` in the Makefile), at 3 threads::

   make stream-eco-round STREAM_VARIANT=lvl1 NUM_CORES=3 ECO_LEVEL_TCL=$PWD/flow/gso_stream/eco_level.tcl
   make stream-clock STREAM_VARIANT=lvl1 NUM_CORES=3

The kept partition was built without ``TREE_LEVEL``, so it holds no
``clk_level_*`` buffers. Its only delay buffers are 16 BUFx12
``delaybuf_*`` cells of the tree builder.

First round (lvl1): branches moved up
-------------------------------------

The plan of lvl1 chose the window 331 to 371 ps (ECO session, port with the
flow's driving cell, about 49 ps later than the clock report) for a mean
0.9 ps later, with 15 edits:

.. code-block:: text

   eco_level: before    SS 7356 sinks, min 325.7, mean 345.8, max 421.5, spread 95.8 ps
   eco_level: window 331 to 371 ps at SS, 15 edits
   eco_level: clkbuf_2_0_0_u_queue\[0\]\/slot_clock\[3\] moved onto the input of clkbuf_0_u_queue\[0\]\/slot_clock\[3\], 27 sinks 32.4 ps earlier
   eco_level: 2 delay buffers taken out, 9 branches moved up, 4 delay buffers added in front of 4 branches
   eco_level: predicted SS 7356 sinks, min 330.8, mean 346.7, max 370.8, spread 40.0 ps
   eco_level: predicted FF 7356 sinks, min 192.1, mean 203.8, max 223.9, spread 31.7 ps

The round put in 22 hold buffers, destroyed the wires of 188 nets (35 of
them clock nets), and its detailed route ended with no violations after 62
minutes in all. Extracted, the flops spread more than before:

.. code-block:: text

   slow: core_clk flops 7340 sinks, min 283.2, mean 300.3, max 382.3 ps, spread 99.1 ps
   fast: core_clk flops 7340 sinks, min 173.7, mean 189.1, max 230.5 ps, spread 56.8 ps
   slow: core_clk register file clocks 16 sinks, min 277.1, mean 299.5, max 307.3 ps, spread 30.2 ps

The register files came in as planned. Lane 0's slot trees did not. Each
move of a ``clkbuf_2_*`` slot buffer onto the input of ``clkbuf_0`` of its
slot tree put a BUFx8 on the net that the slot's ICGx1 drives, which grew
from about 1.5 um to 24 to 32 um. In slot 3 the gate's delay rose from 27 to
71 ps and that of ``clkbuf_0`` from 34 to 52 ps, so slot 3's leaves came 57
to 67 ps later and slot 1's 43 to 54 ps later, where the plan had them about
30 ps earlier. The gates of slots 0 and 2, moved onto the net of
``clkbuf_1_0__f_core_clk``, saw their clock 40 ps earlier, but their outputs
moved only 6 and 9 ps, for the same reason. A move saves the skipped
buffer's delay only where the moved cell's wire and its new driver's load
stay as they were, and the plan, made on one measurement, cannot see either.
Hold at FF fell to -22.1 ps at ``u_queue[0]/g_slot[3]`` behind the late
slot tree.

The script now moves a branch only onto a net driven by a tree buffer within
``ECO_LEVEL_MOVE_SPAN`` um of it, and by default never.

Second round (lvl2): delay buffers only
---------------------------------------

lvl2 started again from the kept partition, with moves off. With delay
buffers alone the late branches (lane 0's slot trees and the register files
of ``u_queue[3]/u_lo``) set the window's top, so the plan raised everything
else by up to 59 ps:

.. code-block:: text

   eco_level: window 380 to 420 ps at SS, 33 edits
   eco_level: 2 delay buffers in front of clkbuf_0_core_clk_regs, 3176 sinks 41.0 ps later
   eco_level: 3 delay buffers in front of clkbuf_leaf_7_core_clk, 512 sinks 59.0 ps later
   eco_level: 0 delay buffers taken out, 0 branches moved up, 48 delay buffers added in front of 33 branches
   eco_level: predicted SS 7356 sinks, min 379.8, mean 398.6, max 421.5, spread 41.6 ps
   eco_level: predicted FF 7356 sinks, min 218.6, mean 232.4, max 259.3, spread 40.6 ps

That is a mean about 53 ps later at SS. On the wire-load estimates of the
changed nets the round found 191 hold misses and put in 192 hold buffers,
and destroyed the wires of 1,195 nets on 240 new or resized cells and their
neighbours. Its detailed route left 3,289 violations after the first
iteration (lvl1: 784), then 582, 434 and 311 after the next three. The
route was stopped there, in its fourth iteration, so lvl2 has no extracted
figures. Its later mean alone rules it out: the partitions' flops already
reach 564.4 ps in the flat clock report, and 53 ps more would pass the
595 ps insertion limit unless the top's trunk gave the same back.

.. list-table:: Kept partition and the two rounds; latency behind the clock pin from ``make stream-clock`` (ps); timing with the flow's constraints, both corners, on the extraction
   :header-rows: 1

   * - Figure
     - kept partition
     - lvl1
     - lvl2
   * - flops at SS, min / mean / max, spread
     - 276.3 / 297.0 / 367.9, 91.6
     - 283.2 / 300.3 / 382.3, 99.1
     - not measured
   * - flops at FF, min / mean / max, spread
     - 176.4 / 188.1 / 243.6, 67.2
     - 173.7 / 189.1 / 230.5, 56.8
     - not measured
   * - register-file clocks at SS, min / mean / max
     - 297.3 / 320.9 / 373.2
     - 277.1 / 299.5 / 307.3
     - not measured
   * - register-file clocks at FF, min / mean / max
     - 182.7 / 197.8 / 235.2
     - 170.6 / 183.3 / 188.1
     - not measured
   * - setup WNS at SS
     - +27.6
     - +32.3
     - not measured
   * - hold WNS at FF
     - +5.1
     - -22.1
     - not measured
   * - delay buffers added / taken out
     - none
     - 4 / 2 (and 9 branches moved up)
     - not measured
   * - hold buffers (``scripts/cell_mix.tcl``)
     - 1,453, 2.43%
     - 1,475, 2.47%
     - not measured

Setup and hold here come from the flow's constraints (``flow.sdc``), read as
eco.tcl reads them, so they are the ECO round's figures and not sign-off's
(make_signoff_1 signed off at +55.9 ps of setup and +5.1 ps of hold).

The flops' spread at FF fell from 67.2 to 56.8 ps in lvl1 and the register
files' from 75.9 to 30.2 ps at SS, but the flops' spread at SS rose from
91.6 to 99.1 ps and hold at FF failed, so lvl1 is not a candidate.

Not run
-------

- lvl2's detailed route was stopped, so its extraction, clock report,
  timing and cell mix are not measured. Its plan raises the mean by about
  53 ps at SS, which the top would have to take up.
- No sign-off run of either variant, and no flat clock report or flat timing
  with either.
- Shift mode was not timed. Slew and capacitance were read only from the
  flow's constraints on lvl1 (no violators).
- lvl1 ran an earlier form of the script that moved branches with no limit
  and did not list its raised branches; lvl2 ran the script as it stands.
