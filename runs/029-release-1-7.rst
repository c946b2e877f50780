Release 1.7
===========

Release 1.7 is logic revision 1.3 (``ID`` 0x47530103), release 1.6's logic,
laid out anew on release 1.2's outline, pins and pin order with five more
spare islands and strap pairs at both edges of every macro channel. ``make
signoff`` now runs each of its steps to the end and names each step that
missed. The limits are unchanged.

The failing make signoff
------------------------

``make signoff`` on a fresh clone of 8d3b413 (release 1.6's flow), with an
empty build folder, built release 1.6's layout (7_eco.def SHA-256
643bfc4b..., the release's byte for byte) and release 1.5's beside it, and
the sign-off command ended in SIGNOFF PASS (30 passed; not applicable: lock,
which this clone has no copy of, antenna, rebuilt, levels). The own checks
then stopped at the first that failed, and make returned 2::

    FAIL: 488 spare cells in 32 islands and 8 revision ties, 0.76% of 64563 placed cells, 51.7 um2, 0 unnamed
    check_floorplan: 1 failed
    make[1]: *** [Makefile:246: check-spares] Error 1

The own checks after it and the IR map did not run. ``make -k own-checks
ir-map`` on the same build then failed ``check-spares`` and
``check-spares-kept`` alone, on the same share. The output also held the
lines of the planted cases, whose checks must fail on a faulty copy, with
FAIL in them, for example ``hold_shifted: compare_hold: ... against 1.5 ps
FAIL`` from the engineering change and ``macro_moved: FAIL: address bank
... in the west half`` from the floorplan check. They were the cases'
expected failures, but read like misses of the design.

What changed
------------

- ``make signoff`` builds both layouts, then runs the sign-off command, the
  views, each own check and the IR map one by one, each with ``make -k``,
  whatever the steps before gave. Each step's output is shown and kept in
  build/signoff_steps/. The last lines count the steps that passed and
  name each step that missed with its FAIL lines, and make fails when any
  step missed.
- A planted case's lines read ``planted <case>, caught: ...`` and carry no
  FAIL, so every FAIL in a run's output is a miss of the design.
- A layout that keeps an earlier release's spare islands now gives each bin
  of the 6 x 4 grid its quota (one island per 1,800 cells at the spare
  step, rounded) beyond the kept islands in it, as a layout of its own does.
  Before, it made the kept islands alone, so the spares stayed at release
  1.2's 488 cells while the logic grew from 53,211 to 60,895 cells at
  placement. On logic revision 1.3 the grid adds five islands
  (``grid18`` to ``grid22``), 75 cells.
- ``make check-spares-kept`` still holds each spare of the previous
  release's layout to its place and cell, and fails on a cell added to one
  of that layout's islands (a new planted case, ``spare_added``: a ninth
  inverter in the dispatch island). An island that the previous layout has
  no cell of is reported as new; ``make check-spares`` judges it against
  placement.
- The previous release is release 1.6 (commit a486193): the start of the
  frozen check, the reference of the kept spares, ``make compare-lef`` and
  ``make change-count``.
- Each channel between two facing macros gets an M5 strap pair at each edge
  and one in its middle, less those that a regular strap inside the
  channel stands near: 18 pairs in the seven channels, against 2 before.

The first layout and its IR drop
--------------------------------

The first layout with the added islands (commit 0381d02) routed with setup
+46.4 ps on sign-off's parasitics at the engineering change's start, which
changed nothing, and 563 spares, 0.85% of 65,936 placed cells. Its whole
sign-off run with ``--record`` passed every check up to ``power`` and then
failed IR::

    FAIL  ir           0 of 2 items passed, 785 s
            fail drop/VDD: 2.4231 % (at most 2.4), 17 mV at clkbuf_0__015073_ (66.042, 43.47)
            fail drop/VSS: 2.6953 % (at most 2.4), 18.9 mV at clkbuf_0__015073_ (66.042, 43.74)

The eight context clock gates and all eight BUFx16f root buffers of their
gated trees stood at 64.3 to 66.7 µm in the channel between address banks 2
and 3, at its east edge, about 3 µm east of the channel's one strap pair
(62.80 µm), which fed the 0.018 µm rails there from one side. In release
1.6 the gates were in the same channel but the root buffers stood east of
address bank 3 (77 to 85 µm), and the worst drop was 14.1 mV, at root
buffers in the channel between address banks 1 and 2, 4 µm from a strap.
The channels are where the rails end at the macros' halos, so the grid now
puts a strap pair at each edge of every channel and one in the middle.
That run was stopped after the IR failure.

Record run
----------

The second layout, with the channel straps (commit 47ecd96), routed with
setup +53.8 ps in the flow's own timing at global route, and the engineering
change again changed nothing (sign-off's hold at FF 8.08 ps and up on the 50
worst ends). ``make signoff SIGNOFF_FLAGS=--record`` on that build, with
release 1.6's layout rebuilt from a486193 beside it, ran the sign-off
command in 51 minutes, which ended::

    PASS  frozen       3 of 3 items passed, 204 s
    PASS  slack        39 of 39 items passed, 264 s
    PASS  mutants      2 of 2 items passed, 475 s
    PASS  power        4 of 4 items passed, 730 s
    PASS  ir           2 of 2 items passed, 818 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 266 s
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS celestite_gsu: 30 passed; not applicable: antenna, rebuilt, levels, record

