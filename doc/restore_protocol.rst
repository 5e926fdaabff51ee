.. ---------------------------------------------------------------
.. restore_protocol.rst    Restore protocol rules and model checks
.. ---------------------------------------------------------------

==============================
Iguana-SRE restore protocol
==============================

1. Protocol
===========

1.1 Normal operation
--------------------

A restore starts with RESTORE_REQ on the east stream. The save agent
returns the image stream, and the engine writes every tag, replacement and
TLB beat west. Every set is then waiting. The refill walk picks one set at
a time, promoted sets first and then sets in ascending order, and skips
every set whose issued bit is set. For the set it picks, it sets the issued
bit, reads the tag beat back and sends one REFILL_REQ for each valid way,
each on a free refill tag. Refill data returns in either half order and in
any order between tags. When both halves of a tag are in, the line buffer
writes the line west with the granted state, and the tag is free again.

A set becomes restored when the walk has sent a request for every valid way
of the set and the west writes of all of these lines have been accepted. A
set without a valid way becomes restored once its read-back beat has passed
request issue, after the requests of the sets picked before it. The restore
ends when every set is restored.

During the restore the L2 controller sends every demand access on the side
band, tag hits included, and uses a set only after a "restored" answer. The
engine looks up the restored map and the issued map in the cycle after it
accepts the access and gives the answer in the third cycle after
acceptance. In the same lookup a set that is waiting (neither issued nor
restored) and not in the promotion queue joins the queue, unless the queue
is full.

1.2 Core reset and flush
------------------------

A reset of ``clk_core`` clears both maps and the queue, frees every refill
tag and drops the side-band pipeline. The first east transfer after the
reset is FLUSH_REQ. Every received word is discarded until FLUSH_ACK, which
the save agent sends after the last REFILL_DATA of every request it
received before FLUSH_REQ. Only then can software start a new restore.

2. Decisions
============

Building the models required the rules below. Where a rule sharpens the
interface specification, the sentence to be added is given.

2.1 Restored condition
----------------------

An in-flight count per set that reaches zero does not show that the set
is complete, because the walk can still be waiting for a free tag before
the set's next request (counterexample C1). The restored bit is therefore
set when the set first reaches this state: it is issued, its in-flight
count is zero, and the walk no longer holds it in read-back or request
issue. The issue of a set with a valid way ends with a request, so the
state is reached either by the accepted last write of a set whose issue
has ended or by the end of issue of a set without a valid way. The
design decodes completion from these two events, and marks both sets in
one cycle when they coincide.

Iguana-SRE interface, section 4.3: "A set is restored once the walk has sent a
REFILL_REQ for every valid way of the set and the west writes of all of
these lines have been accepted, or, when it has no valid way, once its
read-back beat has passed request issue, after the requests of the sets
picked before it. A set is never restored before its read-back beat has
passed request issue, even when none of its refills is in flight."

2.2 Issued bit
--------------

The walk sets the issued bit in the cycle in which it picks the set, ahead
of the read-back, and handles one set at a time. A miss looked up in the
same cycle still sees the set as waiting and may queue it. The entry is
dropped when it reaches the head of the queue, because the set is issued by
then.

Iguana-SRE interface, section 4.3: "The walk marks a set issued in the cycle in which
it picks the set, before the read-back of its tag beat."

2.3 Answer timing
-----------------

The restored bit of a set is written after the set's last refill write has
been accepted, and the lookup reads the map in the cycle after the access
was accepted. The answer is therefore fixed on both sides of one free
cycle. An access accepted in the cycle of the last write is answered "not
restored", and one accepted two or more cycles later is answered
"restored". The cycle between leaves the marking one cycle of slack. The
model checks only the safety side, that a "restored" answer never precedes
the last write.

Iguana-SRE interface, section 4.4: "The answer is 'restored' when the last
refill write of the set was accepted at least two cycles before the cycle
in which the access was accepted, and 'not restored' when that write was
accepted in or after that cycle. In the cycle between, either answer can be
given."

2.4 Promotion queue
-------------------

Insertion and the "already queued" test share the lookup cycle, so two
accesses to one set in consecutive cycles cannot both insert it. When the
walk pops the head in the cycle of an insertion, the pop is applied first,
but the full test uses the queue as it stood at the start of the cycle.

2.5 Answers across a core reset
-------------------------------

The side-band ready falls one cycle before the rest of the ``clk_core``
logic enters reset, and the answer output is low in reset. An access
accepted in either of the two cycles before the ready falls is due for its
answer in or after the first cycle of reset, and that answer is never given
(counterexample C3). The L2 controller shares ``rst_core_n`` and so is
reset at the same time. It must drop its outstanding accesses.

Iguana-SRE interface, section 2.2: "A reset of ``clk_core`` cancels the answer of every
access whose answer is not given before the engine's reset takes effect.
The L2 controller, reset by the same ``rst_core_n``, does not wait for these
answers."

