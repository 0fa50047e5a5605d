============================
Antshrike-SO Protocol Models
============================

1. Overview
===========

Two Murphi models check the unit's protocol before its RTL. The message model
covers the front end, the unit, the L2 link and the board regulator as agents
that exchange messages. The release pipeline model steps the reorder head,
the allocator and the writer one core cycle at a time. Both are checked with
Rumur (Debian package rumur, v2025.02.02) by ``make model``. Each verifier is
compiled with ``cc -O2 -mcx16`` and has a limit of five minutes. The target
fails on an assertion, an invariant, a stuck state, a liveness failure or the
time limit. The verifiers run with four checker threads unless MODEL_THREADS
gives another number, and start with a state set of 256 MB and unpacked
states, which took about a sixth off each run.

The results of the last run of ``make model`` are given in the following
table. Each time includes the liveness proof, which runs on one thread and
took 98 s of the message model's 156 s.

=================  ==========================  =========  ===========  =====
Model              Size                        States     Rules fired  Time
=================  ==========================  =========  ===========  =====
``so_messages.m``  3 tags, 6 lines, 2 credits  4,872,204  23,665,620   156 s
``so_release.m``   2 tags, 1 stream, 1 credit  1,353,667  10,065,939   97 s
=================  ==========================  =========  ===========  =====

The reorder depth of the design is 80 tags, numbered modulo 80. Both models
keep the reduced depths above, at which requests for tags and lines already
collide, and section 5 says what this leaves out.

2. Message model
================

2.1 Contents
------------

The front end launches waves of one to three tags, with two waves open at a
time. A wave reserves two lines per tag, and its first tags carry data. A
primitive takes one or two staging lines and is sent as one beat per line.
Completion records carry the first tag, the reserved count and the data
count. The front end returns a wave's unused lines to its own pool when it
sends the record. It raises ``pwr_req`` only while it holds every tag and
line and no wave has batches left, and it sends nothing while ``pwr_req`` or
``pwr_ack`` is high.

The front end can also launch a wave that declares four primitives, one more
than the tags, so that it is reserved in batches. Each batch takes the free
tags and lines up to what the wave can still export, and needs at least one
tag and two lines. It exports its tags in order, each while two lines of the
batch remain. The batch ends when its tags are used or its lines fall below
two, and the wave goes on with a further batch, or it ends because the wave
has nothing more to export. Its record carries the exported tags as data and
the rest as tags without data, and returns the batch's unused lines. The next
batch is reserved after that record. One wave in batches is open at a time,
and it shares the two wave slots with ordinary waves, so a batch can find
tags and lines held by an earlier wave. A wave of four primitives needs two
batches at least and four at most.

Open waves are kept in launch order from slot 0. This changes no behaviour
and removes states that differed only in the slot of a wave.

The unit holds the emit and completion port registers, the packer, the line
pool, the reorder flags and metadata, a writer queue and the credit counter.
The allocation result of each released primitive is left free (fits or
overflow). The power controller has the states RUN, DRAIN, ISOLATE, OFF and
RESTORE, and reads ``pwr_req`` through a synchronizer that may lag by any
number of steps. The 16 cycles of restore are one step. The L2 link returns
one credit per request. The regulator removes VDD_SO only while ``pwr_req``
and ``pwr_ack`` are both high, and restores it at any time. One ``rst_n``
may occur at any step. It resets the front end, the L2 link and every clk
register of the unit, and it puts the controller in OFF.

2.2 Properties
--------------

The model checks the following:

* Tags. A tag is held by the front end or by the unit, never both. Tags held
  by the front end, in flight on ``cmp_tag_free`` and complete in the unit add
  up to the reorder depth. The unit's head tag equals the front end's oldest
  tag plus the releases in flight, so tags return in order. A wave or batch
  reserves only free tags.
* Lines. The unit's free lines plus the lines held by primitives make 6. Every
  free line in the pool is backed by one front-end credit. This holds only if
  the unused lines of a batch return to the front end's pool with its record.
