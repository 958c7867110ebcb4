Interface
=========

The geometry stream-output demultiplexer (``gso_top``) takes the vertex output of
four shader-array lanes and sorts it into four output streams. Every beat carries a
stream ID. Each stream is handled by its own partition (``gso_stream``), which
merges the lanes back into the API order of the input primitives, expands strips
into lists, and packs the declared components of every vertex into 128-bit beats.
This document is what you verify the block against. The numbers in it are given
once, here.

Terms
-----

Beat
   One transfer on a lane: 128 bits of data (four FP32 components, dword 0 in
   bits 31:0), a stream ID and three flags.

Primitive
   The output of one shader invocation on one lane: every beat from the beat after
   the previous end on that lane up to and including the next beat with ``eop`` or
   ``empty`` set. A primitive can carry beats for any mix of streams.

Vertex
   On stream K, the next ``beats_per_vertex`` beats of a primitive that carry stream
   ID K. ``beats_per_vertex`` is a setting of partition K (1 to 4). The beats of one
   vertex should carry one stream ID; the block counts beats per stream and does not
   check this.

Order entry
   One transfer on the dispatch-order port. It names the lane of the next input
   primitive in API order.

Constants
---------

.. list-table::
   :header-rows: 1

   * - Name
     - Value
     - Meaning
   * - ``MAX_PRIMITIVE_BEATS``
     - 36
     - longest primitive, in beats on one lane (nine four-beat vertices)
   * - ``ORDER_DEPTH``
     - 256
     - order entries in flight (accepted and not yet taken by the merge of every partition)
   * - ``QUEUE_BEATS``
     - 128
     - beats held per lane in each partition
   * - ``BOUNDARY_DEPTH``
     - 64
     - primitive ends held per lane in each partition
   * - ``OUTPUT_STAGE_DEPTH``
     - 6
     - beats buffered per stream in the top's output stage
   * - ``VAB_COUNT``
     - parameter of ``gso_stream``
     - vertex assembly buffers per stream, 4 beats each (accepted range 3 to 6)

Ports of ``gso_top``
--------------------

Every output is driven by a flip-flop. Inputs are sampled on the rising edge of the
clock named.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - register-ring clock, 5 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``laneN_valid`` (N = 0 to 3)
     - in
     - 1
     - core
     - a beat is offered
   * - ``laneN_ready``
     - out
     - 1
     - core
     - the lane takes the beat in this cycle if ``laneN_valid`` is high
   * - ``laneN_data``
     - in
     - 128
     - core
     - four components, component 4j+i of a vertex in bits 32i+31:32i of its beat j
   * - ``laneN_stream``
     - in
     - 2
     - core
     - stream ID of the beat
   * - ``laneN_cut``
     - in
     - 1
     - core
     - the strip of this stream ends after the vertex that this beat completes
   * - ``laneN_eop``
     - in
     - 1
     - core
     - last beat of the primitive
   * - ``laneN_empty``
     - in
     - 1
     - core
     - end-only beat: the primitive ends here, and the beat carries no vertex data
   * - ``order_valid``
     - in
     - 1
     - core
     - an order entry is offered
   * - ``order_ready``
     - out
     - 1
     - core
     - the entry is taken in this cycle if ``order_valid`` is high
   * - ``order_lane``
     - in
     - 2
     - core
     - lane of the next input primitive in API order
   * - ``streamK_valid`` (K = 0 to 3)
     - out
     - 1
     - core
     - an output beat is offered
   * - ``streamK_ready``
     - in
     - 1
     - core
     - the consumer takes the beat in this cycle
   * - ``streamK_data``
     - out
     - 128
     - core
     - packed components, dword 0 in bits 31:0
   * - ``streamK_keep``
     - out
     - 4
     - core
     - valid dwords of the beat, always 0000, 0001, 0011, 0111 or 1111
   * - ``streamK_eop``
     - out
     - 1
     - core
     - last beat of a primitive on this stream
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - a ring word arrives
   * - ``ring_in_data``
     - in
     - 44
     - ring
     - ring word
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - a ring word leaves
   * - ``ring_out_data``
     - out
     - 44
     - ring
     - ring word
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - test mode: every clock gate held open
   * - ``scan_in``
     - in
     - 10
     - chain
     - scan chain inputs
   * - ``scan_out``
     - out
     - 10
     - chain
     - scan chain outputs