2.6 Image stream and flush
--------------------------

When the core resets after RESTORE_REQ has reached the save agent, the
agent could still send image words after FLUSH_ACK, because it has
received a RESTORE_REQ (counterexample C2). Such a stream can be cut at its
start by the flush and then be taken by the next restore as its own image.
The FLUSH_REQ therefore ends any image stream.

Iguana-SRE interface, section 4.6: "FLUSH_REQ ends any image stream in progress. The
save agent sends no IMAGE or IMAGE_END word after FLUSH_REQ until it
receives a later RESTORE_REQ."

2.7 Second reset during a flush
-------------------------------

Two core resets in close succession send two FLUSH_REQ words, and the engine
takes the first FLUSH_ACK as the end of its flush (counterexample C4). The
second acknowledgement then arrives in IDLE or in the image phase, ahead of
the image. No stale refill data can follow the first acknowledgement,
because no request is sent between the two resets. The engine discards the
extra acknowledgement as a word that its phase does not expect. The save
agent sends every acknowledgement that it owes before the first word of the
next image stream, so no acknowledgement can reach the refill phase.

Iguana-SRE interface, section 4.6: "The save agent answers every FLUSH_REQ with one
FLUSH_ACK, in order, and sends every FLUSH_ACK that it owes before the
first word of a following image stream. A FLUSH_ACK received outside the
flush is discarded."

2.8 Granted state
-----------------

The save agent fixes the granted state when it sends the first half of a
refill, and both halves carry it. The engine writes the granted state with
the line and never the saved state (checked by the single-owner property).
The model assumes that the grants made before a FLUSH_REQ lapse, so that a
second core can take a line between the flush and the new restore. A line
that another core owns comes back as Invalid, and a shared line as Shared.

3. Models
=========

3.1 Contents
------------

Two models are kept in ``model/murphi``. Both keep the saved image fixed and
use the smallest size at which requests collide.

The table gives what each model contains.

=====================  ====================================================  ====================================================
Item                   restore_messages.m                                    restore_pipeline.m
=====================  ====================================================  ====================================================
Time                   one message or step per rule                          one ``clk_core`` cycle per rule
Sets and ways          2 sets of 2 ways, 1 and 2 valid ways                  3 sets of 2 ways, 1, 2 and 0 valid ways
Refill tags            2                                                     free tag and east ready as one input
Promotion queue        2 entries                                             2 entries
East link              2 words in flight each way, in order                  not modelled
Refill halves          both halves, any order, apart                         not modelled; line writes offered in any order
Side band              up to 2 answers in flight                             3-stage lookup pipeline
West port              line write accepted when its halves are in            one shared request port, line writes first
Core reset             at most 2, at any step                                at most 1, in any cycle, with the ready lead
Second core            one take or share of a saved line                     not modelled
=====================  ====================================================  ====================================================

Idle fields are undefined, so that states differing only in stale contents
are merged.

3.2 Properties
--------------

Both models stop at the first assertion or invariant that fails. A word or
answer that a state does not expect is an error. The table lists the
properties.

==================================  ====================================================  ============
Property                            Check                                                 Model
==================================  ====================================================  ============
no duplicate refill                 a line is requested at most once in one restore       both
no early restored answer            a "restored" answer or bit needs every valid line     both
                                    of the set written
no lost answer                      every access has exactly one answer, in order         both
L2 uses restored sets only          a set in use has every valid line written             messages
single owner                        a line written Exclusive or Modified is granted       messages
                                    to this core in the directory
flush                               refill data issued before a reset never lands         messages
queue                               a set is queued at most once                          pipeline
deadlock                            no state without an enabled rule                      both
progress                            from every state, a state with every set restored     both
                                    and no answer outstanding can be reached
==================================  ====================================================  ============

3.3 What is left out
--------------------

The save, RELEASE, the scrub after an uncorrectable image word and the
contents of images and lines are not modelled. Snoops by the second core
after a line is granted belong to the L2 controller and are left out. The
progress property is the Rumur ``liveness`` check, which shows that
completion can be reached from every state, not that every fair run reaches
it. Budgets on resets and on the second core keep the state spaces finite.

4. Results
==========

The models were built with Rumur 2025.02.02, ``--threads 4`` and
``--deadlock-detection stuck``, and compiled with ``gcc -O2 -mcx16``. The
command was ``make -C model/murphi BUILD=<folder>``. The table gives the
results.

==================  ===========  ============  =======  ========
Model               States       Rules fired   Time     Result
==================  ===========  ============  =======  ========
restore_messages    2,867,891    13,375,980    49 s     no error
restore_pipeline    191,166      1,801,189     8 s      no error
==================  ===========  ============  =======  ========

The make run, including generation and compilation, took 63 s. With one
reset and a queue of 2 entries, the message model has 1,131,141 states.

5. Counterexamples
==================

5.1 Found with the rules as first written
-----------------------------------------