* Batches. At most one batch is open. A batch holds no more tags than the wave
  can still export and exports no more than its tags and lines. When a batch
  after the first is reserved, no later wave has taken tags since the wave in
  batches was launched, so the tags follow API order.
* Credits. The unit's credits, requests in flight and returns in flight make 2.
* Messages. A beat for a tag with metadata, a second completion for a tag, data
  for a tag completed without data, a release that the front end does not
  expect, a line or credit return beyond the pool, and a return pulse or L2
  request still in flight when the clamps close are errors.
* Handshake. ``pwr_ack`` is high only with the clamps on and SO reset asserted.
  VDD_SO is off only in OFF. The clamps are open only in RUN and DRAIN with
  VDD_SO on. Restore starts only with VDD_SO on. No wave has batches left
  while ``pwr_req`` or ``pwr_ack`` is high.
* Data. Every primitive sent by the front end has been written to L2 or counted
  as an overflow when VDD_SO is removed.
* Progress. From every state, a state is reachable in RUN with both rails on,
  no request, no batches left, and all tags, lines and credits back (Rumur
  liveness). No state is stuck.

2.3 Findings and decisions
--------------------------

The model's first run found that a completion record can be taken by the
reorder buffer before the packer writes the metadata of the wave's last
primitive, because the completion path is shorter than the emit path. The
flag is then set ahead of the metadata, and release waits for both. A
metadata write for a tag whose completion flag is already set is legal.

The reset values of the handshake were decided as follows, each after the
model failed with the other choice (section 4):

* ``pwr_req`` must be high whenever VDD_SO is not stable, during and after
  ``rst_n`` too. Its source comes out of ``rst_n`` with the request high.
* The controller leaves OFF only after it has seen the synchronized request
  low. The model resets its ``pwr_req`` synchronizer to 1 on ``rst_n``. The
  RTL synchronizer has no reset, but it is clocked through ``rst_n``, which is
  held long enough for it to take the level of ``pwr_req``, and that level is
  high by the rule above. The model's reset value stands for this.

The front end restarts its tag counter at 0 when it lowers ``pwr_req``, and
the unit's head restarts at 0 with SO reset.

``cmp_line_free`` is pulsed no earlier than the cycle in which the line can be
taken from the free list again. The model pushes the line before it sends the
pulse, and the packer never found the pool empty.

The drain condition does not include the return pulses. The front end holds
every tag and line before it raises the request, so none is in flight, and
the model found none lost to the clamps. With a front end that breaks this
rule, the pulses are lost (section 4).

A later wave may be launched while the open batch is the last one of its wave,
because it then takes its tags after every tag of the earlier wave. The model
takes a batch as the last one only when it holds a tag and two lines for every
primitive that the wave can still export. Judged by its tags alone, a batch
that ends on its lines with tags unused is followed by another batch, and the
model found a later wave with tags ahead of it in 39 steps (section 4). The
rule of the Antshrike-SO Interface Specification, section 5, that no later
wave is launched while an earlier wave still has batches to reserve, is read
this way.

A batch exports its tags in order, so its tags with data come first in its
record. Its unused tags are released by the unit like other tags without
data and return on ``cmp_tag_free``. Its unused lines return to the front
end's pool with the record, and a record that does not return them breaks
the line ownership check in 6 steps. Because each batch is sized from what is
free when it is reserved, the next batch waits only for lines in use, which
return as their primitives are written.

3. Release pipeline model
=========================

3.1 Contents
------------

The model has the stages of the specification's latency budget and no other:
the completion port register (cycle 1), the completion flags set for a
wrapping tag range (cycle 2), the head decision on the prefetched metadata
(cycle 3), the allocator and the first staging read (cycle 4), the merge into
the open line (cycle 5) and the request register (cycle 6, ``l2_req_valid`` in
cycle 7). The reorder flags are in flops and the metadata in a macro model that
returns old data when it is read and written at one address in one cycle. The
prefetch reads the tag that will be the head in the next cycle. The packer's
write data is bypassed into the prefetch register when the addresses match.