Scan chain ``j`` of the top runs from ``scan_in[j]`` to ``scan_out[j]``.

.. list-table::
   :header-rows: 1

   * - Chain
     - Level
     - Clock
   * - 0
     - top
     - ``core_clk``
   * - 1
     - top
     - ``ring_clk``
   * - 2 + 2P
     - ``u_streamP``
     - ``core_clk``
   * - 3 + 2P
     - ``u_streamP``
     - ``ring_clk``

Lanes
-----

A lane takes a beat in every cycle where ``laneN_valid`` and ``laneN_ready`` are
both high. ``laneN_ready`` can fall while ``laneN_valid`` is high; the producer then
holds the beat until it is taken. ``laneN_ready`` does not depend on
``laneN_valid`` in the same cycle.

A lane takes the first beat of a primitive only when the core domain is out of
reset and an order entry for this lane has been turned into a reservation and not
yet used to start a primitive on this lane (see Dispatch order).

From the first beat of a started primitive to its end beat, ``laneN_ready`` stays
high, so a started primitive always finishes. Lanes start their reserved
primitives independently of each other. A lane whose producer offers data before
its order entry has been accepted holds ``laneN_ready`` low until the entry is
accepted and the reservation is made.

End of a primitive. A beat with ``eop`` ends the primitive, and it carries data.
A beat with ``empty`` set ends the primitive and carries no data, whatever
``eop``, ``cut``, ``stream`` and ``data`` hold. Producers use it for an invocation
that emits nothing, or to end a primitive after its last vertex has been sent.
``eop`` also ends the strip on every stream, so ``cut`` together with ``eop`` on the
last beat of a vertex is a normal, valid vertex.

Cut. ``cut`` is read only on the beat that completes a vertex of its stream. There
it ends that stream's strip after the vertex. On any other beat it is ignored.

Malformed input. When a primitive ends while a vertex of stream K is incomplete,
partition K discards the incomplete vertex and counts it in its ``STATUS``
register. The complete vertices before it are processed normally.

Primitives longer than ``MAX_PRIMITIVE_BEATS``. The 36th beat of a primitive ends
it, as if it carried ``eop``. The lane then takes and discards every beat up to and
including the producer's end beat (``eop`` or ``empty``), keeping ``laneN_ready``
high, and the top counts the primitive in its ``STATUS`` register.

Dispatch order
--------------

The order port takes one entry in every cycle where ``order_valid`` and
``order_ready`` are both high. An accepted entry is turned into a reservation, in
API order, once its lane has room in every partition (``MAX_PRIMITIVE_BEATS`` beats
in the lane's queue and one primitive end in the lane's boundary store) and every
partition reports its configuration as applied (``config_ready``). When the
primitive ends, the room that it did not use is returned at once. Two entries are
buffered at the port; while the oldest waits for room, the port takes at most one
more entry and then lowers ``order_ready``. At most ``ORDER_DEPTH`` entries are in
flight, and the port holds ``order_ready`` low while that many are. A partition
whose stream is held off keeps every primitive end of its lanes, so each lane
holds at most ``BOUNDARY_DEPTH`` primitives in flight. With primitives spread
evenly over the four lanes, all ``ORDER_DEPTH`` entries are in flight before
``order_ready`` falls. With all of them on one lane, ``BOUNDARY_DEPTH`` are, plus
the two entries buffered at the port. An entry stops counting once every
partition's merge has taken it, so a held stream whose merge has passed a few
primitives into its output path lets the port take that many entries more.

With a queue of 128 beats, a lane holds at most three reservations beside the beats
already queued. That is enough for four beats a cycle with primitives of 12 to 36
beats (see Rates).

Every stream merges the lanes in the order of the order entries. Stream K emits
the output of primitive P only after the output of every earlier primitive in API
order. A primitive that carries no beat for stream K emits nothing there.

Streams
-------

A stream emits one beat in every cycle where ``streamK_valid`` and
``streamK_ready`` are both high. Once ``streamK_valid`` is high, it stays high and
the beat stays unchanged until it is taken.

