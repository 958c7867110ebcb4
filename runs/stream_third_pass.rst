Partition third pass: clock gates and leaf buffers before the tree
==================================================================

The build folder was rebuilt from the committed files at f4281fd (synthesis,
floorplan, placement and clock tree of the partition, synthesis and placement
of the top). The run was stopped at the start of the partition's global route,
so nothing here is routed.

Cause and change
----------------

In run record stream_route_1 the register files' clock gates (ICGx1) drove the
files' clock pins with up to 452 ps of slew at SS, worst where a gate sat 18 um
from its pin, and lane 0's slot trees broke the clock slew limit once routed.
``flow/gso_stream/pre_cts.tcl`` now makes each of the 16 gates in front of a
register-file clock pin an ICGx4 and sets it beside the pin, and the tree's
buffer list has no BUFx4, so that leaf drivers depend less on the routed wire.

.. code-block:: text

   pre_cts: 16 register-file clock gates made ICGx4 and set beside their clock pins
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0046] Found 729 endpoints with hold violations.
       final |       0 |     728 |            0 |    +1.0% |   5.105 |   0.000 | u_queue[1]/in_data_q[26]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 728 hold buffers.

Figures are on placement estimates with the tree built (log 4_1_cts).

.. list-table::
   :header-rows: 1

   * - Figure
     - stream_second_pass (tree, GRT)
     - this pass (tree, placement estimate)
   * - Setup WNS at SS
     - +25.5 ps (GRT)
     - no violation before repair
   * - Hold WNS at FF after repair
     - +5.0 ps (GRT)
     - +5.1 ps
   * - Hold buffers inserted by the tree step
     - not compared
     - 728

Not run
-------

Global and detailed routing of this tree, the clock latency and slew on routed
parasitics (which decide whether the change works), and the split ECO round
(``make stream-eco-route``). The top was placed against views of the placed
partition and went no further (setup -32.6 ps at scan_out[0] after repair at
placement, hold +0.003 ps).
