Release run of release 1.5
==========================

The release run of release 1.5 on commit bea3dfc, which carries the
testbench, checks, protocol models and documents of run record "Release
1.5" on release 1.4's RTL, constraints and layout flow, and
runs/signoff.csv as the record run of that record left it (unchanged).

Release run
-----------

The run was made alone on the machine, on a fresh clone of commit bea3dfc
with an empty build folder and the locked limits beside it, by ``make
signoff SIGNOFF_FLAGS=--release``. It built release 1.4's layout from its
commit 2732b43 for the frozen check, beside the flow from synthesis, the
parasitics run that the ECO reads, the ECO and GDS; then the whole sign-off
command with the release bars, then the views, the own checks and the IR
map. It started at 23:12 and ended at 01:05 UTC, 113 minutes, and make
returned 0: the flow took 19 minutes (23:12 to 23:31), the sign-off command
79 (23:31 to 00:50), and the views, own checks and IR map 16. The sign-off
report ended with::

    PASS  frozen       3 of 3 items passed, 410 s
    PASS  slack        39 of 39 items passed, 431 s
    PASS  gatesim      24 of 24 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 1002 s
            note: survivor 25 (all): rtl/gsu_issue.sv:162: '|slot_pending' stuck at 1, in the logic of u_issue.store_busy
            note: survivor 103 (control): rtl/gsu_merge.sv:129: '!rst_n' inverted, in the logic of u_merge.g_response[2].u_gate.enable
    PASS  power        4 of 4 items passed, 1068 s
    PASS  ir           2 of 2 items passed, 1228 s
    PASS  exceptions   3 of 3 items passed, 4363 s
    PASS  sdc          21 of 21 items passed, 4372 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 333 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS celestite_gsu: 31 passed; not applicable: antenna, rebuilt, levels

The other checks passed as well: lock, placement, size, design, structure,
grid, bench, macros, coverage, crossings, equiv, parasitics, electrical,
corners, rtl, lvs, routing, drc, clocks and constrained. The frozen check,
started from release 1.4's routed layout before fill, found 0 pin, pin
order and outline changes and counted 0 cells added, removed, resized or
moved and 0 nets rerouted. The record check found every figure as recorded:
setup +51.173 ps, hold +7.046 ps, 48,606 cells after synthesis, 8,924.8
µm\ :sup:`2` of cells, 496,207 µm of wire, 37.497 mW at TT, 47,929 timed
and 6,226 excepted endpoints.

``7_eco.def`` of this build has the SHA-256
1cdb9f3e07f5ae07f181469adbd921ac1dbad56d6a912293d24e9e40b0c27e16, that of
release 1.4's release build (run record "Release run of release 1.4") and
of release 1.4's layout rebuilt in this run from commit 2732b43: the flow is
unchanged and the layout of release 1.5 is release 1.4's byte for byte.
The rebuilt release 1.4 ``5_route.def``, the frozen check's start, has the
SHA-256 d19d60c1d26d0e37351dff5b..., as in the record run. The ECO stage
found every FF hold end above its target and changed nothing, and its hold
matched sign-off's within 0.10 ps on the 50 worst ends.

Own checks
----------

``make own-checks`` ran inside the release run and passed, each with its
bad input failing: scan chains (17 chains, 11,431 flops, lengths 60 to
711), scan shift, four-state (RTL and synthesized netlist), insertion delay
(``core_clk`` 291 ps and ``apb_clk`` 66 ps in both modes, limit 350), SLVT
share 0.0% (4,608 LVT cells), the revision ties, the gate watch (72 of 72
gates closed through the idle window, 26 at partial load), the floorplan,
spare and kept-spare checks (against release 1.4's layout), the idle macros
(enables low at all 400 edges), the view check (every port within 1.07 ps,
``cmp_ready`` at FF), equivalence of the final netlist, and the new bench
runs in the four-state simulator::

    bench_runs: 12 of 12 runs passed PASS
    load_kill_lost: bench_runs: 8 of 12 runs passed FAIL
    test_mode_outside_reset: bench_runs: 11 of 12 runs passed FAIL

The IR map gave 11.81 mV on VDD and 12.36 mV on VSS, release 1.4's figures.

The power check, on gate-level runs of the testbench in the four-state
simulator::

    power slow workload 597.5 to 3097.5 ns: cells 11.856 mW (internal 7.153, switching 4.534, leakage 0.170), macros 21.666 mW
    power slow idle 1095.0 to 1595.0 ns: cells 0.634 mW (internal 0.259, switching 0.161, leakage 0.214), macros 1.031 mW
    power slow partial 154.4 to 1975.0 ns: cells 3.257 mW (internal 1.786, switching 1.276, leakage 0.194), macros 5.645 mW
    power_ratio slow idle/full 5.3% limit 15% PASS
    power_ratio slow partial/full 27.5% limit 40% PASS

Full-load power reads 11.856 mW on the same layout that read 11.929 mW in
release 1.4's run. The layout and the sign-off activity (Verilator, whose
workload figures and TT power are unchanged) did not move; the stimulus of
the gate-level runs did. The testbench's new processes (the test_mode
monitors) change the seeds that the four-state simulator gives each
process, so its random stream differs: on the RTL the workload run
completes 146 ops in 2,599 cycles against 151 in 2,611 with release 1.4's
testbench, and the partial run 1,899 cycles against 1,892. The 0.073 mW fall
is therefore a change of stimulus, not of design, and the full-load margin
against 11.932 mW is no better than release 1.4's.

