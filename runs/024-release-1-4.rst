Release 1.4
===========

Release 1.4 is a new layout of release 1.3's logic (``ID`` 0x47530102) on
release 1.3's floorplan, outline, pins and spare cells, made to take back
the power that release 1.3 spent on low-threshold cells and on its clock
tree. No RTL change synthesizes to gates: ``make change-count`` against
release 1.3's synthesis ends with "no point differs", and the synthesized
netlist is byte for byte release 1.3's. The specification's targets and the
locked limits are unchanged, and so is every budget, uncertainty and
derate. The setup repair margin went from 34 to 43 ps (see below).

Cause
-----

``make vt-origin`` on release 1.3's release build (commit 47bd106, margin
34 ps) counts the low-threshold (LVT) cells of each stage's database, what
each stage moved to the other threshold or added, and the LVT cells in the
fan-in cones of the ends that the tree stage found under the repair margin
before its repair. Clock cells are LVT by design and are counted here.

=============================  ======  ======  ==========  =========  ==========
Stage                          LVT     To LVT  To RVT      LVT added  LVT on the
                                                                      cones
=============================  ======  ======  ==========  =========  ==========
Synthesis                      5,154   --      --          --         3,237
Timed global placement         10,040  5,458   1,649       1,173      7,095
Port buffers, design repair    12,400  1       0           2,379      7,101
Clock tree                     13,051  72      0           579        7,101
Tree stage repair              12,510  2,155   3,131       1,126      8,099
Global-route repair            13,438  1,046   118         0          8,604
Routing, finish, ECO           13,438  0       0           0          8,604
=============================  ======  ======  ==========  =========  ==========

Synthesis maps to both thresholds and placed 5,154 LVT cells. The timing-
driven placement and its design repair doubled that, the port buffers are
LVT (2,037 BUFx3), and the repairs after the tree and after global routing
size every cell together for slack and area. An LVT twin costs no area, so
those repairs leave LVT cells on paths that have slack to spare. Of the
13,438 LVT cells of the final netlist (12,787 outside the clock network),
8,604 lie in the cones of the failing ends and the rest do not.

Before its repair the tree stage read 38,887 setup ends. By slack: 23 below
-100 ps, 191 from -100 to -50, 326 from -50 to -20, 63 from -20 to 0, 35
from 0 to 34, 43 from 34 to 60, 439 from 60 to 100, 1,264 from 100 to 200
and 36,503 above. Of the 638 ends under the margin, the worst paths start at
``u_intake.g_context[*].store`` (336), ``u_replay.older`` (229),
``ld0_req_ready`` (45), ``u_context.g_context[*].scatter_order`` (12) and a
few others, and 567 of them end in a context's issued bits (``issued_q``,
512) or its count of requests in flight (``outstanding_q``, 55). The worst,
from ``u_intake.g_context[5].store`` to
``u_context.g_context[7].issued_q[6]``, read -123.5 ps, with the store flag
driving 17 fF at a slew of 224 ps. Run record 022 named the
``ld0_req_ready`` path as the cause. That path sets the worst slack at
placement (-94.1 ps, under ideal clocks), but after the tree it is one
source among several.

Synthesis did not relax ``core_clk`` for the netlist: its log has no note
that the clock is out of reach, and its estimate of the layout met the 1,250
ps with 17 ps to spare. Synthesis gives all spare time to area, so the
netlist is just fast enough by that estimate. Its latest paths are
``u_replay`` payload to ``u_context.g_context[5].outstanding_q[6]`` (+17.0
ps), an address lane's shift offset to its entry bits (+24.4 ps) and a
context's fault element to ``u_issue.chosen_ctx`` (+25.1 ps). Among the
paths from ports, the latest are the reset hold stage to ``idx_ready``
(+45.8 ps) and ``wb_ready`` to the writeback data (+82.4 ps). The estimate
is in ``reports/synth_estimate.rpt``, which synthesis writes from this
release on; the netlist is unchanged by it.

The clock power came from the tree's buffer sizes. ``make census`` on both
release builds, with sign-off's SS extraction:

===========================  ==================  ==================
Clock network                Release 1.2         Release 1.3
===========================  ==================  ==================
BUFx16f / x12f / x8          64 / 112 / 12       112 / 197 / 10
BUFx6f / x4                  356 / 65            180 / 80
ICGx2                        72                  72
Routed clock wire            26,080 µm           26,054 µm
Clock wire capacitance       3,765 fF            3,743 fF
Registers                    11,460              11,471
===========================  ==================  ==================

