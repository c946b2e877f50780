First placement at 1.25 ns
==========================

The flow was taken through timing-driven global placement, scan flop swap,
chain stitching and detailed placement, with the functional constraints at
the slow corner, 5% derates, 40 ps setup uncertainty and ideal clocks.

At ``REPLAY_DEPTH`` 32 (commit 8c3bab3, 56,698 cells) the core came out at
179.8 x 119.9 µm for 52% start utilization, and the worst setup slack was
+48.2 ps. The worst paths ran through the APB counters and the context table:

==========  ============================================  =================================  ======
Slack (ps)  Start                                         End                                Levels
==========  ============================================  =================================  ======
+48.2       ``u_apb.u_regs.increment[21]``                ``u_apb.u_regs.counter[255]``      31
+82.2       ``u_context.g_context[4].remaining_q[63]``    ``u_writeback.enabled_q[63]``      22
+82.5       ``u_addr_gen.write_wide``                     ``u_context...fault_elem_q[5]``    24
==========  ============================================  =================================  ======

With the depth set to 16 (commit e5b2508, 47,266 cells) the floorplan script
sized the core to 169.9 x 112.9 µm (die 174.3 x 117.2 µm), which puts the
cells, taps and macros at 52.0% of the core. The worst setup slack rose to
+72.9 ps, TNS 0. Worst hold was -5.8 ps before any clock tree, left for the
repair after the tree. The placed design passed the floorplan check, both
equivalence proofs and the scan-chain trace (17 chains, 11,399 scan flops).

=================  ============  ============
Figure             Depth 32      Depth 16
=================  ============  ============
Cells (synthesis)  56,698        47,266
Core (µm)          179.8x119.9   169.9x112.9
Worst setup (ps)   +48.2         +72.9
TNS (ps)           0             0
Worst hold (ps)    -5.8          -5.8
=================  ============  ============

The trial-netlist target (placed WNS no worse than -62 ps) is met with 73 ps
to spare. Ideal clocks hide the clock-gate and macro-clock skew, which the
clock-tree stage has to keep within that margin.
