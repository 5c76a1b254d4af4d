.. ===========================================================================
.. 2026-12-26-ninth-pass.rst -- CREATE's broadcast order mended, laid out again
.. ===========================================================================

=================================================
Ninth pass: CREATE's broadcast order laid out
=================================================

1 Broadcast order of CREATE
===========================

CREATE filled the group's new block, scanned it and broadcast every word
before its descriptor. When the only member was down, the descriptor came
out with valid 0, but an unallocated group can carry a valid descriptor
that WRITE_DESC planted, and where that descriptor pointed at the block that
CREATE took, lookups read the new down buckets under it for one update
interval. The sequencer now sends the descriptor with valid 0 first in
CREATE too, as it does in WRITE_BUCKETS (polypore-ECMP interface, section
5.4). The bench run ``create_order`` gives the case: group 169 created on
block 0 with next hop 8334 and deleted, WRITE_DESC 0xC000 on group 168,
next hop 3034 set down, then CREATE of group 168 with 3034 alone, with
lookups on all four lanes in every cycle but the update slot.

==================  ======================================================
RTL                 ``create_order`` (``signoff --only bench``, ecmp_maint)
==================  ======================================================
commit 707f739      BENCH FAIL: lane 0 edge 11609: OK with next hop 3034,
                    which is down
commit b51ac0d      BENCH PASS: 784 lookups OK with next hop 8334, then
                    1,180 NO_LIVE_MEMBER
==================  ======================================================

2 Flow changes before the layout
================================

- The ECO's second round no longer moves a buffer onto a hardened block or
  an SRAM (FLW-0112), and no marker tear-up round is repeated when the
  markers name the same nets as before it (FLW-0113).
- The detailed route of the ECO and of revision B is retried on a pin
  without an access point (DRT-1231), with that pin's net torn up, three
  times in all (``flow/route_access.tcl``). Run drt-probe-2, on the
  eighth pass's final top read from disk: the route stopped on
  ``response_entry[140]_reg/SE`` as in drt-probe-1, the procedure tore up
  ``net9568``, and the route went on into its first iteration, where it was
  stopped by hand.

3 The maintenance partition
===========================

The maintenance partition was built again from its committed files on the
mended sequencer (run maint-10): 9,542 cells after synthesis, 12,461 routed,
53.3% utilization. Its routed database met every margin, so the ECO passed
it unchanged::

    [INFO FLW-0070] before the ECO: worst hold 17.0 ps, worst setup 32.1 ps, 0 slew or capacitance violations
    [INFO FLW-0071] every corner meets its margin; the routed database passes unchanged

Its outline follows its cell area, which fell with the new netlist: 217.566
um wide against 217.836, and its pins moved by 0.096 um. The top was
therefore built again from its floorplan (section 4), and the top's
synthesis, which reads the partitions as black boxes, gave the same netlist
as before.

Its sign-off (run signoff-maint-16, 3 jobs, 13 minutes, ``--record``)
passed::

    SIGNOFF PASS ecmp_maint: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

Setup at SS is +32.1 ps, hold at FF +17.0 ps, clock skew 28.5 ps. The
mutant run caught 27 of 30 and 17 of 20 in control logic, with the same
survivors as before (4, 19 and 27; verification plan, section 2).

4 The top on the new maintenance partition
==========================================

The top was built again from its floorplan (make ``ecmp_top-final``, log
top-12). Global route (run grt-top-31) left no overflow in its congestion
table and read +50.7 ps of setup at SS, and -3.2 ps at SS and -13.3 ps at
FF of hold on estimated parasitics. Detailed route (run route-top-11) ended
with no marker after 6 iterations in 25.7 minutes at 12 threads (peak 18.4
GB).

The ECO (run eco-top-12, at commit 429672d) read the extracted database at
-11.6 ps of setup at SS, -17.4 ps of hold and 50 pins over their slew or
capacitance limit. Its rounds:

==========  ===========================================================  ==========
Round       Changes                                                      Markers
==========  ===========================================================  ==========
1           71 slew buffers and 75 hold buffers, 296 nets routed again;  1,176
            the route stopped twice on DRT-1231
            (``u_request.profile_table[64]_reg/SE``,
            ``u_command_fifo.storage[59]_reg/SE``) and ran again
2           10 drivers sized up, 20 nets routed again                    1,176
3           5 drivers replaced by BUFx16f; 13 delay buffers taken out    1,178
            for the port window (registers from 67.6 to 39.2 ps of the
            mean at worst), 23 hold buffers; 63 nets and the 358
            routable nets that the markers named routed again
==========  ===========================================================  ==========

After the third round the ECO read +27.2 ps of setup at SS, +4.1 ps of hold
and one pin over its limit. The route's markers came from its stops: the
first attempt stood at 603 markers after two iterations when it stopped, the
third began at 6,073, and the four iterations that the top's ECO allowed
left 1,176, mostly spacing to the rails on M1 and M2 (937 of them Metal
Spacing, 93 shorts), on clock tap nets and signal nets that the ECO had not
touched. Tearing up the marker nets in the third round left the same markers
on the same 371 nets, so the new rule stopped the tear-up rounds there
(FLW-0113). The final stage reads 28,327 cells at 73.3%, and registers at
401.2 to 549.9 ps at SS with 83.8 ps of skew (96.8 ps at FF).

The route on the ninth pass's routed top before its ECO, read back with
nothing changed (run drt-probe-3, stopped by hand in its first iteration),
passed pin access without a stop, where the final database of the eighth
pass had stopped at once (drt-probe-1): the stops come with the ECO's
changes.