Data is counted in chunks of 32 bytes, two to a line. The ring holds four
chunks (two lines). A primitive holds one or two chunks, so its data can
start in the second half of a line and carry into the next. The allocator
applies the wrap-bit rule of the stream registers (equal offsets with equal
wrap bits mean empty, different wrap bits full) and updates the write offset
in one cycle. A consumer frees one chunk per cycle at the read offset, once
the chunk has reached L2. Each cycle may bring a completion record, a
metadata write, a credit and a consumer read. Unused fields of every stage
are undefined, so that idle stages do not add states.

3.2 Stalls and bypasses
-----------------------

The plan stated one bypass (metadata write into the head prefetch). The model
needed the following stalls as well, which the Antshrike-SO Specification,
section 8, now states:

* The head decision waits while the allocator stage still holds a primitive
  whose staging reads have not all been issued.
* The merge waits while its stream's open line is full and cannot be sent for
  lack of a credit. The staging read and, behind it, the head decision wait
  with it.
* A merge that completes a line leaves it in the open-line register and puts
  the bytes beyond it in a carry register of the same stream. The completed
  line is sent in the next cycle and the carry becomes the open line.

An open line is sent from the open-line register only: when it is full, when
the stream's next data falls outside it, when the head decision releases no
primitive with data in that cycle, or when it is marked to be pushed (section
3.4).

3.3 Properties
--------------

The model checks the following:

* Order. Tags are released in the order of launch.
* Metadata. The head decision never uses metadata older than the last write.
* Data. Each L2 write lands on a ring chunk reserved for the same primitive
  and not yet written. An allocation covers only free chunks, and the chunks
  between the read and the write offsets are exactly those in use.
* Latency. A record for the head tag, presented while nothing is complete or
  in flight and a credit is in hand, gives ``l2_req_valid`` by cycle 7. When the
  metadata is written after the record, the count runs from the metadata write
  as cycle 2.
* Credits. Credits, requests in flight and returns in flight make 1.
* Progress. From every state, a state is reachable with the writer idle,
  every tag free and no chunk reserved but unwritten (Rumur liveness).

3.4 Findings and decisions
--------------------------

The original rule for sending an open line misses the latency limit when a
second primitive follows close behind. The primitive of tag 0 is released in
cycle 3 and merged as a partial line in cycle 5. The record of tag 1 arrives in
cycle 4, so tag 1 is released in cycle 6. In that cycle a primitive enters the
release pipeline, the open line is held, and no request is made by cycle 7.
The model therefore marks a primitive that is released while the writer is
idle (allocator, staging read, merge stage, open lines and request register
empty). The open line that holds its last data is sent in the next cycle
whatever follows. A sustained stream never finds the writer idle, so the
merging that keeps 32 bytes per cycle is unchanged. The sending rule of the
Antshrike-SO Interface Specification, section 6.3, was changed accordingly, and
the change is listed in the Antshrike-SO Design Review, section 2.

The worst empty-head latency in the model is exactly cycle 7, so the retiming
stage of cycle 8 is the only margin. With a limit of cycle 6 the model fails.

The bypass is needed in two cases: the empty head, where the metadata write
comes in the cycle in which the flags are set, and back-to-back release,
where the next head's metadata is written in the cycle in which the current
head is released.

The write offset and the written counter advance at allocation in cycle 4,
before the data reaches L2. The Antshrike-SO Interface Specification, section
8.2, says that neither is a sign that the data is in memory.

The idle case of the sending rule is taken as a cycle in which the head
decision releases no primitive with data. A release of a tag without data
counts as idle.

4. Broken variants
==================

Each check is shown to fail on a model with one deliberate change.
``make model-variants`` writes each broken variant of the message model under
build/model/variants/, checks it with one checker thread, which gives the
shortest counterexample, and fails unless every variant fails with the
expected message. Its last run gave the message model rows of the following
table, 13 of 13 as expected, in 274 s. The release model rows come from an
earlier run by hand, whose changed models were not kept. Steps count the
rules fired after the start state.

