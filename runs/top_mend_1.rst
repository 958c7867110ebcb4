Top mend 1: the top laid out again around the mended partition
==============================================================

The mended RTL went into a new layout of the top with ``make top-final`` at the
flow's thread counts (6, and 12 for the detailed route), from synthesis, on the
regional clock tree. Its partition views came from the mended partition's
global route (``make stream-views STREAM_VIEW_STAGE=5_1_grt
STREAM_VIEW_PROPAGATED=1``, run record stream_mend_1) until the partition's
final views were written, and the die follows from the partition's new outline
(Specification, Sizes and margins).

.. code-block:: text

   floorplan: partition 109.242 x 152.010 um
   floorplan: die 280.854 x 345.600 um
   floorplan: west strip 29.97, east strip 20.412, channels 11.988 x 11.88, margins 14.850000000000001 um
   power_sources: 72 bumps, 194 feed points

The top synthesized to 22,573 standard cells (22,581 by the Yosys count with
the four register files and four partitions).

Global-route repair session
---------------------------

The flow's repair session on global-route parasitics (``grt_level.tcl`` with
``TOP_GRT_REPAIR="design hold"``) stopped at its first repair:

.. code-block:: text

   grt_level: 1 leaves raised with 1 delay buffers, 0 lowered by 0; leaves' means now 507.7 to 532.9 ps at SS
   [ERROR EST-0104] inconsistent parasitics state
   Error: grt_level.tcl, 250 EST-0104

The session read the levelled tree of the first session and levelled it again,
and the one delay buffer that it put in by odb left the resizer's parasitics
stale. The levelling belongs to the first session alone, so the repair session
now skips it (``TOP_GRT_LEVEL=0``, commit ``4065661``) and ran through:
global-route setup -137.0 ps on 390 endpoints and hold -31.9 ps on 43.

A third session with setup repair (``TOP_GRT_REPAIR="setup hold"``) brought the
worst path from -137.0 ps to between -29.2 and -57.1 ps in 100 iterations, then stopped on
GRT-0228 in the repair's incremental route and once more when that route was
closed, so it wrote nothing:

.. code-block:: text

   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (480, 178) usage=65535 limit=3300
   grt_level: setup repair stopped: GRT-0228
   [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (480, 178) usage=65535 limit=3300
   Error: grt_level.tcl, 273 GRT-0228

The worst paths at -137.0 ps run from the top's core reset register
(``u_reset.core_reset``) through eleven slew buffers to the output stages in
the east strip (``u_out2/write_index[2]``), 250 um away. The detailed route
started from the session before, with these misses left to the ECO round on
extraction.