What a stream emits. For each primitive, in API order, partition K takes the
complete vertices of stream K and forms the vertices of a list:

.. list-table::
   :header-rows: 1

   * - ``topology``
     - Output for strip vertices v0, v1, v2, ...
   * - 0, point list
     - v0, v1, v2, ... (cut has no effect)
   * - 1, line strip
     - line i is (vi, vi+1), for i from 0
   * - 2, triangle strip
     - triangle i is (vi, vi+1, vi+2) for even i and (vi+1, vi, vi+2) for odd i
   * - 3
     - treated as 0

A strip starts at the start of a primitive and after every vertex that ends a
strip (``cut``), and strip vertices are numbered from 0 again there. From every
output vertex the stream takes the components whose bit is set in
``component_mask`` (component 4j+i is dword i of beat j of the vertex; bits for
beats beyond ``beats_per_vertex`` are ignored), in increasing order, and packs them
as one sequence of dwords into output beats, dword 0 first. A beat never holds
dwords of two primitives.

Beat boundaries. A beat leaves as soon as it holds four dwords. A beat with fewer
dwords leaves when the partition has no next dword ready for it. A point, line or
triangle is released to the gather only once its last vertex is complete, and the
gather does not wait for the next one, so a short beat can end at the end of any
output point, line or triangle, but nowhere else except at the end of a primitive.
You must therefore compare a stream as a sequence of dwords with primitive ends,
not as a sequence of beats. Dwords outside ``streamK_keep`` carry no meaning, and
``streamK_data``, ``streamK_keep`` and ``streamK_eop`` are defined only while
``streamK_valid`` is high.

End of primitive. ``streamK_eop`` marks the end of every primitive that emitted at
least one dword on stream K. It rides on the beat with the primitive's last dword
when the end is already known as that beat leaves. Otherwise it follows as its own
beat with ``streamK_keep`` of 0000. The end is known, and ``streamK_eop`` rides on
the beat with the last dword, when the lane beat that completes the primitive's
last output point, line or triangle on stream K also ends the primitive (``eop``,
or the 36th beat). When a later lane beat ends the primitive, the end can ride or
follow as its own beat, depending on when that beat arrives. Beats of stream K
that follow the primitive's last output point, line or triangle and form none
count as unknown end, so the end can then follow as its own beat even when the
primitive's end beat was taken early.
Such beats are an incomplete vertex, or the vertices after a cut that are too few
for a line or triangle. A primitive that emitted no dword on stream K
produces no beat there, not even an end beat.

Hold-off. A consumer may hold ``streamK_ready`` low for any time. Stream 0 may be
held off indefinitely. The other streams still emit every primitive that the lanes
have taken, because every started primitive has room reserved in every partition.
The lanes then stop taking new primitives once the held stream's queues are full.

Register ring
-------------

The ring carries 44-bit words on ``ring_clk``, one word a cycle at most, without
back-pressure.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 43
     - ``write``
     - 1 for a write, 0 for a read
   * - 42:40
     - ``hop``
     - nodes still to pass before the target
   * - 39:32
     - ``address``
     - register address in the target node
   * - 31:0
     - ``data``
     - write data, or read data on the way back

The ring runs from ``ring_in`` through the top node, the nodes of ``u_stream0``,
``u_stream1``, ``u_stream2`` and ``u_stream3``, back to the top, and out on
``ring_out``. Each node and each partition boundary registers the word, so a word
leaves ``ring_out`` a fixed number of ``ring_clk`` cycles after it arrives, and
words leave in the order in which they arrived. Every node decrements ``hop`` modulo 8 on
every word that it passes on, and acts only on a word that arrives with ``hop``
of 0. Such a word leaves its target with ``hop`` of 7, and no later node takes it.
A word that enters with ``hop`` 0 targets the top node, 1 ``u_stream0``, 2
``u_stream1``, 3 ``u_stream2`` and 4 ``u_stream3``. Words with ``hop`` 5 to 7
pass every node unchanged but for the count.

At its target, a write stores ``data`` in a writable register and leaves the ring
with the data as written. A read leaves with ``data`` replaced by the register's
value. An address that the node does not have reads as 0 and ignores writes.

