Release 1.0
===========

The release run was made on a fresh clone of commit 44e269c with an empty
build folder and the locked limits beside it, by ``make signoff
SIGNOFF_FLAGS=--release``: synthesis, the whole flow to GDS and the hand-off
views, the sign-off command with the release bars, then ``make own-checks``.
``make handoff`` followed on the same clone. Commit 44e269c differs from
commit 0d9fc35, which ended the flow and testbench work, only in
runs/signoff.csv, and both gave the same synthesized netlist and the same
routed DEF byte for byte.

A first try passed ``--release`` and ``--record`` together, and the command
refused it before running any check::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The record was therefore written first, by a run of the checks that give
figures (``--record --only bench,size,placement,routing,power,ir,slack,goals``)
on the layout of commit 0d9fc35, and committed as 44e269c. The figures of the
constraint audit (timed endpoints, exceptions) were kept from run 008, and
the release run compared every figure with that file.

Verdict
-------

The sign-off command (version 1.6d) took 74 minutes, most of it in the
constraint audit behind clocks, constrained, exceptions and sdc. Synthesis,
the flow and the views took about 5 minutes before it.

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  size         2 of 2 items passed, 74 s
    PASS  design       14 of 14 items passed, 80 s
    PASS  placement    4 of 4 items passed, 97 s
    PASS  structure    7 of 7 items passed, 100 s
    PASS  grid         7 of 7 items passed, 132 s
    PASS  bench        16 of 16 items passed, 140 s
    PASS  macros       11 of 11 items passed, 151 s
    PASS  coverage     3 of 3 items passed, 162 s
    PASS  crossings    7 of 7 items passed, 277 s
    PASS  equiv        6 of 6 items passed, 315 s
    PASS  parasitics   3 of 3 items passed, 529 s
    PASS  electrical   13 of 13 items passed, 531 s
    PASS  rtl          6 of 6 items passed, 536 s
    PASS  slack        39 of 39 items passed, 542 s
    PASS  corners      11 of 11 items passed, 543 s
    PASS  lvs          7 of 7 items passed, 609 s
    PASS  routing      6 of 6 items passed, 824 s
    PASS  gatesim      24 of 24 items passed, 829 s
    PASS  mutants      2 of 2 items passed, 1012 s
    PASS  drc          3 of 3 items passed, 1013 s
    PASS  power        4 of 4 items passed, 1185 s
    PASS  ir           2 of 2 items passed, 1341 s
    PASS  exceptions   3 of 3 items passed, 4419 s
    PASS  clocks       16 of 16 items passed, 4420 s
    PASS  constrained  19 of 19 items passed, 4420 s
    PASS  sdc          21 of 21 items passed, 4425 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS celestite_gsu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Timing, power and IR
--------------------

Slack is sign-off's, on the routed layout with its own extraction. Power is
the own check's, from the routed netlist's gate-level activity, and the
macros' view is typical only. IR is sign-off's at the typical corner's power
and supply.

==============================  =======================  ======================
Figure                          Limit                    Release build
==============================  =======================  ======================
Setup, func, SS                 0                        +56.6 ps
Hold, func and shift, FF        0                        +0.5 ps
Hold, SS and TT                 0                        +19.5 and +8.8 ps
Shift setup, SS                 0                        +956 ps
Insertion, core_clk / apb_clk   350 ps                   303 / 63 ps
Cell power, full load           --                       11.811 mW SS,
                                                         14.757 mW typical
Idle / full                     15% at SS                4.4% SS, 2.9% typical
Partial / full                  40% at SS                26.2% SS, 25.1% typical
Macro power, full load          1.5 mW a macro at least  21.93 mW
Static IR, VDD / VSS            15.1 mV                  11.4 / 11.3 mV
Die area                        20,451 µm2               20,450.1 µm2
Cells (synthesis)               --                       47,384
Hold buffers                    --                       4,048 (2,111 HB cells)
Wire length                     --                       471,659 µm
==============================  =======================  ======================

::

    setup/func/SS 0.0566 ns (at least 0), u_replay.g_group[1].g_entry[10].payload[6]$_DFFE_PP_/QN to u_context.g_context[5].outstanding_q[6]$_SDFF_PP0_/D
    hold/func/FF 0.000465 ns (at least 0), ld1_rsp_data[52] to u_merge.g_response[1].payload[56]$_DFF_P_/D
    drop/VDD 1.6243 % (at most 2.4), 11.4 mV at clkbuf_0__011945_ (85.914, 80.73)
    drop/VSS 1.6204 % (at most 2.4), 11.3 mV at clkbuf_0__011944_ (86.616, 79.38)
    power_ratio slow idle/full 4.4% limit 15% PASS
    power_ratio slow partial/full 26.2% limit 40% PASS

Hold margin
-----------

The worst hold slack is +0.5 ps at FF, on ``ld1_rsp_data[52]`` into a merge
response register. The flow's own extraction after routing reads that path at
+5.9 ps. A trial with the flow's hold repair margin at 15 ps instead of 10
(same commit, own build) gave +7.8 ps at FF in sign-off's slack check, but
5,474 hold buffers against 4,048, which would give back a third of the saving
of runs 012 and 013. The margin stayed at 10 ps, and the path is listed as
open in the README.

Hand-off
--------

``make signoff`` ended with exit status 0: after the sign-off command, every
own check passed on the same build (floorplan, scan chains and shift, four
states, insertion delay, SLVT share, clock gates, power ratios, idle macros,
views, equivalence of the final netlist), and ``make ir-map`` drew both
rails. ``make handoff`` then took about 6 minutes, most of it the power
check again, and wrote 445 MB to ``build/handoff/``:

::

    celestite_gsu.odb               182,502,403
    celestite_gsu.gds               101,883,888
    celestite_gsu_slow.spef          80,141,141
    celestite_gsu_fast.spef          80,141,137
    celestite_gsu.v                   7,912,309
    celestite_gsu_ss.lib              5,622,439
    celestite_gsu_ff.lib              5,607,711
    celestite_gsu_shift.sdc             950,547
    celestite_gsu_func.sdc              949,257
    celestite_gsu.lef                   332,211
    celestite_gsu_ir_VSS.png             40,788
    celestite_gsu_ir_VDD.png             39,794
    celestite_gsu_power.rpt               4,705
    celestite_gsu_views_check.rpt         4,645
    celestite_gsu_ir.rpt                  1,863
    SHA256SUMS                            1,322

    gds_cells: celestite_gsu holds 60572 cells, 268745 fill cells and 8 macros as instances of 175 masters PASS
    check_views: pins north 1473, south 482, west 121, each on its edge on M4 to M7 PASS
    views_timing: largest difference through the models -0.86 ps (disp_ready at slow), limit 2 ps, 0 ports over PASS

Not checked here
----------------

Antenna rules do not exist in the kit, and sign-off's DRC ran on a sample of
44 of the die's 216 windows. The macro views are typical only. The two
gate mutants that survive sign-off's count are caught only by ``make
check-gates``, outside sign-off.
