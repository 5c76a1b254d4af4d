.. ===========================================================================
.. verification.rst -- testbench runs, mutants and coverage
.. ===========================================================================

==================================
polypore-ECMP verification
==================================

1 Testbench
===========

The self-checking testbench ``tb/ecmp_tb.sv`` drives ``ecmp_top`` as the L3
stage, the port manager and the ring master. Its expected values come from
the Python reference model ``model/ecmp_model.py`` through vectors that
``model/gen_vectors.py`` writes into ``tests/cases``. Every result field is
compared in every cycle, including the zeros of an invalid result. The
partitions are tested where they stand, through the top's bench, so the same
runs serve ``ecmp_lane`` (instance ``dut.u_lane0``, all four lanes checked)
and ``ecmp_maint`` (``dut.u_maint``).

The following table lists the runs. Each run starts with both resets
released under traffic and a request in the first cycle after.

==================  ==============================================================
Run                 Content
==================  ==============================================================
``workload``        four lookups per cycle in 15 of 16 cycles, honouring
                    ``req_hold``, while 32 groups in separate descriptor words go
                    down and up; an order-9 group so that every fold bit counts
``status``          every status code, parity faults planted by raw writes, every
                    command result code, all 24 counters read under traffic and
                    read-and-cleared, complementary raw bucket patterns;
                    descriptors planted on allocated groups with order 11
                    (valid 1), 15 (valid 0) and 12 (valid 1), where the bucket
                    commands answer BAD_ARGUMENT, DEFRAG NOT_MOVED, a down
                    event's pass skips the group and DELETE clears it without
                    freeing its blocks (READ_STATUS and the next CREATE show
                    which blocks stay taken), and order 10 planted on an
                    allocated group, whose bucket commands proceed
``core_reset``      core reset alone in mid-traffic with a link event pending,
                    NACK during the reset, a command lost to it, a command during
                    initialization
``ring_reset``      ring reset alone in mid-command then a read, two ring resets
                    during one command, link events during a ring reset
``replace``         all members down then one up, delete and re-create; link down
                    during DEFRAG and during DELETE; SET_LIVE down then CREATE and
                    WRITE_BUCKETS; a group whose first block is all down
``defrag``          moves, NOT_MOVED, a full pool with NO_SPACE
``ring_enum``       enumeration, slots for other nodes, sequence numbers, NACK
                    while busy, renumbering
``groups``          one group in each position of a group-state word, one group
                    of each order from 0 to 6 above 384 allocated blocks
``events``          bursts of 16 link events against a four-entry queue, 64
                    liveness bit positions read back
``bucket_order``    WRITE_BUCKETS of a down next hop into every bucket of a
                    valid group under lookups on all lanes in every cycle; no OK
                    with the down next hop, one change of result
``create_order``    CREATE with a down next hop as its only member over a
                    descriptor that WRITE_DESC planted valid on the unallocated
                    group, pointing at a deleted group's live buckets, under
                    lookups on all lanes in every cycle; no OK with the down next
                    hop, one change of result