Hand-off
--------

``make handoff`` on the same clone (16 minutes, 01:06 to 01:22 UTC)
repeated the IR map and the view check (1.07 ps; the moved pin and the
changed arc failed), compared the LEF with release 1.4's, rebuilt in the
same run (``outline and every pin unchanged``, 2,078 pins; the moved pin
failed), repeated the power check, counted the GDS (61,994 cells, 261,707
fill cells and 8 macros) and wrote build/handoff/ with its SHA-256 list.
Some of the sums::

    11f0217bb91034b9a89f2c84cb8147d1b2b5184923299f90c57397e3e1f46f0d  celestite_gsu.gds
    ba25a57a87568d0b450d50b55788519f920d4058d9e21180ef46d3bd8b8d11d0  celestite_gsu.lef
    57fab1e2a7e1276d87a59e8260e41ae14bad92f754511b1463370b7313ca5958  celestite_gsu.v
    717f99f680b4ec369db7e6d7b473eaf26f727be8831678263b578d4bab7ed052  celestite_gsu_ss.lib
    0bd5db4716ced269dc1b121957bd8be8da588461aa93347938d82700cb24523a  celestite_gsu_ff.lib
    47d1082b596acd64b31204bcf7f4729f798985a20cc5d9aad5f6ead9e98b57b8  celestite_gsu_ss.spef

The LEF, netlist and both Liberty views have the sums of release 1.4's
hand-off. The SPEF differs in its ``*DATE`` line, which the extraction
writes. The GDS sum differs from release 1.4's too; its cell count is the
same, and the cause of the difference was not looked into (the writer's time
stamp is the likely one).

CI (``.ci/run`` with an empty HOME, on a fresh clone of commit 0dd855c,
which adds this record to bea3dfc) passed 7 of 7 steps in 746 s.

Results
-------

Release 1.4 against release 1.5, both from their release runs. Power is at
SS on the own check's routed-netlist activity.

========================================  ======================  ======================
Figure                                    Release 1.4             Release 1.5
========================================  ======================  ======================
Sign-off verdict                          PASS, 31 passed         PASS, 31 passed
[frozen] start                            release 1.3's 7_eco     release 1.4's 5_route
Frozen: added / removed / resized /       4,456 / 3,850 /         0 / 0 / 0 / 0
moved cells                               10,493 / 35,022
Faults planted and caught                 9 of 9                  10 of 10
Bench runs, four-state simulator          11 of 12 (not checked)  12 of 12 (own check)
Setup at SS / hold at FF                  +51.2 / +7.0 ps         +51.2 / +7.0 ps
Cells after synthesis / cell area         48,606 / 8,924.8 µm²    48,606 / 8,924.8 µm²
Wire                                      496,207 µm              496,207 µm
Sign-off power at TT                      37.497 mW               37.497 mW
Full load, own check (leakage)            11.929 (0.170) mW       11.856 (0.170) mW
Idle / partial, own check                 5.3% / 27.3%            5.3% / 27.5%
Insertion core_clk / apb_clk              291 / 66 ps             291 / 66 ps
IR VDD / VSS                              11.8 / 12.4 mV          11.8 / 12.4 mV
Views against the block                   1.07 ps                 1.07 ps
LVT cells                                 4,608                   4,608
Release run                               124 min                 113 min
========================================  ======================  ======================

What failed or went unchecked
-----------------------------

- The frozen check could not take release 1.4's final layout as its start,
  because it is this layout; it started from release 1.4's routed layout
  before fill, which holds the same pins, pin order and outline.
- The own power figures moved with the four-state simulator's random
  stream, not with the design (above).
- The hold cells (3,004), cell area (8,924.8 µm²), leakage (0.170 mW) and
  idle (5.3%) stay open at release 1.4's figures, since the layout is
  unchanged.
- The GDS and SPEF sums differ from release 1.4's hand-off; the SPEF by its
  date line, the GDS for a cause not looked into.
- The census, vt-origin, reference arrivals and correlation were not run
  again, since the layout and the hand-off files they read are release
  1.4's.
