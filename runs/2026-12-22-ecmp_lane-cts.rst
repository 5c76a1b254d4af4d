.. ===========================================================================
.. 2026-12-22-ecmp_lane-cts.rst -- SRAM clock leaves of the lane tree
.. ===========================================================================

==========================================
ecmp_lane clock tree: SRAM clock leaves
==========================================

1 Run
=====

``flow/cts.tcl`` on the placed lane (9,045 cells, 1,052 scan flops, two
clock gates, five fakeram_256x128), corners SS and FF in one session, clock
wires estimated as M5. The SRAM clock pins leave the clock net before the
tree is built and join the register tree afterwards.

2 First attempt
===============

Each SRAM clock pin was connected to the leaf net whose buffer stood
nearest. Those were leaves of the two ICG trees, so the SRAMs would have
been gated, and their late arrival broke hold at every SRAM input:

.. code-block:: text

   [INFO FLW-0040] g_pool\[1\].u_pool_sram.u_macro/clk on clknet_4_15_0_u_update.u_word_gate.gated_clk
    370.74 source latency g_pool[3].u_pool_sram.u_macro/clk ^
   -212.77 target latency bucket_next_hop[8]_reg/CLK ^
   [INFO RSZ-0046] Found 1481 endpoints with hold violations.
   [ERROR RSZ-0060] Max buffer count reached.

3 Fix
=====

Only leaves whose path to ``core_clk`` holds no clock gate are candidates.
Each SRAM gets a buffer of its own (the leaf buffer's master) beside its
clock pin, driven from the parent net of the nearest such leaf buffer, so it
is clocked at the leaves' level without loading a leaf net with its 25 fF
pin. Hanging it one level higher clocked the lane's SRAMs 13 ps (FF) earlier
and saved 300 hold buffers, but the maintenance partition's write paths into
its SRAMs are critical (its run record), so the leaf level is used for
every level.

The following table gives the figures after hold repair (margin 15 ps) at
the placement estimate.

=================================  ==============  ============  =============
Figure                             first           leaf parent   one level up
=================================  ==============  ============  =============
SRAM clock arrival SS (ps)         371 (latest)    257 (mean)    224 (mean)
Register clock arrival SS (ps)     213 (earliest)  241 (mean)    248 (mean)
Hold violations before repair      1,481           1,383         1,028
Hold buffers                       2,597 (cap)     2,154         1,854
Setup WNS SS after repair (ps)     stopped         103           89
=================================  ==============  ============  =============

4 Remaining
===========

About half of the hold endpoints are request and broadcast inputs, whose
SDC gives a minimum input delay of 0 against the registers' mean arrival,
and the rest are SRAM data inputs (50 ps hold) and scan shift paths. The
figures are estimates from placement parasitics. The SRAM views are typical
only, so every SRAM figure is an estimate.