Top node registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x47534F54
     - constant
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits, no effect
   * - 0x02
     - ``STATUS``
     - RO
     - 0
     - bits 15:0 truncated primitives (saturating count), bit 16 every partition
       reports ``config_ready``, bit 17 the core domain is out of reset, other
       bits read as 0

Partition node registers:

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ``ID``
     - RO
     - 0x47534F53
     - constant
   * - 0x01
     - ``SCRATCH``
     - RW
     - 0
     - 32 bits, no effect
   * - 0x02
     - ``CONFIG``
     - RW
     - 0xFFFF000E
     - bits 1:0 ``topology``, bits 3:2 ``beats_per_vertex`` minus 1, bits 31:16
       ``component_mask``; other bits read as written and have no effect
   * - 0x03
     - ``STATUS``
     - RO
     - 0
     - bits 15:0 discarded incomplete vertices (saturating count), bit 16 the
       configuration is applied (``config_ready``), other bits read as 0

``STATUS`` is a copy of core-side state that crosses into ``ring_clk`` as held data
with a synchronized update, so a read can show a value that is up to 12
``ring_clk`` cycles old. A read taken before the sixth ``ring_clk`` edge after
``ring_rst_n`` rises can return the reset value 0.

Configuration
-------------

``CONFIG`` lives in the ring domain and reads back at once. The core side of each
partition holds its own copy, which is what the stream uses. A change reaches the
core side through a handshake: the ring side holds the new value, raises a request
that crosses into ``core_clk`` through a synchronizer, and the core side captures
the value and answers with an acknowledge that crosses back. Writes that arrive
during a handshake are sent by the next one, so the last value written always
arrives.

A captured value is pending until the partition holds no primitive. While a value
is pending, the partition lowers ``config_ready`` and the top makes no new
reservation. Primitives that already hold a reservation still start and finish.
A partition holds a primitive from the first beat or end of it that reaches its
input register until the primitive's last beat has left the partition, so a
primitive whose first beat for stream K has arrived and whose end has not counts
as held. Once the partition has been empty for eight consecutive cycles, and is
still empty in the cycle that follows them, it applies the value
and raises ``config_ready`` again. A reserved primitive whose data for stream K has
not reached partition K when the value is applied runs wholly with the new value.
So every primitive is handled wholly with one configuration, and along a stream no
primitive with an older configuration follows one with a newer. A partition whose
stream is held off applies a pending value only after its consumer resumes and it
drains.

The core side copy is never reset. Instead each partition keeps a flag that a core
reset clears and a capture sets. The ring node sends its whole configuration again
whenever it sees that flag clear (through a synchronizer) with no handshake in
progress. So the configuration is reloaded after a ring reset, after a core reset
of any length, and at power-up, and a core reset too short for ``ring_clk`` to see
still leaves the flag clear until the reload lands.

Resets
------

Both resets are asynchronous at the pins and synchronized in the top by two
flip-flops in their own clock domain. Every register of the block uses a
synchronous reset. The partitions receive the synchronized resets as inputs and
register them at their boundary. The core reset passes one more register in the
top, so that the top and the partitions enter and leave reset on the same edge.
Counting rising edges of the clock from the edge after the pin changes as the
first, the core ports take no transfer from the fifth edge after ``core_rst_n``
falls, and the ring takes no word from the fourth edge after ``ring_rst_n``
falls. A transfer taken on an earlier edge is lost with the rest of the state. A
pulse that no rising edge of its clock samples can be missed, and then has no
effect.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low, ring running
     - All core-domain state is cleared: queue and order pointers, credits,
       reservations, partially packed beats and the output stages. Beats and order
       entries in flight are lost. ``laneN_ready``, ``order_ready`` and
       ``streamK_valid`` are low. The ring keeps running, and ``CONFIG`` keeps its
       value.
   * - ``core_rst_n`` rises
     - ``order_ready`` is high again by the fifth edge. The lanes stay not ready until every
       partition has captured and applied its configuration again.
   * - ``ring_rst_n`` low, core running
     - ``CONFIG`` and ``SCRATCH`` return to their reset values, and ring words in
       flight or arriving are dropped. ``ring_out_valid`` is low from the fourth
       ``ring_clk`` edge after ``ring_rst_n`` falls until the first word taken
       after the reset comes back. The core keeps its configuration copy and
       keeps streaming.
   * - ``ring_rst_n`` rises
     - The ring takes words again from the third ``ring_clk`` rising edge after
       ``ring_rst_n`` rises. Every partition node resends its configuration, so each
       partition pends it, lets its started primitives finish, and applies the reset
       value once it has drained.

