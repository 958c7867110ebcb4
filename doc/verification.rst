Verification
============

The block is verified against Interface, which holds every number and rule that a
check needs. A SystemVerilog reference model gives the expected output of each
stream, and a self-checking testbench drives ``gso_top`` and tests the four
partitions where they stand. The ordering and credit protocol is also
model-checked in Murphi. Sign-off then runs the bench on the RTL and the
netlists, measures its coverage and injects mutants, and the project's own scripts
cover scan shift and the state after reset.

Reference model
---------------

The model (``tb/gso_model.sv``) is written from Interface alone. For every
primitive that a lane takes, in the API order of the order entries, and for each
stream with the configuration in force, it computes the sequence of output dwords
and whether the primitive ends on that stream. It covers truncation at
``MAX_PRIMITIVE_BEATS``, end-only beats, the cut rules, the winding rule of
triangle strips, and incomplete vertices discarded at a primitive's end.

Testbench
---------

The testbench (``tb/gso_tb.sv``, top ``gso_tb``) holds the design once as ``dut``
with no parameter override. It drives the lanes, the order port and the ring,
consumes the four streams with back-pressure, and compares each stream with the
model as a sequence of dwords with primitive ends, since beat boundaries depend
on when data is ready. It was written from the specification by someone other than
the RTL's author. A watchdog ends a run that stops making progress. The last line
of a passing run is ``BENCH PASS``, and a failure prints ``BENCH FAIL`` with the
reason.

Every run also checks these port rules:

* no port takes a transfer during reset
* a stream's valid and data stay unchanged while its ready is low
* ``keep`` is one of the five legal values, and 0000 comes only with eop
* no beat holds dwords of two primitives
* eop rides on the beat with the primitive's last dword when the primitive's end
  beat was taken at least 40 cycles before its first output beat and the consumer
  was ready for the 20 cycles before that beat
* the stand-alone partition's ``credit``, ``boundary_credit``, ``order_ready``,
  ``out_valid`` and ``config_ready`` are low in every cycle that its core reset
  sets, up to and including the first cycle after the reset

The last rule is not applied where beats of the stream follow the primitive's last
output point, line or triangle and form none, because Interface then leaves the
end unknown and lets eop follow in its own beat.

No output is judged before reset has acted, because gate-level runs start from
random state.

Sign-off builds the bench with Verilator, together with models of the macros and
of the kit's clock-gate cell, and runs every entry of the list below with
``+period_ns`` added last. ``ring_clk`` runs at 5 ns in every run. You build and
run it from the project root with

.. code-block:: sh

   signoff run signoff/gso_top.toml --only design,bench

Each run's log in ``build/signoff/gso_top/bench/`` has a ``.cmd`` file beside it
that repeats the run, and you can change its plusargs there (another seed, for
example).

Sign-off allows twelve runs, so four of them hold more than one case. The cases
of a run follow each other in one simulation. Each case starts from a reset of
both domains, with the testbench's own state and the model's expectations
cleared as at power-up, so no case depends on the one before it. The log shows
where each case starts and passes, and a failure names the case. Every case also
runs alone under its own name, so ``+test=reset_pulse_lane`` runs that case and
nothing else.