Every clock cell is LVT in both. The wire and the registers are the same,
and the repairs never change the tree ("the clock tree stays"), so the
difference is the tree builder's. Behind release 1.2's placement it aimed at
a leaf slew of 37.5 ps, behind release 1.3's at 35.7 ps, and built the tree
from larger buffers. The same tree stage on release 1.3's placement with the
timing eased by 100 ps aimed at 37.5 ps again, so the sharper aim follows
the placement's setup miss. The census of release 1.2's build read its
clock cells and wire and then stopped, as it must, at the activity, which
belongs to release 1.3's netlist.

Fix and trials
--------------

Each trial ran the whole flow on this release's logic with the changes
named, at the flow's fixed thread counts, and was judged on ``make
vt-origin``, the own power check (``make check-power``), ``make census``,
``make correlation`` and a sign-off run of the slack checks where it got
that far. A second build of the first trial's files gave a byte-identical
``7_eco.def``. The trials' builds are not kept.

1. Threshold recovery after each setup repair (``flow/recover.tcl``),
   margin 37 ps, and a leaf slew aim of 37.5 ps, taken to be release 1.2's.
   The tree stage returned 6,877 cells to RVT and the global-route stage
   6,805 of the 6,934 that its repair had moved. The final netlist held
   4,626 LVT cells, full load at SS was 12.129 mW with 0.175 mW leakage,
   idle 5.3%, sign-off setup +40.5 ps and hold at FF +6.6 ps. Clock power
   did not fall (3.214 mW): an explicit aim of 37.5 ps is a bound, where
   release 1.2's 37.5 ps from the libraries' pace had let the registers
   reach 45 ps, and the tree grew. Hold cells rose to 2,629, 409 more on the
   ``idx`` ports and 183 fewer on ``sdat``, as the new tree moved the
   capture registers' arrivals.
2. Leaf slew aim of 45 ps, the largest slew of release 1.2's tree. The tree
   took 108 BUFx12f and 68 BUFx16f and full load fell to 11.896 mW, but the
   tree stage's setup repair, which swaps thresholds among its other moves,
   left most of its LVT cells on paths barely above the margin, so the
   recovery returned only 3,334 of 11,178. At global route the setup repair
   reached +18.6 ps and was then taken back whole ("it cost hold slack"),
   which left -13.4 ps at that stage.
3. The tree stage's setup repair without threshold swaps. It sized,
   buffered and rebuilt logic alone, met the margin, and the recovery
   returned 9,078 of 11,892 cells. The global-route repair was again taken
   back for hold (-32.9 ps left).
4. Trial 3 with hold repaired first at global route. The setup repair stood
   (+43.4 ps at that stage) and the recovery returned 6,081 of the 6,984
   cells that it had moved: 4,225 LVT cells in the final netlist, full load
   11.898 mW, leakage 0.164 mW, idle 5.3%, sign-off setup +52.1 ps and hold
   at FF +7.2 ps. Hold cells rose to 2,963, 1,083 of them from the first
   hold repair at global route, and the cell area to 8,911.5 µm².
5. Trial 4's flow with release 1.3's tree aim: full load 12.081 mW, idle
   5.7%, and about 2,660 hold cells by the stages' logs. The tree costs what
   release 1.3's did, so this flow misses the full-load target.
6. Trial 4 with the first hold repair at global route aimed at 0 ps instead
   of the 7 ps margin: 1,228 hold buffers at that stage against 1,339, but
   the recovery returned 4,959 of 7,082 cells, about 1,100 fewer. Not taken.
7. Trial 4 with a setup margin of 41 ps. ``make correlation`` on trial 4's
   build had found the setup ends at 40 to 60 ps reading 0.1 ps better at
   global route than at sign-off's extraction at the first percentile (629
   ends), where releases 1.2 and 1.3 read at least 3.2 ps worse, so 37 ps
   was too little. This build held 3,877 LVT cells and read 11.934 mW at
   full load, but its own correlation read the first percentile of those
   ends 3.0 ps better (359 ends; the lowest 10.8 ps, on
   ``u_issue.chosen_ctx[5]``), and the cell area rose to 8,971.8 µm².
8. Trial 4 with a setup margin of 43 ps, the 40 ps plus trial 7's 3.0 ps.
   This is the release build (next section).

The flow of the release therefore aims the tree at 45 ps, repairs setup at
the tree stage without threshold swaps and then recovers, repairs hold first
at global route, repairs setup there with threshold swaps and recovers the
cells that this repair moved, with a setup margin of 43 ps (commits 7f83ed5
and 1a7f49f; specification, Clocking, Repair margins and Threshold
voltages).

Release build
-------------

