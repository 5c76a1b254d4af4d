.. ===========================================================================
.. 2026-12-22-ecmp_maint-cts.rst -- maintenance clock tree and global route
.. ===========================================================================

==================================================
ecmp_maint clock tree: SRAM leaves and branch nets
==================================================

1 Run
=====

``flow/cts.tcl`` and the global step of ``flow/route.tcl`` on the placed
maintenance partition (9,580 cells, 1,036 scan flops, three clock gates,
five fakeram_256x128 and two fakeram_256x64), corners SS and FF. The
partition was placed with 5 ps of setup slack at ideal clocks, so every
picosecond of skew shows in its slack.

2 SRAM clock level
==================

With each SRAM's clock buffer hung one level above the leaves, as first
tried on the lane, the SRAMs were clocked about 70 ps before the
sequencer's registers that write them, and the write data missed setup:

.. code-block:: text

   worst slack max -55.93
   0*  |  ...  |  -55.926 |  ...  | u_state.u_macro/wd_in[50]
   1191.36 ^ clkbuf_sram_u_state_u_macro/Y (BUFx8_ASAP7_75t_L)
    265.75 ^ clkbuf_leaf_6_core_clk_regs/Y (BUFx8_ASAP7_75t_L)   (launch)

Every SRAM's buffer now hangs at the leaves' level, a sibling of the
nearest ungated leaf buffer. The worst slack after the tree rose to
-12 ps before repair.

3 Branch nets
=============

At global route the latest registers sat 100 ps behind the rest. One
branch net of the register tree had 17 loads and 63 fF, and its far leaf
buffer took 103 ps:

.. code-block:: text

   17   63.15   77.63   64.46  186.86 ^ clkbuf_2_3_0_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
   14   11.99   32.92  103.06  289.93 ^ clkbuf_leaf_23_core_clk_regs/Y (BUFx8_ASAP7_75t_L)

The global router keeps leaf nets on the signal layers (M2, M3), whose
resistance is about twice that of M5, on which the tree builder estimates
clock wires. Clusters of at most 16 sinks within 20 um, and a buffer at
least every 40 um of branch (``-distance_between_buffers 40``), brought
the figures back. Setup was then repaired with 10 ps of margin, since
legalization after repair took back up to 2 ps.

The following table gives the figures at global route, with global-route
parasitics. Skew is the spread of the late arrivals at SS, and the setup
slack is after repair at global route.

================================  =========  =========  =========  ============
Tree                              20/40 um   automatic  16/20 um   16/20 um, 40
================================  =========  =========  =========  ============
Register arrival SS, latest (ps)  299        303        293        273
Skew SS (ps)                      not kept   not kept   88         67
Setup WNS SS (ps)                 0.6        0.8        0.3        10.6
Hold WNS FF (ps)                  9.4        1.5        10.0       10.1
Overflow                          0          0          0          0
================================  =========  =========  =========  ============

4 Not checked here
==================

The figures are global-route estimates. Paths into the SRAMs rest on
typical-only views. The final figures are those of the routed partition
(its sign-off run).