.. list-table:: Bench runs
   :header-rows: 1
   :widths: 20 22 58

   * - Run
     - Case
     - What it checks
   * - ``test=workload``
     - ``workload``
     - the sustained workload below, prints ``FIGURE accepted_beats_per_kcycle``
       and gives the activity for power
   * - ``test=latency``
     - ``latency``
     - one-beat point-list vertices on every stream, final and non-final, with
       partial masks, and prints ``FIGURE vertex_latency_cycles`` (the worst)
   * - ``test=holdoff``
     - ``holdoff``
     - stream 0 held off while streams 1 to 3 emit every primitive that the
       lanes took, after which stream 0 resumes and drains. A second hold fills
       lane 1's boundary store in partition 0 (exactly ``BOUNDARY_DEPTH``
       primitives taken), and stream 0 then drains in API order
   * -
     - ``in_flight``
     - 400 one-beat primitives for stream 0, spread evenly over the four lanes,
       with stream 0 held. The order port takes at least ``ORDER_DEPTH`` entries
       and then keeps ``order_ready`` low for as long as stream 0 is held. Once
       stream 0 resumes, every primitive leaves in order with its data
   * -
     - ``boundary_fill``
     - one round for each stream K. Stream K is held behind a long primitive on
       lane K while every lane sends primitives of one, two and no stream-K beats
       in turn (lane K alternates one and none), so that neighbouring entries of
       each boundary store in partition K hold different counts. Every lane holds
       exactly ``BOUNDARY_DEPTH`` ends behind the long primitive. Stream K then
       drains with back-pressure while the lanes go on ending primitives, so that
       pops from the full stores meet new ends in the same cycle
   * - ``test=order_late``
     - ``order_late``
     - data offered before its order entry, with the lane kept not ready until the
       entry is accepted
   * - ``test=random,seed=1``
     - ``random``
     - random strips, cuts, topologies, beats per vertex and masks, back-pressure,
       end-only beats, cut with eop, malformed and truncated primitives
   * - ``test=random,seed=2``
     - ``random``
     - the same with another seed
   * - ``test=config``
     - ``config``
     - the protocol models' counterexamples as directed cases (Protocol models,
       Bench cases from the findings), then ``CONFIG`` writes under traffic with
       each primitive wholly under the old or the new value, ``SCRATCH`` in all
       five nodes (hop rule), ``ID`` reads
   * -
     - ``config_window``
     - ``CONFIG`` of ``u_stream1`` written from two-dword points to four-beat
       vertices, with a primitive offered 27 to 40 cycles after the ring takes the
       word, so that its first beat for stream 1 meets the cycle in which the
       value is applied. Each primitive must leave wholly under the old value or
       be discarded under the new as an incomplete vertex that ``STATUS`` counts
   * -
     - ``config_window_partition``
     - the same at the ports of a second, stand-alone ``gso_stream`` that the
       testbench drives against the partition's credits, with lane 1 released 0
       to 15 cycles after ``config_ready`` falls and every credit returned at the
       end
   * - ``test=core_reset``
     - ``core_reset``
     - core reset alone in mid-traffic, long and shorter than a ``ring_clk``
       period, with a transfer offered in the first cycle after it
   * -
     - ``reset_pulse_lane``
     - a core reset that one edge samples, with lane 0 three beats into a
       primitive and its producer offering the rest, which the lane takes only as
       a new primitive under a new order entry, once every partition has applied
       its configuration again
   * -
     - ``reset_pulse_output``
     - the same pulse with three beats held in the output stage of every stream,
       none of which leaves once the consumers resume
   * -
     - ``reset_pulse_order``
     - the same pulse while order entries wait at the port behind a held stream
       0, with ``order_ready`` high at the fifth edge after the rise
   * -
     - ``reset_pulse_random``
     - four such pulses at random points of random traffic with back-pressure
   * -
     - ``reset_pulse_marker``
     - the same pulse swept over eight cycles of traffic in which lane 0 ends
       primitives on beats of streams 1 to 3 and on end-only beats, with the
       lanes and the order port driven until the reset acts. At least four
       pulses must meet an end that lane 0 takes on the third edge after the
       fall, which partition 0 captures on the reset's last edge and must ignore.
       After each pulse, every partition applies its configuration again and
       every lane takes new primitives, and the last phase runs to its end.
   * -
     - ``reset_partition``
     - core resets of the stand-alone partition alone, one to four edges long,
       pulled in eight trials while one lane's head pops at one beat a cycle. At
       least four resets must act on the edge after a credit, which the port
       rule above then requires cleared. After the last reset, one primitive a
       lane leaves whole, and every credit comes back exactly once
   * - ``test=ring_reset``
     - ``ring_reset``
     - ring reset alone inside a primitive, which must finish, with the reset
       value applied to later primitives and a ring word in the first cycle after
   * -
     - ``ring_reset_pulse``
     - a ring reset that one ``ring_clk`` edge samples while a word enters on
       every ring cycle, after which no word in flight leaves and every node reads
       its reset values of ``SCRATCH`` and ``CONFIG``
   * - ``test=list64``
     - ``list64``
     - 64 four-beat triangle-list vertices on one stream within 256 cycles plus
       20 cycles of pipeline latency
   * - ``test=rate_mixed``
     - ``rate_mixed``
     - primitives of 12, 24 and 36 beats dispatched to lanes in turn, at four
       beats a cycle
   * - ``test=rate_markers``
     - ``rate_markers``
     - 24-beat primitives with each lane rotating its streams, so that markers
       queue behind data, at four beats a cycle