=======  =========================================================  ===================================  =====
Model    Change                                                     Failure                              Steps
=======  =========================================================  ===================================  =====
Message  The front end raises ``pwr_req`` with tags outstanding.    Return pulse lost to the clamps      12
Message  ``rst_n`` clears ``pwr_req``.                              Restore started with VDD_SO off      12
Message  The ``pwr_req`` synchronizer resets to 0.                  VDD_SO removed from a live domain    2
Message  The front end keeps its tag counter over a power cycle.    Tag order invariant                  18
Message  A beat for a tag whose flag is set is refused.             Beat for a tag still in use          10
Message  A later wave is launched while batches are left.           Later wave took tags ahead of a      17
                                                                    batch
Message  A batch counts as the last one by its tags alone.          Later wave took tags ahead of a      39
                                                                    batch
Message  A batch's record does not return its unused lines.         Line ownership invariant             6
Message  A batch takes the tags it needs, free or not.              Batch reserves a tag still in use    6
Message  A batch takes every free tag.                              Batch within the wave's need         20
Message  The next batch is reserved before the open one's record.   One batch open at a time             11
Message  A batch's record counts every tag as carrying data.        Stuck state                          8
Message  The front end raises ``pwr_req`` with batches left.        Front end silent during handshake    21
Release  The metadata bypass is removed.                            Head decision on stale metadata      5
Release  Open lines follow the original sending rule.               No ``l2_req_valid`` by cycle 7       8
Release  The latency limit is cycle 6.                              No ``l2_req_valid`` by cycle 6       6
=======  =========================================================  ===================================  =====

In the first batch variant, a wave of two tags without data is launched, then
the wave in batches, whose first batch finds one tag free and exports one
primitive. Both records are sent, the two tags return, and a wave of one tag
is launched and takes tag 0. The next batch would then take tag 1, after the
later wave, and the check printed ``Assertion failed: ... later wave took
tags ahead of a batch (API order)``.

In earlier runs by hand, a variant in which the drain never completes was
reported as a stuck state after ``rst_n``, and a variant with an extra rule
that toggles a spare bit forever was reported as a liveness failure.

5. Limits of the models
=======================

The message model leaves out the data within a primitive, the stream
registers and the cycle timing. The 16 cycles of restore are one step.

The message model has 3 tags against the design's 80, so tag numbers wrap
modulo 3. The wrap of a completion range from tag 79 to tag 0 and a record of
all 80 tags are checked in the reference model's tests, and not in either
Murphi model. Its wave in batches declares four primitives, so it needs at
most four batches, and only one such wave is open at a time. The primitives
of one wave are not told apart from those of another beyond the order check
of the batches.

Neither model holds the committed offsets, the cancelling of their updates or the WRITE_OFFSET
write that loads them. The rules of the Antshrike-SO Interface Specification,
section 8.5, are checked in the reference model's tests only, including the
order of credit returns on which they rest. Those tests run in CI with
``python3 -m pytest -q tests/model``, whose last run passed 24 of 24. Neither model has the open-line
age bound of section 6.3. The release model has one stream, and the bound
matters where other streams keep the merge busy.

The release pipeline model is cut down to run within the limit, and leaves
out the following:

* A second stream. The contention of several open lines for the request
  register and the overflow of an unconfigured stream are not checked.
* Primitives of more than one staging line. An earlier, larger version with
  primitives of three chunks did not finish in five minutes.
* Tags without data. A run with them reached 3.6 million states and took from
  three to more than five minutes, too close to the limit. The message model
  covers their release.
* The order of chunks within a primitive. Data is checked by primitive and
  ring position.
* Software writes of the write offset and their collision with the allocator,
  staging line numbers, the power handshake and ``rst_n``.

The writer in the RTL differs from the release pipeline model in three ways
that the model does not check. A merge that completes a line sends it from the
merge straight into the request register, and the bytes beyond it become the
open line, instead of passing through a carry register. The idle case of the
sending rule is taken at the merge, as a cycle in which no data of a written
primitive reach it, instead of at the head decision. The mark for the next
cycle is given to the open line that takes the first such data after an idle
cycle, instead of to a primitive released while the writer is idle. The
empty-head latency of the RTL is checked by test=latency.