Every other check passed too (lock, placement, size, structure, design,
grid, bench, macros, crossings, coverage, equiv, parasitics, electrical,
corners, rtl, lvs, routing, gatesim, drc, constrained, clocks, exceptions,
sdc). [frozen] found 0 changes to pins, pin order and outline against
release 1.6's final layout. Mutants: 28 of 30 and 18 of 20. Coverage: 872 of
874 lines and 345 of 347 branches. The views, each own check and the IR map
followed, and make ended::

    signoff: 17 of 17 steps passed

The own checks read: 563 spare cells in 37 islands and 8 revision ties,
0.86% of 65,345 placed cells, 59.7 µm² (0.92% of 60,895 at placement); all
488 spares of release 1.6 in place and 75 in the five new islands
(``grid18`` to ``grid22``); the planted ``spare_added`` caught; insertion
core_clk 307 ps and apb_clk 65 ps in both modes; SLVT 0.0%; full load at SS
12.106 mW of standard cells (leakage 0.207 mW), idle 5.8% and partial
27.5%; no macro enabled or clocked in 400 idle edges; 17 chains of 14,548
scan flops flushed; the four-state bench runs 12 of 12; the final netlist
equivalent to the synthesized one; the views within 1.58 ps of the block
with every model arc on a path of the block; IR map 8.53 mV on VDD and
10.94 mV on VSS. ``make census`` counts 2,829 hold cells (223.5 µm²), 2,804
of them on input ports, and 5,462 low-threshold cells outside the clock
network. ``make compare-lef`` found the outline and every pin unchanged against
release 1.6, and a copy with one pin moved fails.

=======================================  =============  ============  =============
Figure                                   Limit          Release 1.6   Release 1.7
=======================================  =============  ============  =============
Synthesized cells                        about 54,000   54,306        54,306
Placed cells                             reported       64,563        65,345
Spare cells                              0.8% to 1.2%   488, 0.76%    563, 0.86%
Setup at SS / hold at FF (ps)            +40 / +5       +52.4 / +7.7  +55.9 / +8.1
IR drop VDD / VSS (mV)                   15.1           14.1 / 11.5   8.5 / 10.9
Cell area (µm²)                          8,892.5        10,465        10,518
Wire (µm)                                reported       575,830       576,546
Full-load standard-cell power (mW)       11.932         12.042        12.106
Leakage at full load (mW)                0.150          0.199         0.207
Idle / partial                           5.0% / 40%     5.3% / 27.2%  5.8% / 27.5%
Hold cells                               2,406          2,158         2,829
=======================================  =============  ============  =============

Release run
-----------

``make signoff SIGNOFF_FLAGS=--release`` on a fresh clone of 9730908, which
adds runs/signoff.csv to 47ecd96, with an empty build folder, started at
13:17 UTC. The machine ran nothing else but the views and own checks of the
record build in the first minutes and ``.ci/run`` on a clone of 9730908
(13:40 to 13:49; 7 of 7 passed); the flow's thread counts are fixed, so the
results do not depend on the load. The flow, the parasitics run that the
ECO reads, the ECO (no change) and GDS took 14 minutes and gave 7_eco.def
SHA-256 43d5aa2a..., the record build's byte for byte; release 1.6's layout
was rebuilt beside it (643bfc4b..., the release's). The sign-off command ran
from 13:31 to 14:22 and ended::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       3 of 3 items passed, 293 s
    PASS  slack        39 of 39 items passed, 368 s
    PASS  ir           2 of 2 items passed, 956 s
    PASS  faults       10 of 10 items passed, 245 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS celestite_gsu: 31 passed; not applicable: antenna, rebuilt, levels

The views, each own check and the IR map followed and ended at 14:34::

    signoff: 17 of 17 steps passed

and make returned 0.

Open or not checked
-------------------

- Hold cells: 2,829, over release 1.3's 2,406 that release 1.4 set as the
  limit (release 1.6: 2,158). 2,804 are on input ports; the count follows
  the capture registers' places against the port budgets' reference
  register and moves from layout to layout. Not tuned.
- Full-load power, leakage, the idle ratio and cell area stay over release
  1.4's targets; the five new spare flops on the ``core_clk`` tree add to
  idle power.
- Five kept islands (idx, cmp, fill, ld1, st) stand 8.0 to 14.5 µm from the
  port registers they serve, against the 5 µm that a layout of its own is
  held to. The new islands' places are not yet in ``spare_places.tcl``.
- The integration notes' port table of the views is from release 1.6's
  build and was not measured again; the view check on this build finds
  every port within 1.58 ps once the credit is off.
- Two mutant survivors in the keep test's pair tree and the two clock-gate
  survivors of earlier releases.