Each counterexample below is allowed by the rules as they stood before the
decisions of section 2, and each calls for a testbench case. The traces are
given in short form.

C1, set restored early (``restore_messages``, in-flight count alone). The
table gives the trace.

====  ===========================================================================
Step  Event
====  ===========================================================================
1     image ends, walk picks set 0, REFILL_REQ set 0 way 0 on tag 1
2     walk picks set 1, REFILL_REQ set 1 way 0 on tag 0; way 1 waits for a tag
3     both halves of tag 0 arrive, line set 1 way 0 is written
4     set 1 count is zero, set 1 marked restored with way 1 not requested
====  ===========================================================================

The case holds REFILL_DATA back until 64 refills are in flight, one on each
line of the line buffer, with a set of many valid ways waiting for a tag,
returns one of its lines first and sends accesses to that set. Every answer
must be "not restored" until the last line of the set is written. Run
test=backpressure holds the case. The walk stops at 64 refills in flight
with set 146 holding the last tag and 15 of its ways waiting. Only that
set's refill data is then released while the L2 model offers an access to
it in every cycle, and every answer before the set's last line write must
be "not restored" and every answer from two cycles after it "restored".

C2, image after the flush (``restore_messages``, FLUSH_REQ not ending the
image). The table gives the trace.

====  ===========================================================================
Step  Event
====  ===========================================================================
1     RESTORE command, RESTORE_REQ reaches the save agent
2     core reset, FLUSH_REQ, FLUSH_ACK, engine IDLE
3     save agent sends IMAGE_END for the old request, received in IDLE
====  ===========================================================================

The case resets the core at several points of an image stream. The save
agent model must stop the stream at FLUSH_REQ, and the following restore
must rebuild every beat. Run test=reset_edges holds the case. It resets the
core at RESTORE_REQ, at the fourth image word, halfway through the stream
and after the last word, with IMAGE_END held into the flush at the last
point. No west write may follow, and the full restore after each reset must
write every beat once and in order. An engine that took image words during the flush
would not fail the run, because every RESTORE clears the ring, the expander
and the image end, so with a save agent that keeps the rule such words never
reach the L2.

C3, answer lost in reset (``restore_pipeline``, L2 keeping its accesses).
The table gives the trace.

=====  ===========================================================================
Cycle  Event
=====  ===========================================================================
1      access to set 2 accepted
2      access to set 0 accepted, ``rst_core_n`` asserted
3      side-band ready low
4      engine logic in reset, answer to set 2 due and not given
=====  ===========================================================================

Run test=reset_edges holds the case. Its six core resets fall in a save
while the L2 model offers an access in every cycle, so an access is
accepted in each of the four cycles before the engine's reset takes effect.
The run checks that no answer is given in reset and none after it.

C4, leftover acknowledgement (``restore_messages``, two resets). The table
gives the trace.

====  ===========================================================================
Step  Event
====  ===========================================================================
1     RESTORE command, core reset, FLUSH_REQ
2     second core reset, second FLUSH_REQ
3     first FLUSH_ACK ends the second flush, engine IDLE
4     second FLUSH_ACK received in IDLE
====  ===========================================================================

The case asserts ``rst_core_n`` twice before FLUSH_ACK, with refills in
flight before the first reset, then restores. The extra FLUSH_ACK must be
discarded, and no stale refill data may land. Run test=core_reset holds
the case in two rounds, with at least 32 refill halves in flight at the
first reset. In the first round the extra FLUSH_ACK arrives in IDLE, and in
the second the save agent holds it until the next RESTORE_REQ, so that it
arrives in the image phase ahead of the first image word.

5.2 Checks with a broken rule
-----------------------------

Each property was shown to fail by breaking one rule in a copy of a model.
The table gives each broken rule, the property that failed and the depth of
the trace.

=====================================================  ==============================  ==========  =====
Broken rule                                            Failed property                 Model       Steps
=====================================================  ==============================  ==========  =====
engine leaves the flush after FLUSH_REQ                unexpected word in IDLE         messages    8
L2 uses a tag hit without the side band                L2 uses restored sets only      messages    5
line written with the saved state                      single owner                    messages    14
queue head taken without the issued check              no duplicate refill             pipeline    18
restored on a zero count with the walk in issue        no early restored answer        pipeline    4
=====================================================  ==============================  ==========  =====

The queue trace is the same-cycle case. The walk picks set 1 from the
ascending scan in the cycle in which an access to set 1 is looked up, so
set 1 is queued while it is issued, and the queue later hands it to the
walk a second time. Run test=promotion sends two accesses to each set as
its tag beat is read back, accesses to issued sets with refills in flight
and further accesses at random. In a restore of its own it also offers
one set in every cycle from RESTORE_REQ, so that accesses fall in the
cycle of the set's last refill write and in each cycle after it, and run
test=random offers each set again as it completes. No run times an access
into the cycle in which the walk picks a set.