The sustained workload runs all four lanes at one beat a cycle. Its primitives
hold 3, 6 or 9 four-beat vertices with a cut after every third vertex, in
triangle-strip topology with all 16 components declared, so every stream gets
triangle lists. Stream IDs are assigned round-robin, so that each stream receives
a quarter of the beats. Every stream is ready, and the order port names the lanes
in turn ahead of the data. The figure is 1000 times the beats taken on all four
lanes per cycle, over a window of at least 2,000 cycles that starts after every
stream has emitted and ends before any source stops.

The latency is counted in ``core_clk`` cycles from the edge at which the lane takes
the vertex to the edge at which the stream transfers the beat that holds the
vertex's last dword.

Each ``FIGURE`` line is printed only by the run that defines it. Sign-off compares
both figures with the goals in the top's limits (at least 4000 and at most 11).
The two rate runs print their figure as a plain line and fail below 4000 beats per
kcycle.

Protocol models
---------------

Two Murphi models check the ordering and credit protocol at the smallest size at
which requests collide. ``model/gso_order.m`` models the messages: two lanes, two
partitions (stream 0 may be held off forever, stream 1 must drain), reservations
in API order, credit returns in flight, end-only primitives and lanes that start
their reserved primitives independently. A message that a state does not expect is
an error. ``model/gso_merge.m`` models the merge pipeline cycle by cycle, with its
order buffer, boundary FIFO heads and marker retirement while data streams. Both
check order, data, credits and deadlock. You run them with ``make model``, which
uses rumur and stops each model after five minutes. Each counterexample that a
model finds becomes a directed case at the start of ``test=config``. The protocol model document gives their sizes,
what they leave out and their results.

Coverage and mutants
--------------------

Sign-off runs the bench on the RTL (``bench``), then measures what the runs reach
and what they catch. Together the runs must reach 90% of the RTL's lines and
branches (``coverage``), which is judged from RTL freeze on. Sign-off also injects
single mutants into the RTL (an inverted or stuck bit, a lost reset) and requires
the runs to catch 26 of 30 drawn over all modules and 14 of 20 more in control
logic (``mutants``). A survivor is answered with a better test, never by weakening
a check.

The RTL is frozen, so CI judges coverage too. On every landing it runs, at both
levels,

.. code-block:: sh

   signoff run signoff/gso_top.toml --only lock,design,bench,mutants,coverage
   signoff run signoff/gso_stream.toml --only lock,design,bench,mutants,coverage

beside the partition flow (see the ``ci`` target in ``ci.mk``). Run alone on three
cores, these took 568 s at the top and 254 s for the partition, which is 40 s and
61 s more than without coverage. The whole of ``make ci`` was not timed with
coverage added.

The last coverage runs (``--only coverage``, three cores, RTL at commit
``620e30a``) gave these figures, with no exclusion:

.. list-table::
   :header-rows: 1

   * - Configuration
     - Lines
     - Branches
     - Run time
   * - ``gso_top``
     - 99.4% (787 of 792)
     - 99.4% (346 of 348)
     - 71 s
   * - ``gso_stream``
     - 99.1% (573 of 578)
     - 99.6% (256 of 257)
     - 78 s