No port takes a transfer while the logic behind it is in reset. A transfer offered
in the first cycle after a reset ends is held by its producer until the port's
ready rises, and is then taken exactly once. Transfers taken up to the fourth edge
after ``core_rst_n`` falls are lost whatever the length of the pulse, so after a
pulse shorter than four edges you offer the first transfer from the fifth edge
after the fall.

Rates and latency
-----------------

Each stream emits one beat a cycle while its consumer is ready and it has data.
With all four streams busy, the lanes take four beats a cycle. Markers of
primitives that carry no data for a stream cost that stream no output cycle while
another primitive's data streams. A marker-only primitive that reaches the head of
the order while nothing streams takes one cycle.

A one-beat vertex in a point list, with empty queues, stream ready high, and its
order entry accepted at least four cycles before, leaves the stream output at most
11 cycles after the lane took it. This holds for a vertex that is not the last of
its primitive, and with a partial component mask.

Ports of ``gso_stream``
-----------------------

Every port of the partition except its clocks, ``scan_en``, ``test_mode`` and the
scan chain ends is registered at its boundary with no logic between pin and
flip-flop. The registered paths between the levels are credit based, so the
registers cost no rate.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``core_clk``, ``ring_clk``
     - in
     - 1
     - clocks
   * - ``core_rst_n``, ``ring_rst_n``
     - in
     - 1
     - synchronized resets, active low
   * - ``inL_valid`` (L = 0 to 3)
     - in
     - 1
     - a beat of lane L for this stream
   * - ``inL_marker``
     - in
     - 1
     - lane L ended a primitive, with no beat for this stream in this cycle
   * - ``inL_cut``, ``inL_eop``
     - in
     - 1
     - the beat's flags (``inL_eop`` also on the 36th beat of a truncated primitive)
   * - ``inL_data``
     - in
     - 128
     - the beat's data
   * - ``credit``
     - out
     - 4
     - bit L: one beat of lane L's queue was freed
   * - ``boundary_credit``
     - out
     - 4
     - bit L: one primitive end of lane L was freed
   * - ``order_valid``, ``order_lane``
     - in
     - 1, 2
     - one order entry
   * - ``order_ready``
     - out
     - 1
     - one entry of the partition's order buffer (8 entries) was freed
   * - ``out_valid``, ``out_data``, ``out_keep``, ``out_eop``
     - out
     - 1, 128, 4, 1
     - one output beat
   * - ``out_ready``
     - in
     - 1
     - one entry of the top's output stage was freed
   * - ``config_ready``
     - out
     - 1
     - the configuration is applied and none is pending
   * - ``ring_in_valid``, ``ring_in_data``
     - in
     - 1, 44
     - ring word from the previous node
   * - ``ring_out_valid``, ``ring_out_data``
     - out
     - 1, 44
     - ring word to the next node
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - buffered straight to the scan enables and clock-gate test enables
   * - ``scan_in``, ``scan_out``
     - in, out
     - 2
     - chain 0 on ``core_clk``, chain 1 on ``ring_clk``

``inL_valid`` and ``inL_marker`` are never high together. A beat with
``inL_valid`` and ``inL_eop`` ends the primitive with data. Credits start at the
sizes of the buffers that they count (128, 64, 8 and 6) when the core reset ends.
The top sends the beats and primitive ends of lane L and the order entries only
against the credits that it holds, the order entries in API order, and an order
entry can arrive before or after its primitive's beats. The top gives one
``out_ready`` pulse for each beat that leaves its output stage and makes no new
reservation while a ``config_ready`` is low. The partition ignores every transfer
that reaches it while it is in core reset.

The partition registers ``core_rst_n``, so its logic is in reset on each edge
after one that samples the pin low. ``credit``, ``boundary_credit``,
``order_ready``, ``out_valid`` and ``config_ready`` are low after every such edge,
which includes the first cycle after the reset. A top that leaves reset on the
same edge therefore counts no credit freed before the reset.
