Release 1.1
===========

Release 1.1 adds spare-cell islands, the ``ID`` register and the flow's ECO
stage, whose first change restores hold margin at the fast corner. The
release run was made on a fresh clone of commit 362865c with an empty build
folder and the locked limits beside it, by ``make signoff
SIGNOFF_FLAGS=--release``: synthesis, the flow to the routed database, the
sign-off run of the parasitics check that the ECO reads, the ECO, GDS and
the hand-off views, the whole sign-off command with the release bars, then
``make own-checks`` and the IR map. ``make handoff`` and ``make
check-views`` followed on the same clone.

The first ``make signoff`` built everything up to the views and then lost
the sign-off command 27 minutes in, killed by the kernel for lack of memory
(``make: *** [Makefile:406: signoff] Killed``) while a CI run and trial
sign-off runs shared the machine. Every check that had ended by then had
passed, frozen among them. On the same clone, ``make final views`` then
rebuilt nothing, and the two steps of ``make signoff`` were started by hand
side by side on an otherwise idle machine: the sign-off command with
``--release`` into build/signoff/celestite_gsu, and ``make own-checks``.
``make ir-map`` followed the sign-off command.

runs/signoff.csv was recorded first, from a build of commit 7eb579e, by
``signoff run --record --only bench,size,placement,routing,power,ir,slack,goals``
(19 minutes), and committed as 362865c. The release build gave the same
synthesized netlist, the same routed DEF and the same ECO DEF as that build,
byte for byte.

Verdict
-------

The sign-off command (version 1.6d) took 79 minutes, most of it the
constraint audit behind clocks, constrained, exceptions and sdc. ``make
own-checks`` ran beside it and passed (exit status 0), and ``make ir-map``
drew both rails from the run.

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed, 101 s
    PASS  size         2 of 2 items passed, 107 s
    PASS  structure    7 of 7 items passed, 129 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  parasitics   3 of 3 items passed, 554 s
    PASS  slack        39 of 39 items passed, 573 s
    PASS  frozen       6 of 6 items passed, 602 s
    PASS  gatesim      24 of 24 items passed, 643 s
    PASS  rtl          6 of 6 items passed, 648 s
    PASS  mutants      2 of 2 items passed, 737 s
            note: survivor 25 (all): rtl/gsu_issue.sv:162: '|slot_pending' stuck at 1, in the logic of u_issue.store_busy
            note: survivor 102 (control): rtl/gsu_merge.sv:129: '!rst_n' inverted, in the logic of u_merge.g_response[2].u_gate.enable
    PASS  drc          3 of 3 items passed, 1018 s
            note: the deck ran on 44 of the die's 216 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1198 s
    PASS  constrained  19 of 19 items passed, 4715 s
    PASS  sdc          21 of 21 items passed, 4720 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS celestite_gsu: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lines left out are passes too (design, bench, coverage, grid, macros,
crossings, electrical, corners, lvs, routing, power, exceptions, clocks,
goals). Release 1.0 had frozen as not applicable; here it passed, with
cells_added 19, cells_removed 0, cells_resized 0, cells_moved 0 and
nets_rerouted 38. These figures stand in this record and the README only:
a recording run of the frozen check alone on the release build ended with
``ERROR record ... the checks that ran gave no figure``, so the sign-off
command keeps them out of runs/signoff.csv.

ECO
---

The stage read sign-off's extraction of ``6_final`` from a run of the
parasitics check (465 s) and found its hold slack at FF within 0.09 ps of
sign-off's on the 50 worst endpoints (``u_context.g_context[3].issued_q[30]``).
A copy of its report with one slack moved by 2 ps failed the comparison.
Repair with the flow's 10 ps margin then added 19 hold buffers.

===================================  ===============  ===============
Figure                               Before (6_final) After (7_eco)
===================================  ===============  ===============
hold, func, SS / TT / FF             +20.6 / +14.7 /  +23.5 / +17.0 /
                                     +7.5 ps          +10.1 ps
hold, shift, SS / TT / FF            +20.6 / +14.7 /  +23.5 / +17.0 /
                                     +7.5 ps          +10.1 ps
endpoints under +5 ps at FF          0                0
endpoints under +10 ps at FF         19               0
setup, func, SS                      +53.9 ps         +53.9 ps
cells added / resized / moved        --               19 / 0 / 0
nets rerouted                        --               38
ECO stage run time                   --               12 s, 8 threads
===================================  ===============  ===============