Both miss the gather's branch that flushes held dwords while no beat is offered
(``gso_gather``, ``else if (held_count != 2'd0)``). The top also misses the
saturation of its truncated-primitive count, which needs 65,536 truncated
primitives.

The last mutants runs (CI's ``--only lock,design,bench,mutants,coverage``) caught
27 of 30 drawn mutants at the top and 29 of 30 in the partition, and all 20 in
control logic at both levels. These survivors remain, each examined at the ports:

.. list-table::
   :header-rows: 1

   * - Level
     - Mutant
     - Why no port-level test shows it
   * - top
     - ``gso_ring_cdc`` capture condition of a status crossing inverted
     - The ring side then copies the held status word in almost every ring cycle.
       The word is held for the whole handshake, so ``STATUS`` only updates a few
       cycles earlier, which Interface allows. Only a crossing check can judge it.
   * - top
     - ``gso_gather`` ``load_ready`` stuck at 0 while a flush is pending
     - It changes only the dwords outside ``streamK_keep`` of a flushed short
       beat, which carry no meaning.
   * - top
     - clock inverted at one assembly row's clock gate
     - The row then stores its write half a cycle early with the same data. The
       row is never read in the cycle it is written, so zero-delay simulation
       shows nothing; only timing analysis sees it.
   * - partition
     - ``gso_assembly`` buffer-release hint lost (``assembly_valid_d`` stuck at 1)
     - The merge starts a vertex one cycle late in a rare state (strips read in
       one cycle, assembly just empty, gather stalled). Data, order and flags are
       unchanged; one seed in 38 moved 35 beats of one stream by a cycle, and
       Interface gives no cycle-exact timing there.

With the clean RTL, ``test=random`` passes on seeds 1 to 100. Before the eop rule
left out primitives with beats after their last output, seeds 3, 6, 9, 11, 13, 16
and 18 failed it on incomplete vertices, and seeds 26, 33, 35, 37, 44, 59, 67, 72,
79, 85, 89 and 99 on strip vertices after a cut that were too few for a line or
triangle. Interface now names both cases. The rule still fails a copy of the RTL
whose gather never puts eop on a full beat (``test=workload`` at primitive 3 on
stream 2, ``test=random,seed=1`` at primitive 18 on stream 0). Sign-off allows
twelve runs, so no seed beyond 1 and 2 is in the list.

Gate-level simulation
---------------------

Every run must also pass on the synthesized and on the final netlist, from three
random starts and from all ones (``gatesim``). Memories and the bench's variables
start random too, so the bench judges no output before reset has acted. The macros
are simulated with the project's own models, and the scan inputs that only the
netlist has are held with ``scan_en`` and ``test_mode`` at 0. The partition is
tested where it stands in the top's bench, and the partition's own sign-off takes
its power from the workload run with ``dut.u_stream0`` as its instance.

Equivalence
-----------

Sign-off proves the final netlist equal to the synthesized one, with each
register's clock, edge and reset (``equiv``), and matches the final netlist
against the RTL by proof and over random cycles where the proof is incomplete
(``rtl``). Scan replacement and stitching are part of the netlist only, so both
proofs hold the scan inputs inactive.

Own simulations
---------------

Two checks that sign-off does not make are the project's own, and ``make signoff``
runs them after the sign-off command.

The scan shift simulation loads the final netlist of each level in ``shift`` mode
and flushes a pattern through every chain, checking the length and the inversion
of each chain at its ``scan_out`` bit. It covers all ten chains of the top,
including the four partitions' chains.

The four-state reset simulation runs the top in Icarus from an all-unknown
state, applies both resets, and fails if any control output
(``laneN_ready``, ``order_ready``, ``streamK_valid``, ``ring_out_valid``) or any
partition's ``config_ready`` is unknown once the resets have acted.

Each check of the project's own must be seen to fail once on a bad input, and a
check that cannot run fails. The run record lists which checks ran on which database and
what each gave.