``reset_phase``     each reset alone at 8 phases of a ring word (a CMD for the
                    node, an EMPTY with a response waiting, another node's ACK, a
                    command's 11th word) and each release, against the edges of
                    the interface's reset table
==================  ==============================================================

The workload run prints the figures that the specification's goals name. The
following table gives them as ``signoff run signoff/ecmp_top.toml --only
bench`` measured them on the RTL.

=============================  ========  ============
Figure                         Value     Goal
=============================  ========  ============
``lookups_per_us``             3,750     3,750 least
``latency_cycles``             10        16 most
``init_cycles``                4,122     none
``response_ring_words``        25        none
=============================  ========  ============

2 Mutants
=========

``signoff run ... --only mutants`` (run fn-2) gave the following catch rates.

============  ======================  =====================
Level         All modules (26 of 30)  Control (14 of 20)
============  ======================  =====================
ecmp_top      28                      18
ecmp_lane     28                      19
ecmp_maint    27                      17
============  ======================  =====================

The surviving mutants change no value at the ports that the specification
defines, as worked out from the RTL for each one. They are listed here as
weaknesses of the bench.

===============  ===============================================================
Mutant           Why no port shows it
===============  ===============================================================
maint 4          the broadcast beat counter, one bit inverted, still counts
                 eight beats, and the sequencer pushes a word only when the
                 broadcaster is idle
maint 19,        the two-slot wait before blocks are freed is shortened; only
top 99           the DEFRAG or DELETE response comes earlier, and no block can be
                 allocated before the next command arrives over the ring
maint 27         the response sender reports idle while sending; a second
                 response cannot exist then, because the node takes no command
                 until the first response has left
maint 93, 110    the response sender ignores ``rsp_ready``; the dispatcher holds
                 it at 1 for the whole response, so only a bench that drives
                 ``ecmp_maint`` alone could show it, and there is none
maint 104        the BAD_OPCODE result inside the partition; the dispatcher
                 answers those opcodes itself
top 15           the command FIFO writes one word of another entry; it never
                 holds two commands
top 110          the dispatcher's argument registers load one cycle early; the
                 FIFO already shows the same command then
top 23           a clock gate's test enable stuck at 0 shows only with
                 ``scan_en`` or ``test_mode`` at 1, which the bench never sets
lane 13, 108     a word is written again at later slots with the same address
                 and data
lane 20          a header beat without ``upd_valid``; the partition never drives
                 one, and a header without eight data beats writes nothing
===============  ===============================================================

A mutant given from outside the draw was run through the top's bench on a
copy of the RTL: the sequencer's order check moved from ``order > 4'd10`` to
``order > 4'd11`` fails the ``status`` run (run mut-1) at the first
READ_BUCKETS of the allocated group planted with order 11, which answers DONE
in place of BAD_ARGUMENT.

3 Coverage
==========

``--only coverage`` (run fn-2, on the current RTL and bench) gave the
following line and branch coverage, with no exclusion.

============  =======  ========
Level         Lines    Branches
============  =======  ========
ecmp_top      99.23%   99.19%
ecmp_maint    99.06%   99.06%
ecmp_lane     100%     100%
============  =======  ========

What stays uncovered is unreachable from the ports or has no specified
outcome: the ``default`` arms of the buddy allocator and the sequencer (no
input leads to an unused state code), the opcodes that the dispatcher keeps
for itself, and a command slot cut short by a new header in the ring node.

4 Own simulations
=================

Two checks that ``signoff`` does not make are the project's own, and each
target also runs a bad input that must fail.

``make scan-shift`` traces every chain of the placed databases from
``scan_in[i]`` to ``scan_out[i]``, counts its flops and inverters, writes the
netlist and shifts a 160-bit pattern through each chain in Icarus with
``scan_en`` and ``test_mode`` at 1 and both clocks at 100 MHz. The pattern
must come out after exactly the chain length with the chain's inversion. At
the top, chains 0 to 4 run through the partitions' own placed netlists. A lane
netlist with one scan input cut, and one with a flop left out of the chain,
must both fail. On the placed databases of run place-1 it gave:

.. code-block:: text

   chain scan_in[7] to scan_out[7]: 395 flops, 0 inverters, inverting
   top_own: chain 5: 2254 flops, not inverting, 160 bits out after exactly 2254 cycles
   ecmp_lane.cut: chain 0 BROKEN: 160 of 160 bits wrong (160 unknown) for 1052 flops
   SCAN-SHIFT PASS: every chain of ecmp_lane, ecmp_maint and ecmp_top shifts its full length, and both faulted copies of ecmp_lane fail

``make four-state`` simulates the RTL in Icarus, four-state and without
random start values, with both resets applied and released and requests on
all lanes. No control output of the top or the partitions (17 in all,
``req_hold``, ``res_valid``, ``link_ready``, ``ring_out_frame``, each lane's
``res_valid`` and the maintenance partition's ``upd_valid``, ``upd_first``,
``cmd_ready``, ``rsp_valid``, ``link_ready`` and ``init_done``) may be
unknown at any edge after release, for 6,000 core edges. A run whose core
reset is never asserted must fail. It runs in CI.

.. code-block:: text

   FOUR-STATE PASS: 17 control outputs known at 6000 core and 1500 ring edges, initialization ended at core edge 4122
   FOUR-STATE FAIL: 48000 unknown control values at judged edges

A ring reset that is never asserted is not caught by this check, because the
ring node's frame output is a registered copy of its input.

5 Not run
=========

signoff's gate-level simulation passed on the synthesized and final
netlists of the lane (18 of 18, run signoff-lane-4) and of the maintenance
partition (18 of 18, run signoff-maint-3). The top has no final netlist,
so neither its gate-level simulation nor the scan shift through the final
netlists of all three levels has run. A bench that drives ``ecmp_maint``
alone does not exist.