The release build is the flow of commit 1a7f49f on this release's logic
(trial 8), built in a folder of its own from a checkout whose design, flow,
constraints and sign-off configuration equal that commit's. ``make
change-count`` against release 1.3's synthesis printed "change: no point
differs (equivalent, register by register)", and a copy without the newer
netlist failed. ``make check-spares-kept`` found release 1.3's 488 spares
in place, ``make check-insertion`` read 291 ps on ``core_clk`` and 66 ps on
``apb_clk`` in both modes, and ``make correlation`` read the setup ends at
40 to 60 ps at global route 1.6 ps faster than sign-off at the first
percentile (127 ends; the lowest 3.4 ps faster), so an end repaired to the
43 ps margin reads at least 41.4 ps there. Hold ends under 15 ps at global
route read at most 1.2 ps better than sign-off (20 ends), within the 2 ps
that the hold margin counts.

``make vt-origin`` on the release build:

=============================  ======  ======  ======  =========  ==========
Stage                          LVT     To LVT  To RVT  LVT added  LVT on the
                                                                  cones
=============================  ======  ======  ======  =========  ==========
Synthesis                      5,154   --      --      --         3,243
Timed global placement         10,040  5,458   1,649   1,173      6,690
Port buffers, design repair    12,400  1       0       2,379      6,695
Clock tree                     13,079  72      0       607        6,695
Tree stage repair, recovery    4,144   0       8,156   357        2,901
Global-route repair, recovery  4,608   467     15      30         3,268
Routing, finish, ECO           4,608   0       0       0          3,268
=============================  ======  ======  ======  =========  ==========

The tree stage's repair swapped no threshold, and its recovery returned
8,689 of 12,155 cells; the global-route stage's recovery returned 6,862 of
the 7,359 that its repair had moved. Before the tree stage's repair 260
ends were under the 43 ps margin, against 638 under 34 ps in release 1.3:
the tree aimed at 45 ps reaches most registers earlier (latency 245 to 264
ps at the tree stage, against 263 to 280).

Record run
----------

``signoff run signoff/celestite_gsu.toml --record`` on the release build,
with release 1.3's final layout as the frozen start, ran 89 minutes (15:57
to 17:26 UTC), with the release build's power check, correlation and census
running beside it for the first 20 minutes, and ended with::

    PASS  frozen       3 of 3 items passed, 521 s
    PASS  slack        39 of 39 items passed, 575 s
    PASS  mutants      2 of 2 items passed, 1127 s
            note: survivor 25 (all): rtl/gsu_issue.sv:162: '|slot_pending' stuck at 1, in the logic of u_issue.store_busy
            note: survivor 103 (control): rtl/gsu_merge.sv:129: '!rst_n' inverted, in the logic of u_merge.g_response[2].u_gate.enable
    PASS  power        4 of 4 items passed, 1292 s
    PASS  ir           2 of 2 items passed, 1481 s
    PASS  exceptions   3 of 3 items passed, 4807 s
    PASS  sdc          21 of 21 items passed, 4812 s
    PASS  faults       9 of 9 items passed, 498 s
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS celestite_gsu: 30 passed; not applicable: antenna, rebuilt, levels, record

Every other check passed as well: lock, size, placement, structure, grid,
design, bench, macros, crossings, coverage, equiv, parasitics, electrical,
corners, lvs, rtl, routing, gatesim, drc, clocks, constrained and goals.
[frozen] found no pin, pin order or outline change against release 1.3's
final layout and counted 4,456 cells added, 3,850 removed, 10,493 resized,
35,022 moved and 57,933 nets rerouted. Against the old record the figures
that changed are cell area (8,924.8 against 8,892.55 µm²), hold slack
(+7.0 against +8.2 ps), sign-off power at TT (37.497 against 37.749 mW),
setup slack (+51.2 against +52.5 ps) and wire (496,207 against 493,025
µm); the constraint audit's counts (47,929 timed and 6,226 excepted
endpoints) are release 1.3's, as the logic is.

It renewed runs/signoff.csv, whose figures the release run will compare.
This run has no release bars and signs nothing off.

``make views own-checks`` then passed on the same build: the views within
1.07 ps of the block (``cmp_ready`` at the fast corner), the scan shift
through 17 chains of 11,431 flops, insertion 291 and 66 ps in both modes,
the power ratios, the idle macros, the SLVT share, the revision ties, the
floorplan and spare checks, and the equivalence of the final netlist, each
with its bad inputs failing as they must. ``make compare-lef`` found the
outline and every pin unchanged against release 1.3's LEF, and the copy
with a moved pin failed.

Results
-------