The "before" figures are from the parasitics run on ``6_final`` and the
"after" figures from the release run. This layout had no endpoint under
+5 ps before the change, unlike release 1.0's (run 015), because the spare
cells moved the placement. The frozen check compared ``7_eco`` with
``6_final`` and needed no exception.

Spare cells and ID
------------------

Placement put 488 spare cells in 32 islands and eight revision spares beside
the revision ties: 51.7 µm\ :sup:`2`, 0.92% of the 53,211 cells at placement
and 0.84% of the 58,156 in the final layout. The floorplan check, the spare
check on the final layout (every spare where placement fixed it, same cell,
tied, open, flops on ``core_clk``), the scan-chain check (spare flops off the
chains) and the revision-tie check passed, and each failed on its faulty
copy.

The first version held the spare flops' clocks with a tie cell. The flow's
own constraint check then listed their clock pins as unclocked registers.
The spare flops were put on ``core_clk`` instead, on the reasoning that
sign-off's constrained check, which asks for a clean check_setup, would fail
them too. That reasoning was wrong: a trial run of the constrained check on
a routed layout with tie-held spare flops passed (19 of 19, "0 register
clock pins have no clock"). The flops stay on ``core_clk``, because a change
that takes one then needs no clock wiring and the flow's check needs no
exception. The comment in the block's settings gave the wrong reason and
was corrected after the release run (a comment only, which changes no
result); the message of commit 18e3d60 still gives it. The spare flops' clock pins raise the
idle ratio at SS from 4.4% to 5.1%.

Results
-------

==============================  =======================  ======================
Figure                          Limit                    Release build
==============================  =======================  ======================
Setup, func, SS                 0 (+40 ps for the ECO)   +53.9 ps
Hold, func and shift, FF        0                        +10.1 ps
Hold, SS and TT                 0                        +23.5 and +17.0 ps
Shift setup, SS                 0                        +948.9 ps
Insertion, core_clk / apb_clk   350 ps                   296 / 65 ps
Idle / partial power, SS        15% / 40% of full load   5.1% / 26.7%
Full-load cell power, SS        --                       11.928 mW
Static IR drop, VDD / VSS       15.1 mV                  10.6 / 9.8 mV
Die                             20,451 µm\ :sup:`2`      20,450.1 µm\ :sup:`2`
Cells (sign-off size)           about 48,000             47,373
Wire                            --                       478,778 µm
Spare cells                     about 1%                 488, 0.92% at placement
ECO                             frozen                   19 added, 38 rerouted
Views against the block         2 ps                     0.84 ps
==============================  =======================  ======================

Hand-off
--------

``make handoff`` took 7 minutes on the same clone and ended with exit status
0. It drew the IR map from the release run, ran the view check (every port
within 0.84 ps once the clock credit is taken off; the copies with a moved
pin and a changed arc failed) and the power check again, found every cell
and macro instance in the GDS, and wrote 16 files (about 450 MB) with their
SHA256SUMS to ``build/handoff/``. The layout picture in runs/ is the routed
ECO database of the same build.

Failed or unchecked
-------------------

- The view check passes on the release layout (within 0.84 ps) but failed
  on three trial layouts, each time on ``st_req_ready`` at SS: +15.5 ps on
  commit c333dc4 (no spare cells), and +4.9 and +5.2 ps on two trials of
  the spare cells, against a 2 ps limit. The cause was not looked into, so
  the Liberty views of another layout may disagree with the block on that
  input.
- The worst setup path at SS is the APB counter increment into
  ``count[31]``, and it moved between trial layouts: +39.8 ps on commit
  c333dc4 before its ECO, +35.2 ps on a trial of the spare cells, and
  +53.9 ps on the release layout. The release meets the +40 ps that the ECO
  had to keep, with little margin from layout to layout. A trial with the
  flow's setup margin at 35 ps instead of 10 gave +72.4 ps, at about
  44 µm\ :sup:`2` more cells, and was not taken into this release.
- No metal-only change has been made with the spares. On a trial build
  without the spare cells, the equivalence checker proved copies of the
  synthesized, placed and final netlists with all eight revision ties
  swapped equal to the RTL with minor revision 0xFE, and found the swapped
  synthesized copy unequal to the RTL as released. Before the placement
  stage kept the revision tie nets, the swapped placed copy was unequal to
  the 0xFE RTL, which is how the tie-fanout repair was found.
- The open items of the README's Status stand.
