.. ===========================================================================
.. model.rst -- Murphi model of the table update protocol
.. ===========================================================================

=========================================
polypore-ECMP update protocol model
=========================================

1 Model
=======

The maintenance partition changes the group descriptors and the member pool
while four lanes look them up. The rules that keep a lookup consistent are
given in *polypore-ECMP interface*, section 5.4. They are checked by one
Murphi model (``model/murphi/update_protocol.m``), run with rumur. The model
holds the master copy, the buddy allocator, the liveness bits, one lane
replica, the broadcast word of the next update slot, the link event queue,
the sequencer and one lookup in flight.

The sequencer runs one operation at a time and each to its end: CREATE,
DELETE, DEFRAG, and the replacement pass of a down or up event. It changes
the master copy first and then broadcasts the changed words, buckets before
the descriptor, one word per update slot. DELETE and DEFRAG wait two update
slots after their descriptor word is written in the lane, and only then free
the old blocks. A lookup reads the lane descriptor of its group, then the
bucket that a hash offset selects.

The model is the smallest at which the operations collide on one block. The
following table gives its sizes.

===================  =======  =================================================
Item                 Size     Note
===================  =======  =================================================
groups               2
blocks               4        pool order 2, one bucket a block
group orders         0, 1     so one group can hold two blocks
next hops            2        a group has one or two members
link event queue     2        up or down events in any order
broadcast            1 word   applied at the next update slot
lookups in flight    1        any group, any offset, started at any time
lookup span          1 slot   update slots between descriptor and bucket read
quarantine           2 slots  counted after the descriptor slot
===================  =======  =================================================

The lane reads the descriptor and the bucket of one request at the same
position relative to the update slot, so a lookup sees no update between its
two reads. The model lets one update slot fall between them, which is harder
on the protocol than the lanes are.

2 Properties
============

The following table lists the checks. A broadcast word that the lane does not
expect in its state is an error, as is every read of an unwritten value,
which rumur reports on its own.

================================================  ============================================
Check                                             Kind
================================================  ============================================
allocated groups own disjoint blocks              ownership, invariant
free lists cover exactly the free blocks, once    ownership, invariant
a lookup reads no bucket of another group         ownership, assertion at the bucket read
a lookup reads no free block                      ownership, assertion at the bucket read
no lane descriptor points at a free block         order, invariant
a descriptor reaches the lane after its buckets   order, assertion at the update slot
a bucket word reaches a block that its group      order, assertion at the update slot
owns
master buckets hold members of their group        data, invariant
a lookup returns a member of its group            data, assertion at the bucket read
the no-live bit matches the descriptor            data, invariant
lanes equal the master copy when the sequencer    data, invariant
is idle
after all events, a valid group has only live     data, invariant
buckets and a group with valid 0 has none
every operation ends, every event is taken        liveness (a reachable idle state)
no state without a successor                      deadlock, rumur's own check
================================================  ============================================

3 Results
=========

``make model`` generates the checker with ``rumur --threads 2``, compiles it
with ``cc -O2 -mcx16`` and runs it in ``build/model``, outside CI, with a
time limit of 300 s. It passes only on the checker's final verdict. The
model passes, and these are its final lines.

.. code-block:: text

   Status:

           No error found.

   State Space Explored:

           4166064 states, 14308472 rules fired in 118s.

``make model`` also builds three copies of the model, each with one seeded
fault, and requires each to fail with its own error. This shows that the
checks can fail. The following table gives the faults and the checker's
lines.

==============================  =============================================  ==============
Fault                           Error reported                                 States
==============================  =============================================  ==============
no quarantine                   lookup read a freed block                      7,749
descriptor sent before buckets  descriptor reaches the lane before its         393
                                buckets
up event skips no-live groups   replacement leaves no down bucket in a valid   168,366
                                group
==============================  =============================================  ==============

The quarantine and the lookup span were also varied once by hand. A
quarantine of one slot passes with a span of one (4,025,448 states, 115 s),
a quarantine of two passes with a span of two (6,346,200 states, 187 s), and
a span of three fails with "lookup read a freed block". The two-slot
quarantine therefore covers a lookup that sees two update slots between its
reads, where the lanes give none.

4 Decisions
===========

The following points are not fixed by the interface and were decided in the
model. The RTL follows them.

1. DELETE and DEFRAG hold the sequencer while their old blocks are in
   quarantine, and free them before the response. No list of quarantined
   blocks is kept, and a CREATE after the response sees the blocks free.
2. The quarantine counts update slots from the one that writes the
   descriptor word in the lanes. The RTL starts counting only after a margin
   of 24 cycles that follows the last beat of that word, which is later and
   therefore safe.
3. When DEFRAG finds no lower block, the block it allocated is freed at
   once, without quarantine, because no descriptor ever pointed at it.
4. A down event visits every allocated group. An up event visits only
   allocated groups with the no-live bit set, and a group revives only if one
   of its buckets holds the returning next hop. A group whose buckets all hold
   a next hop other than the returning one stays NO_LIVE_MEMBER, even if the
   returning next hop was one of its members at CREATE.
5. CREATE broadcasts every bucket word of the group, also when no member is
   live. The descriptor follows the words when a member is live. When none
   is, the RTL sends the descriptor with valid 0 before the words, since
   WRITE_DESC can leave a valid descriptor on the unallocated group; the
   Murphi model, which leaves out WRITE_DESC, sends it after them.
6. The allocator takes the lowest free block of the requested order, and
   splits the lowest free block of the next larger order only when the
   requested order has none. DEFRAG therefore moves a group only when that
   block lies below the group's base, even if a larger free block lies lower.

5 What the model leaves out
===========================

The model leaves out the following, which the RTL testbench covers instead.

- Table initialization. The model starts with the tables cleared.
- WRITE_BUCKETS, WRITE_DESC and all read commands. WRITE_DESC plants
  descriptors that break ownership on purpose.
- Parity. A block holds one bucket, and no parity error is planted.
- The timing of the link event handshake (two free entries for ready) and
  of the broadcast beats, and more than one lane. The lanes receive the same
  words in the same slots and are taken as one.
- Groups above order 1 and pools above four blocks, where splitting and
  merging run over more levels of the same code.

6 Tests from the counterexamples
================================

The protocol as specified gave no counterexample. Each seeded fault gives a
trace, and each trace becomes a testbench case. The following cases are to be
written.

==============================  ==========================================================
Case                            Scenario
==============================  ==========================================================
lookup across delete            lookups of group A in every cycle while A is deleted and
                                group B is created at once on A's old block; no lookup of
                                A returns a next hop of B or status OK after the response
lookup across create            lookups of group A in every cycle while A is created; each
                                answers INVALID_GROUP until the descriptor slot and a
                                member of A after it, never a stale bucket
revival after all down          every member of a group goes down (NO_LIVE_MEMBER), one
                                comes up (members again), then DELETE and CREATE again
==============================  ==========================================================
