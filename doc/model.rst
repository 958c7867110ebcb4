Protocol models
===============

The ordering and credit protocol is checked with two Murphi models before the
merge RTL is written. ``model/gso_order.m`` models the messages between the top
and the partitions: order entries, reservations, lane beats and markers, credit
returns and configuration changes, with a stream 0 that may stop for good.
``model/gso_merge.m`` models one partition's merge pipeline cycle by cycle. Both
are explored exhaustively by rumur at the smallest size at which requests
collide.

Running the models
------------------

Run ``model/run_models.sh`` from the project root. It
needs the ``rumur`` package and a C compiler. Each model is turned into a C
verifier, compiled with ``-O2 -mcx16`` and run for at most 5 minutes with 4
threads (set ``MODEL_THREADS`` to change that). The script prints ``PASS`` or
``FAIL`` for each model and ends with ``MODELS PASS`` or ``MODELS FAIL``. A
counterexample, a time-out or a missing tool fails the run. Verifiers and
logs are written to ``build/model/``.

Message model
-------------

Every rule of ``gso_order.m`` is one message or one step of one unit, taken in
any order. The lanes start their reserved primitives independently, and each
beat is offered with any stream ID and with or without ``eop``. A beat is also
offered as an end-only beat (``empty``) at the start of a primitive. The
partition input is never back-pressured, so a beat or marker is written into
the partition's lane queue and boundary FIFO when the lane takes it. A state
that receives a message it does not expect stops the check with an error, for
example a beat arriving at a full queue, a credit returned above its depth, or
a marker found where the merge streams data.

.. list-table:: Sizes of the message model
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - lanes, partitions
     - 2, 2
     - 4, 4
   * - ``MAX_PRIMITIVE_BEATS``
     - 2
     - 36
   * - lane queue per partition
     - 3 beats
     - 128 beats
   * - boundary FIFO per lane
     - 2 entries
     - 64 entries
   * - order port buffer, order memory, partition order buffer
     - 1, 1, 1 entries
     - 2, 256, 8 entries
   * - top output stage
     - 1 entry
     - 6 entries
   * - configuration writes per run
     - 1
     - any

A queue of 3 beats with reservations of 2 lets a lane reserve its next
primitive while beats of the previous one are still queued, and a boundary FIFO
of 2 entries lets a marker wait behind a data end on the same lane. Stream 1's
consumer takes beats whenever it likes. Stream 0's consumer can stop at any
point and never resume.

The model checks these properties:

* Beat, boundary, order and output credits are conserved. Each credit at the
  top plus every reservation, queued entry and unused reserved room adds up to
  the buffer size, and no counter goes negative or above its size.
* No queue, boundary FIFO or order buffer overflows.
* Each stream emits the beats of the primitives in API order, every beat
  exactly once, and ends each primitive at its last beat. A checker records the
  beats that each lane sent to each stream and compares every emitted beat.
* Stream 1 drains every primitive that a lane has started, with stream 0
  stopped. With rumur's deadlock detection set to ``stuck``, a state from which
  no rule can fire is an error. Once stream 0 has stopped, one rule can always
  fire when stream 1 has drained, so a stuck state is exactly a state in which
  stream 1 still holds started work that can never leave.
* Every started primitive finishes, because a stuck state with an open lane is
  caught by the same check.

Cycle model
-----------

``gso_merge.m`` has one partition with 2 lanes and a run of 4 primitives. A
single rule is the clock edge. Its parameters are the inputs of the cycle
(nothing, a beat, a beat with the end, or an end alone on each lane, a new
reservation or an order entry delivered to the partition, and the output
ready). Every decision reads the state as it was at the start of the cycle,
and inputs written in a cycle are seen in the next. Queues are 2 beats, the
boundary FIFO 2 entries and the order buffer 3 entries.

Within a cycle the merge can read the end of the streaming primitive, send one
beat, and retire one marker-only primitive from the head of the order buffer.
When no primitive streams, it takes the order buffer head and sends that
primitive's first beat in the same cycle. These are the only bypasses. The
model checks order, no lost or repeated beat, primitive boundaries, and that no
output cycle is lost: when the output is ready and the primitive that the
stream expects next has a beat at the head of its lane queue, and is either
the streaming primitive or the head of the order buffer, a beat leaves in that
cycle. A liveness property requires that every run can end with all
primitives emitted and every queue, FIFO and buffer empty.

Results
-------

The last run of ``model/run_models.sh`` (4 threads) gave:

.. list-table::
   :header-rows: 1

   * - Model
     - Result
     - States
     - Rules fired
     - Time
   * - ``gso_order.m``
     - pass
     - 9,085,984
     - 60,667,624
     - 144 s
   * - ``gso_merge.m``
     - pass
     - 102,951
     - 1,582,670
     - 37 s

Each model was also seen to fail. With ``GATE_STARTS`` set to true,
``gso_order.m`` stops on the deadlock described below after 11,831 states. A
merge that looks at its lane queue before the boundary FIFO fails
``gso_merge.m`` with "merge streams the wrong primitive".

Findings
--------

Configuration pending with a reserved primitive not yet started
   The specification let a lane start a primitive only while every partition
   reports ``config_ready``. Take order entries P0 for lane 1 and P1 for lane 0,
   both reserved. Lane 0 sends P1 (one beat with ``eop``), and then the ring
   writes ``CONFIG`` of partition 1 before lane 1 has started P0. Partition 1
   holds P1's marker behind P0 in API order, so it never becomes empty and
   never applies the value. ``config_ready`` stays low, so lane 1 never starts
   P0, and every stream stops. All streams are ready in this trace. The fix is
   that ``config_ready`` gates new reservations, not primitive starts. A lane
   starts every primitive that already holds a reservation. A partition then
   always drains, because every primitive it can be waiting for is reserved
   and will start. A primitive reserved while ``config_ready`` is on its way
   to the top is still handled wholly with one configuration, because the
   partition applies the value only when it holds no part of an open
   primitive. The message model does not cover that window (see below).

