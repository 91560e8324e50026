Protocol models
===============

The refill channel and the tag and fill pipeline are checked in Murphi before
the fill unit's RTL is written. Both models live in ``model/`` and run with
``make model`` (Rumur, verifier compiled with ``-O2 -mcx16``). They are sized at
the smallest configuration in which requests collide: two fill entries, one
cache set and two or three lines.

Refill channel model
--------------------

``model/refill_channel.m`` holds the fill unit's end of the channel, the wires
in flight and an L2 that behaves as the channel requires. A rule fires for each
message: a miss reserving an entry, a request, a credit pulse, a response beat,
the write burst that frees a complete entry, invalidate-all, the MBIST drain
and the three reset steps (core reset, ``refill_rst_n`` and the L2 sampling
it). The L2 grants two credits after leaving reset, answers each request with
two beats in either order and returns one credit when both beats are sent.
Core reset may be asserted in any state, so it meets an idle channel, a request
on the wire, a request held by the L2 and beats in flight.

A message that the receiving state does not expect stops the check. The unit
rejects a credit at a count of two, a beat for an entry with no request
outstanding and a repeated beat. The L2 rejects a request without a credit and
a request for an id that is still busy. The invariants are:

* Credits are conserved. The unit's count, the credits on the wire and the
  requests on the wire add up to the credits that the L2 has granted and not
  yet seen used.
* A line is held by one live entry at most.
* MBIST owns the macros only when every entry is free.

The liveness property is that the fill buffer can always drain and a started
MBIST can always complete.

The model leaves out addresses, data, the macros and the timing of the write
burst, which the pipeline model covers.

Tag and fill pipeline model
---------------------------

``model/fill_pipeline.m`` advances the whole unit by one clock edge per rule.
It holds one set with two ways of tags and data, the pair register with its
conflict phase and replay wait, the front's ``miss_valid`` and ``discard_all``
registers, the invalidate-all sweep, and the fill unit with two entries, the
burst step, the captured tag row, the victim and the round-robin pointer. The
inputs chosen at each edge are a redirect, a queue-full hold, the start of an
invalidate-all, one response beat and, when the pair register loads, the next
pair's two lines and its conflict flag.

The edge follows the pipeline: the pair's tags are read at the edge that loads
it, the hit ways are read from the data macros one edge later, and a
conflicting pair reads A and then B. A held pair reads its tags again at every
edge at which the fill does not have the macros. The fill's write burst takes
five granted edges: tag read, capture of the row (no macro access), victim
invalidate, data write of both bank groups, and the tag valid write. The front
grants only at an edge with no data read and no sweep, and keeps granting until
``fill_req`` falls.

The checks are:

* Data. Every data read returns the line that the tag compare named, a valid
  way always holds the data of the line its tag names, and a line is valid in
  one way at most.
* Ownership. A line is held by one live entry at most, a burst writes only a
  complete entry that is not discarded, and a discarded entry is never written
  valid.
* Order. A replayed pair misses only on lines that no fill entry still holds,
  and the capture step always follows the burst's own tag read.
* Progress. From every state, once redirects and invalidate-all stop, either a
  pair is read from the data macros or the stream is empty with the fill buffer
  free.

Each state with environment budget left can spend it in one rule, and that
settled twin carries the progress check, so every configuration is checked
without further redirects.

The model is cut down to run in under five minutes. It leaves out a third
redirect and a second invalidate-all in one history, the queue-full hold
outside a pending fill request, a conflicting pair whose blocks are in one
line, the MBIST drain (covered by the channel model), credits (a request is
taken as sent when its entry is allocated), and the merge, queue and decode
stages. The tag output is taken as the current row whenever the front uses it,
which holds because no tag write happens between a read and its use.

Results
-------

========================  =========  ============  ========  ========
model                     states     rules fired   time      result
========================  =========  ============  ========  ========
``refill_channel.m``      11,724     59,424        < 1 s     no error
``fill_pipeline.m``       495,974    3,080,613     172 s     no error
========================  =========  ============  ========  ========

Both runs use two threads. Each kind of check was also run once against a
broken variant of its model, and each variant failed: credit conservation
(the L2 left out of reset), progress (a complete entry kept through the MBIST
drain, and a front that never grants to a waiting pair), ownership (no check
for a line already in the fill buffer), order (a stale ``fill_idle``, and a
burst resumed after the sweep) and write order (the victim made valid at the
invalidate step). The assertion on each lookup's data was not shown failing,
because the model takes the compare from the current row, so it can only fail
together with the write-order invariant.

