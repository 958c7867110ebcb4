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