Beats queued behind a marker on the same lane
   A partition holds the marker of P0 (no data for this stream) in lane 0's
   boundary FIFO and the first beat of P1 (same lane, data for this stream) in
   lane 0's queue. P0 is the order buffer head. A merge that starts the head
   entry because its lane queue holds a beat streams P1's beat as P0. The merge
   must look at the boundary FIFO first. Queued beats belong to the head entry
   only while its lane's boundary FIFO is empty.

Streaming past a known end
   A one-beat P0 with ``eop`` and a data primitive P1 follow each other on one
   lane. If the merge streams P0 without reading its data end, it sends P1's
   first beat as P0's second. The merge may stream a beat only while the
   number of beats it has streamed is below the count in the data end, once
   that end has reached the boundary FIFO.

A marker at the order head costs a cycle when nothing streams
   The sentence of the specification that markers cost a stream no output
   cycle holds only for markers retired behind a streaming primitive. With
   P0 marker-only on lane 0 and P1 with data on lane 1, both complete in the
   partition and the output ready, the merge retires P0 in the first cycle and
   sends P1's first beat in the second. This is the planned rate of one marker
   a cycle. The specification should say that a marker-only primitive retired
   while no primitive streams takes one cycle.

Decisions
---------

These choices were made while writing the models and are what the RTL must
follow.

* A boundary FIFO entry holds the number of beats that the primitive carries
  for this stream, and 0 marks a marker. The last data beat of a primitive can
  be followed by a marker (the primitive ended on another stream's beat or on
  an empty beat), so the end cannot always ride on a beat in the queue.
* The merge reads the data end of the streaming primitive from the boundary
  FIFO as soon as it arrives, independent of the beats, and then streams beats
  up to its count.
* While a primitive streams, the merge retires the order buffer head if the
  head of that lane's boundary FIFO is a marker. No compare with the streaming
  lane is needed, because an unread data end at the head of the streaming
  lane's FIFO has a count of at least 1 and never reads as a marker.
* An order buffer entry returns its order credit when it leaves the buffer,
  either into the merge's streaming register or as a retired marker.
* A partition counts as holding no primitive when its merge streams nothing,
  its queues and boundary FIFOs are empty, and no lane has an open primitive on
  this stream. Order entries of primitives that have not started do not count,
  and neither does a marker that the merge has already retired ahead of a
  reserved primitive whose data has not arrived. That primitive then runs wholly
  with the new configuration.

What the models leave out
-------------------------

The message model ran past 5 minutes with credit returns as messages in flight,
so it was cut down. Credits return to the top in the step in which the
partition frees the entry. A return in flight only lets the top see fewer
credits than are free, which delays a reservation and can neither overflow a
queue nor stop a started primitive. The order port buffer, the order memory
and the partition order buffer were cut to one entry each for the same reason.

Neither model has resets, the ring, the configuration handshake or its
``ring_clk`` crossing, the eight-cycle empty window, the SRAM read latency and
the empty-queue bypass, strip tracking, assembly or gather. ``config_ready``
reaches the top at once in the message model. The discarding of the tail of a
truncated primitive is local to the lane and is not modelled, but the
``MAX_PRIMITIVE_BEATS``-th beat ends the primitive in every partition as it
does in the design.

Bench cases from the findings
-----------------------------

Each counterexample above is a directed case at the start of the bench run
``test=config``, ahead of its random traffic. Every partition is configured
as a point list with one beat per vertex for these cases, and the run prints
a line naming each case as it starts. Primitives are held on their lane or
released step by step, so each case builds exactly the state of its trace.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Case
     - What the bench drives and checks
   * - 1a, 1b
     - P0 is reserved on lane 1 and held, and P1 is reserved and sent on lane
       0. ``CONFIG`` of partition 2 is then written, P2 is ordered on lane 2,
       and lane 1 starts P0 last. In 1a P1 has no data for stream 2, so
       partition 2 holds only its marker. In 1b P1 has data for stream 2
       queued behind P0. Every primitive must leave, ``STATUS`` of partition 2
       and of the top must show ``config_ready`` again, and P2 must use the
       new value. In 1b the value must still be pending when P0 starts, lane
       2 must not start P2 before P0, and P0 must use the old value. In 1a P0
       may use either value, but must use the new one if ``STATUS`` showed it
       applied before P0 started.
   * - 2a, 2b
     - B (lane 1), A (lane 0), C (lane 2) and D (lane 0) are ordered. A has no
       beat for stream 1 (data for stream 3 in 2a, an end-only beat in 2b),
       and the others carry data for stream 1. A, C and D are sent while B is
       held, so partition 1 holds A's marker and D's beats on lane 0 before B
       starts. Stream 1 must emit B, C and D in that order.
   * - 3a, 3b, 3c
     - A one-beat E with ``eop`` is followed on lane 3 by a three-beat F, both
       for stream 3. They are sent back to back (3a), queued behind a held
       primitive G (3b), and with E's end on an end-only beat of its own (3c).
       Stream 3 must end E after its single vertex.
   * - 4a
     - With stream 0 not ready, H (no data for stream 0) and I (24 beats for
       stream 0) are queued, and then ready rises. I must leave one beat a
       cycle from the first cycle of ready.
   * - 4b, 4c
     - J (8 beats for stream 0) is queued behind a held end-only primitive X,
       with H (no data for stream 0) between them in 4c. X is then sent. J
       must leave one beat a cycle, and its first beat may follow X by at most
       one cycle more in 4c than in 4b.
