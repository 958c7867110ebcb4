Top clock tree 3: chains stitched by clock net
=============================================

The top was placed and its tree built again from its floorplan (variant p6, 6
threads), with two changes since run record top_cts_2: ``scan_stitch.tcl``
stitches the chains by clock net, as the partition does, and the partition's
latency behind its pin is the measured mean of its second pass with the pin
driven ideally (318 ps at SS, 191 ps at FF, in ``flow/gso_top/config.mk``)
instead of the first pass's 347 and 199 ps. The partition views are still those
of the partition's three-high clock-tree database.

.. code-block:: text

   Scan: chain 0 on core_clk, 6722 flops, ends at u_out2/g_entry\[4\].stored\[124\]$_DFF_P_
   post_cts: repaired slow top sinks  6730, mean  463.6 ps,  438.9 to  547.9 ps
   post_cts: repaired slow port registers  1163,  -24.7 to  +84.3 ps about the mean
   post_cts: repaired slow partition pins 170.0 169.6 169.6 170.0 ps (...), sinks' mean 487.8 ps (pins and 318 ps inside), +24.2 ps against the top sinks
   post_cts: repaired fast partition pins 107.4 107.0 107.0 107.4 ps (...), sinks' mean 298.2 ps (pins and 191 ps inside), -8.5 ps against the top sinks
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   final |       1 |     309 |            0 |    +1.0% | -72.171 | -5198.007 | u_out2/stream_data[65]$_DFFE_PP_/D
   cell_mix: hold buffers 7261, area 529.4 um2 (9.80% of standard-cell area, limit 10.0%)

.. list-table:: After the tree and repair (placement parasitics)
   :header-rows: 1

   * - Figure
     - Tree 2 (chains by location)
     - Tree 3 (chains by clock net)
     - Target
   * - Hold buffers
     - 14,070, 17.56%
     - 7,261, 9.80%
     - under 10%
   * - Hold WNS, TNS after repair
     - -45.8 ps, -1,265 ps
     - -72.2 ps, -5,198 ps
     - 0
   * - Setup WNS after repair
     - -39.0 ps
     - -55.2 ps (``scan_out[0]``)
     - 0
   * - Top sinks at SS
     - 456.4 to 547.4 ps
     - 438.9 to 547.9 ps
     - at most 595 ps
   * - Port registers about the mean at SS
     - -24 to +38 ps
     - -25 to +84 ps
     - within 47 ps
   * - Partition sinks against top sinks, SS and FF
     - +7.2 ps, -25.7 ps
     - +24.2 ps, -8.5 ps
     - within 20 ps
   * - SLVT share
     - 8.4%
     - 9.8%
     - at most 35%

Stitching by clock net halved the hold buffers, but hold repair stopped short
(RSZ-0064) with 5.2 ns of hold TNS left, its worst on the output stages' data
registers, so the figure under the limit is not a closed result. The new
placement also left some port registers 84 ps after the mean, which signoff's
clocks check (5% of the period) would fail. Neither was diagnosed further in
this run.

Not run
-------

Global and detailed routing, the GDS and sign-off of this database.

Correction
----------

The hold-buffer figure of this run came from a version of
``scripts/cell_mix.tcl`` that missed hold buffers inside modules. Counted again,
this database holds 8,497 hold buffers, 11.5% of the standard-cell area, over
the limit (run record top_cts_4).
