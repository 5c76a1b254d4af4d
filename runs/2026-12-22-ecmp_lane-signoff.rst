.. ===========================================================================
.. 2026-12-22-ecmp_lane-signoff.rst -- sign-off of the lane partition
.. ===========================================================================

====================================
signoff-lane-2: ecmp_lane signed off
====================================

1 Run
=====

``signoff run signoff/ecmp_lane.toml -j 4`` on the routed lane of run
route-lane-1 (``build/ecmp_lane/final``), after the testbench change that
judges outputs from the second clock edge after power-up.

2 First run
===========

The first whole run (signoff-lane-1) failed three checks. Equivalence and
the RTL comparison failed on every register, because the synthesized netlist
has no scan and the layout has:

.. code-block:: text

   FAIL  equiv        4 of 6 items passed
           fail registers: 1052 of 1052 registers' next states differ from the synthesised netlist

The configuration now declares the scan swap and stitching under
``[[inserted]]``, with ``scan_en`` and ``test_mode`` held at 0. Gate
simulation failed every run from random starts at the first edge:

.. code-block:: text

   BENCH FAIL at 0.000 ns, cycle 0: lane 0: no result expected for edge -10, seen valid 1

A reset that is low from time 0 has no falling edge in simulation, so the
synchronizers clear at the first edge and the outputs at the second. The
bench now judges outputs from the second edge of each clock after power-up,
and all nine runs pass on the synthesized netlist from three random starts
and from all ones.

3 Result
========

.. code-block:: text

   PASS  gatesim      18 of 18 items passed, 587 s
   PASS  drc          3 of 3 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 682 s
   SIGNOFF PASS ecmp_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The following table gives the main figures of the run.

=================================  ===============  =================
Figure                             Value            Limit or target
=================================  ===============  =================
Setup slack, SS                    +50.6 ps         0
Hold slack, FF                     +6.4 ps          0
Clock latency, SS                  205 ps           250 (plan share)
Clock skew                         33 ps            100
IR drop                            0.46%            0.6%
Utilization                        52.4%            54%
Power, workload                    36.4 mW          none
Router violations, DRC             0, 0             0
Placed cells                       11,336           none
Mutants (all, control)             93%, 95%         85%, 70%
=================================  ===============  =================

4 Open
======

Utilization is 52.4% against the specification's 54%, because the outline
was sized for 45% of cell growth after placement and the lane grew by 33%.
It is listed in the pending list. Hold at FF leaves 6.4 ps, about what flat
timing across the hierarchy may take, and flat timing has not been run.
Figures at the SRAM pins rest on typical-only views and are estimates.

The routed lane was built before the detailed-route stage gained its
tear-up loop (``flow/route.tcl``), which only acts on a marker, and before a
comment changed in ``flow/cts.tcl``. The lane has not been rebuilt with the
committed scripts, so the next ``make`` routes it again and its identity
with this run is not yet shown.
