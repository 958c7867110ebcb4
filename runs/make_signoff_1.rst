Make signoff 1: both levels from a clean checkout
=================================================

``make signoff`` was started on a checkout with an empty ``build/`` folder at
commit ``5bc19bb`` (its flow and RTL the same as ``cb4ffc0``), with the
installed tools and nothing else. It ran the partition from synthesis to its
hand-off views, then ``signoff run signoff/gso_stream.toml --record``, and had
begun the top's synthesis when it was stopped, 3 h 46 min after its start, to
give the cores to the regional tree's detailed route (run record
top_region_1). The top's stages, its sign-off run and the project's own checks
were not reached.

.. list-table:: Stages reached (partition at 8 threads)
   :header-rows: 1

   * - Stage
     - Ended after
   * - synthesis (33,423 cells)
     - 2 min
   * - floorplan and placement
     - 13 min
   * - tree
     - 15 min
   * - global route
     - 28 min
   * - detailed route
     - 1 h 22 min
   * - final report and GDS
     - 1 h 59 min (about 37 min of it in the final report)
   * - four ECO rounds (``make stream-eco``), each with its detailed route
     - 3 h 22 min
   * - hand-off views, then the sign-off run (23 min)
     - 3 h 46 min

.. code-block:: text

   SIGNOFF PASS gso_stream: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table:: The partition built again against run record stream_route_3
   :header-rows: 1

   * - Figure
     - stream_route_3
     - make signoff 1
   * - setup at SS
     - +66.6 ps
     - +55.9 ps
   * - hold at FF
     - +5.1 ps
     - +5.1 ps
   * - cell area
     - 5,532.6 um2
     - 5,509.7 um2
   * - wire length
     - 287,309 um
     - 278,160 um
   * - drop
     - 0.37% and 0.39%
     - 0.38%
   * - clock latency behind the pin, flops at SS (``make stream-clock``)
     - 272.0 to 359.8 ps, mean 293.9 ps
     - 276.3 to 367.9 ps, mean 297.0 ps
   * - the same at FF
     - 169.4 to 236.8 ps, mean 184.5 ps
     - 176.4 to 243.6 ps, mean 188.1 ps

The partition signs off again, but its database is not the same as that of
stream_route_3. That one came from stream_route_2's database with one ECO
round and three more at 6, 6 and 3 threads, while ``make stream-eco`` runs four
rounds at a pinned 8 threads. The partition's latency behind its pin is 3 ps
later at SS and at FF than the figures that the top's flow takes
(``PARTITION_CLOCK_LATENCY`` of 294 and 185 ps), which is within the tree's
match.

The whole target did not fit in one working session: the partition took
3 h 46 min, and the top's flow with its three ECO rounds took about 7 h in the
runs that built it (run records top_route_4, top_eco_1, top_eco_3 and
top_eco_4). ``make signoff`` has therefore not yet run to its end from a
clean checkout.

Release run
-----------

``signoff run signoff/gso_stream.toml --release`` on this partition's
database, on commit ``ad57fcb`` (21 min 48 s): SIGNOFF PASS, 29 groups passed,
setup +55.9 ps at SS, hold +5.1 ps at FF, drop 0.38% on VDD and 0.33% on VSS.