The 1.3 column is from run records 022 and 023 and ``make census`` and
``make vt-origin`` on release 1.3's release build; the 1.4 column is from
the release build above. An LVT cell's origin is the stage at which it last
became LVT or was added as LVT, as ``make vt-origin`` counts it. Power is
at SS: the own check on the routed netlist's activity for the totals, and
the census, on sign-off's SS extraction, for the groups.

=======================================  ====================  ====================
Figure                                   Release 1.3           Release 1.4 build
=======================================  ====================  ====================
Full load, own check (leakage)           12.237 (0.250) mW     11.929 (0.170) mW
Idle / partial, own check                6.4% / 28.4%          5.3% / 27.3%
Full load, census: clock / registers /   3.199 / 5.531 /       3.014 / 5.521 /
other logic (leakage of all)             3.343 (0.250) mW      3.225 (0.170) mW
Idle, census: clock / registers /        0.396 / 0.168 /       0.338 / 0.165 /
other logic (leakage of all)             0.219 (0.314) mW      0.127 (0.213) mW
Partial, census: clock / registers /     1.069 / 1.288 /       0.949 / 1.285 /
other logic (leakage of all)             1.077 (0.286) mW      0.975 (0.194) mW
Sign-off power at TT (all)               37.749 mW             37.497 mW
LVT cells, final (outside the clock)     13,438 (12,787)       4,608 (3,929)
LVT cells by origin: synthesis /         3,011 / 5,168 / 348   1,746 / 1,327 / 2
timed placement / port buffers
LVT cells by origin: clock tree / tree   651 / 3,214 / 1,046   679 / 357 / 497
stage / global-route stage
Clock cells (BUFx16f / x12f / x6f)       112 / 197 / 180       68 / 108 / 287
Cells added / removed / resized /        --                    4,456 / 3,850 / 10,493 /
moved against release 1.3                                      35,022
Placed cells / cell area                 57,680 / 8,892.5 µm²  58,286 / 8,924.8 µm²
Wire                                     493,025 µm            496,207 µm
Hold cells: input ports / shift / other  2,379 / 18 / 9        2,958 / 20 / 26
Hold cells, all                          2,406, 207.1 µm²      3,004, 250.2 µm²
Setup, func, SS                          +52.5 ps              +51.2 ps
Hold, both modes, SS / TT / FF           +28.8 / +13.6 / +8.2  +29.0 / +14.6 / +7.0
Insertion, core_clk / apb_clk            305 / 65 ps           291 / 66 ps
Static IR drop, VDD / VSS                11.6 / 10.2 mV        11.8 / 12.4 mV
Setup margin                             34 ps                 43 ps
Correlation, setup at 40 to 60 ps        3.2 ps slower         1.6 ps faster
(first percentile, global route)         (66 ends)             (127 ends)
=======================================  ====================  ====================

Failed or unchecked
-------------------

- The release run has not been made: ``make signoff
  SIGNOFF_FLAGS=--release`` on a fresh clone alone on the machine, with
  ``make handoff`` after it. The record run, the own checks, ``make
  check-views`` and ``make compare-lef`` ran on the release build in a
  trial folder, not on a fresh clone.
- Leakage at full load is 0.170 mW against the 0.150 mW target, and idle
  5.3% against 5.0%. Three attempts (trials 1, 4 and 8) took leakage from
  0.250 to 0.175, 0.164 and 0.170 mW. What limits it: 3,268 of the 4,608
  LVT cells lie in the fan-in cones of the ends that the tree stage finds
  under the margin, and the recovery returns none of them without an end
  going below the margin. The logic is 1,233 cells larger than release
  1.2's, whose leakage was 0.150 mW.
- Hold cells rose from 2,406 to 3,004 and the cell area from 8,892.5 to
  8,924.8 µm², both over release 1.3's. The global-route stage's first hold
  repair, which keeps its setup repair from being taken back, put in 1,086,
  and the 45 ps tree moves the north-edge capture registers (``idx``,
  ``sdat``, ``disp``). Trial 6 cut the first repair's cells by about 110 at
  the cost of about 1,100 LVT cells.
- The full-load target is met by 0.003 mW. The trials read 11.896 to 12.129
  mW with the same logic, so the figure moves with the layout by more than
  that.
- ``make correlation`` on the release build reads the lowest end at 40 to 60
  ps 3.4 ps faster at global route than at sign-off; an end repaired to
  exactly the margin could read 39.6 ps there, while the first percentile
  reads 41.4 ps.
- ``make census`` and ``make vt-origin`` ran on the release build; the trials
  were not kept, so their figures above come from the logs and reports read
  at the time.
- In the four-state simulator the testbench's ``core_reset`` run prints one
  error in its test-mode reset scenario and exits 0, on release 1.3's RTL
  too; sign-off's two-state bench passes it. The testbench is locked.
