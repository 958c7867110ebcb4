Top region 3: the ring clock tree, and two further ECO rounds
==============================================================

Two lines of work ran side by side on the flow of commit ``b4c2127``. Neither
reached a sign-off run, so the kept top is still top_region_2's database and
every sign-off figure in the README and ``signoff/pending`` is still that
record's.

The ring clock tree (variant regions4)
--------------------------------------

The regions3 placement was taken through the tree step again with the
``ring_clk`` tree of design review C6, at 8 threads, and the global route
aimed with the shift that top_region_2 measured (19 ps at SS, 21 ps at FF).
The tree step puts 178 ring loads behind ``clk_ring_top`` at (14.9, 178.1) um,
hangs the four partition ``ring_clk`` pins on their own channel trunk, and
delays the root onto the partitions' ring flops.

.. code-block:: text

   post_cts: built    slow ring sinks 195, mean  154.2 ps,  148.0 to  172.5 ps; partition ring pins 170.6 170.9 170.9 170.7 ps; top ring sinks -230.6 ps against the partitions' ring flops
   post_cts: clk_ring_top delayed by 262.8 ps with 15 buffers
   post_cts: balanced slow ring sinks 195, mean  427.6 ps,  421.4 to  446.0 ps; partition ring pins 166.2 166.4 166.5 166.3 ps; top ring sinks +47.3 ps against the partitions' ring flops
   post_cts: balanced fast ring sinks 195, mean  244.4 ps,  239.9 to  251.5 ps; partition ring pins 106.2 106.4 106.5 106.3 ps; top ring sinks -8.0 ps against the partitions' ring flops
   post_cts: grt      slow ring sinks 195, mean  442.9 ps,  436.2 to  462.8 ps; top ring sinks +54.9 ps against the partitions' ring flops
   post_cts: grt      slow top sinks  6730, mean  532.8 ps,  502.4 to  557.6 ps
   post_cts: grt      slow port registers  1163,  -14.1 to  +24.8 ps about the mean

The first build of this step stopped on EST-0104, since the partition ring
pins were connected by odb and the trunk buffers inserted without a new
estimate; ``region_trunk.tcl`` now estimates in between. The ring's 195 sinks
span 24 ps at SS on the tree step, where before they hung on repair buffers.
The equal-and-opposite match leaves the top's ring registers 55 ps after the
partitions' ring flops at SS and 4 ps before them at FF on the global route,
since the delay chain scales less from SS to FF than the partitions' trees.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Slew pins
     - Overflow or DRC
   * - global route, after repair (regions3 in top_region_2)
     - -82.1
     - not recorded
     - not recorded
     - 0
   * - global route, after repair (regions4)
     - -72.1
     - -16.6
     - not counted
     - 0
   * - routed, flow's final report (regions4)
     - -102.5 (362 endpoints)
     - 254 endpoints
     - 609
     - 0 violations after 1 h 13 min at 12 threads

Its ECO round was stopped in the detailed route, at the end of the session,
and the variant has no sign-off run.

Two further rounds on top_region_2's database (variants eco2, eco3)
-------------------------------------------------------------------

The kept database was copied to eco2 and given a second regional round with
hold-buffer recovery at 10 ps, slew repair at a 20% margin, repeaters on data
nets over 60 um and a 10 ps setup margin. Its final database read -41.0 ps of
setup where hold buffers stood with 62 to 86 ps of hold slack (hold19153,
``u_out3/hold16872``), and the round took 1,900 of 2,385 hold buffers out and
put 438 back. The round's routed result had 113 slew pins (design review C8):
the round timed the nets that it changed with no wire (EST-0027), and hold
repair had put delay cells in front of several D pins after slew repair. A
probe showed that an estimate read before the extraction (``estimate_parasitics``
then ``read_spef``) cannot serve the round, since the resizer then stops on
EST-0104 after the first edit by odb, and that global-route parasitics for
every net read hold 70 ps worse than the extraction. The round now repairs
slew again after hold repair and puts back port buffers that repair took out
(``scan_in[1]`` had none since the placement). eco3 is a third round on
eco2's result with these changes and no tree edit.

.. list-table:: Flow's final report, both corners loaded
   :header-rows: 1

   * - Database
     - Setup WNS / TNS (ps)
     - Hold endpoints
     - Slew pins
     - Cap pins
     - Hold buffers (project script)
   * - top_region_2 (kept; timing read in eco2's session, slew from its sign-off run at SS)
     - -41.0 / -520
     - worst -12.5 ps (ring_clk)
     - 41
     - not recorded
     - 6.13%
   * - eco2
     - -7.7 / -22
     - 0
     - 113
     - 3
     - not measured
   * - eco3
     - +0.8 / 0
     - 0
     - 66
     - 1
     - 3.79% (SLVT 12.1%, utilization 74.8%)

eco2 and eco3 were routed at 6 and 3 threads with 0 violations. The ring
clock there is still built by repair buffers, so sign-off's clocks check
would fail on it as on the kept database.

Not run
-------

No sign-off, flat timing, clock report or scan simulation ran on regions4,
eco2 or eco3. The kept top is unchanged.