Freeing a reserved entry at ``discard_all`` and letting it send its request
first both pass the channel model. The first is chosen because it shortens the
MBIST drain.

Design rules
------------

The models settle the following rules. The fill unit's RTL follows them.

#. ``refill_rst_n`` is a flip-flop of the synchronised core reset, so it is low
   for at least one full cycle after any core reset. The L2 must reset its end
   of the channel from a single sampled low cycle.
#. The refill input registers (credit and response valid) are cleared while
   ``refill_rst_n`` is low, so nothing sent by the L2 before its reset reaches
   the credit counter or an entry.
#. A credit pulse in a cycle in which the unit holds two credits and sends no
   request is a protocol error.
#. ``discard_all`` frees an entry whose request has not been sent and an entry
   that already holds both beats, without any macro access. An entry with a
   request outstanding is marked discarded and frees itself after its second
   beat.
#. ``discard_all`` abandons a write burst at once: ``fill_req`` falls at the
   next edge and no further tag or data write is issued. The sweep takes the
   tag macros, and a resumed read-modify-write would write back a row read
   before the sweep.
#. A miss reported in the same cycle as ``discard_all`` allocates nothing. The
   squashed pair replays after the sweep and misses again.
#. ``fill_idle`` is low in every cycle in which ``miss_valid`` is high, because
   the fill unit registers the miss only at the end of that cycle.
#. A line already held by a live entry is never allocated again, and a miss
   that finds no free entry is dropped.
#. The victim is the first invalid way of the row read by the burst itself,
   else the round-robin pointer, which moves to the victim plus one after every
   completed burst.
#. A tag compare is used only in the cycle after a lookup read of the same
   pair. After any granted edge the held pair reads its tags again before its
   hit way is used.

Counterexamples as testbench cases
----------------------------------

Each counterexample found while the models were written is kept as a directed
case. The failing sequence is given first, then the outcome the design must
show.

``model_case_1``
   The L2 keeps its credit state through a core reset. Steps: the L2 grants
   both credits, ``rst_n`` is pulsed while the unit is idle, and the L2 end is
   left out of reset. The unit restarts at zero credits while the L2 believes
   both are granted, so the first miss waits forever. Expected with
   ``refill_rst_n``: the L2 model resets, grants two credits again, the next
   miss is requested and answered, and no protocol error is counted. Repeat
   with a request outstanding and with a beat arriving during the reset.

``model_case_2``
   The shortest core reset. Steps: ``rst_n`` low for one cycle while the L2
   sends a credit pulse. If the L2 missed the low ``refill_rst_n``, its credit
   would be dropped by the unit and never granted again. Expected:
   ``refill_rst_n`` is low for at least one full cycle, the credit sent before
   the reset is ignored, the count is zero after the reset and reaches two
   with the L2's new credits, and no protocol error is counted.

``model_case_3``
   MBIST drain with a complete entry. Steps: both beats of a request arrive,
   then ``discard_all`` is pulsed before the first ``fill_gnt``. If the entry
   were only marked discarded, it would wait for a burst that the drain never
   grants. Expected: ``fill_req`` falls, ``fill_idle`` rises at the next edge
   and no tag or data write is issued.

``model_case_4``
   Replay released by a stale ``fill_idle``. Steps: a pair misses with the fill
   buffer empty, and ``fill_idle`` is still high in the cycle of
   ``miss_valid``. The pair replays before its fill is written, misses again
   and is counted twice. Expected: ``fill_idle`` is low in the cycle of
   ``miss_valid``, the replay follows the tag valid write, and MISSES grows by
   one.

``model_case_5``
   Invalidate-all during a write burst. Steps: a burst's tag read is granted,
   invalidate-all starts at the next edge, and the burst resumes after the
   sweep. Its capture then reads no row of its own, and its writes would
   restore tags cleared by the sweep. Expected: no tag or data write follows
   ``discard_all``, the line is not valid after the sweep, and the replayed
   pair requests the line again.

``model_case_6``
   Two misses on one line. Steps: a pair misses on line L, a redirect loads a
   pair that also misses on L before the reply. Expected: one request for L,
   one write burst, and both pairs hit after it.
