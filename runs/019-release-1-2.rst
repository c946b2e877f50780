Release 1.2
===========

Release 1.2 lays out release 1.1's logic again, for less area and power.
The scan chains follow the clock tree (run record "Scan chains in clock-tree
order"), and the repair margins of the clock-tree and global-route stages
come from the measured difference between their timing and sign-off's
(specification, Repair margins). The timing models now make up for the
adder arcs that the model writer leaves out, and the hand-off SPEF is
sign-off's extraction of the delivered layout (run record "Adder arcs in the
timing models"). The RTL, the testbench, the specification's targets and the
locked limits are those of release 1.1, so ``ID`` still reads 1.1.

The release run was made alone on the machine, on a fresh clone of commit
a95bcac with an empty build folder and the locked limits beside it, by
``make signoff SIGNOFF_FLAGS=--release``: synthesis, the flow to the routed
database, the parasitics run that the ECO reads, the ECO, GDS, the whole
sign-off command with the release bars, then the views (from the run's
parasitics), ``make own-checks`` and the IR map. ``make handoff`` and
``make check-views`` followed on the same clone.

runs/signoff.csv was recorded first, from a build of commit 9dedf92, by
``signoff run --record --only bench,size,placement,routing,power,ir,slack,goals``
(16 minutes), and committed as 541f15b. The commits between change only the
frozen check's start, the route stage's DEF and documents, and the release
build gave the same ``7_eco.def`` as that build, byte for byte.

A first release run, on commit 541f15b, was stopped 18 minutes in, when the
frozen check ended with ``ERROR frozen 0 of 1 items passed``, ``frozen.start
is the final layout itself``. Its ECO had found every end at FF above its
6 ps target (worst +7.4 ps) and changed nothing, so ``7_eco.def`` was
``6_final.def`` byte for byte. The frozen check now starts from the routed
layout before fill (``5_route.def``), which covers the fill and the ECO. A
run of the frozen check alone from that start passed 6 of 6 with no change
counted, and fill is not counted.

Verdict
-------

The sign-off command (version 1.6d) took 77 minutes, most of it the
constraint audit behind clocks, constrained, exceptions and sdc. ``make
signoff`` then wrote the views from the run's parasitics, ran ``make
own-checks`` (every one passed) and drew the IR map, in 106 minutes in all
with exit status 0.

::

    PASS  parasitics   3 of 3 items passed, 446 s     (the run that the ECO reads)
    PASS  lock         3 of 3 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 415 s
    PASS  mutants      2 of 2 items passed, 537 s
            note: survivor 25 (all): rtl/gsu_issue.sv:162: '|slot_pending' stuck at 1, in the logic of u_issue.store_busy
            note: survivor 102 (control): rtl/gsu_merge.sv:129: '!rst_n' inverted, in the logic of u_merge.g_response[2].u_gate.enable
    PASS  slack        39 of 39 items passed, 549 s
    PASS  frozen       6 of 6 items passed, 603 s
    PASS  gatesim      24 of 24 items passed, 682 s
    PASS  drc          3 of 3 items passed, 1107 s
    PASS  ir           2 of 2 items passed, 1405 s
    PASS  constrained  19 of 19 items passed, 4606 s
    PASS  sdc          21 of 21 items passed, 4612 s
    PASS  record       27 of 27 items passed, 0 s
    SIGNOFF PASS celestite_gsu: 30 passed; not applicable: antenna, rebuilt, levels, faults

The lines left out are passes too (rebuilt and antenna not applicable;
size, placement, structure, design, grid, bench, macros, coverage,
crossings, electrical, corners, rtl, lvs, routing, power, exceptions,
clocks, goals). The lock check found none of its 7 locked files changed,
the testbench among them. The frozen check counted 0 cells added, removed,
resized or moved and 0 nets rerouted.

ECO
---

The stage read sign-off's extraction of ``6_final`` (parasitics run,
446 s) and agreed with sign-off's hold at FF within
0.34 ps on the 50 worst endpoints; a copy of its report with one
slack moved by 2 ps failed the comparison. Every end at FF had +7.4 ps or
more, above the stage's 6 ps target, so it added no cell and rerouted no
net. The worst end is an APB input (``apb_pwdata[3]`` into
``u_apb.u_slave.request_data[3]``) that no stage repairs, because the
``apb_clk`` tree is short. The frozen check counted 0 cells added, removed,
resized or moved and 0 nets rerouted.

Repair margins
--------------

``make correlation`` on the release build compares each stage's own timing
with sign-off's extraction of the routed layout, end by end (signoff minus
flow, ps):

======  =====  ===============  =====  =====  =====  =====  =====  =====
Check   Stage  Flow slack (ps)  Ends   p1     p10    p50    p90    p99
======  =====  ===============  =====  =====  =====  =====  =====  =====
hold    tree   under 12         90     -2.4   -0.8   +40.3  +51.4  +62.4
hold    tree   12 to 15         115    -0.3   +17.9  +40.8  +52.0  +59.3
hold    grt    under 12         21     -2.2   -1.9   +0.2   +6.3   +11.5
hold    grt    12 to 15         13     -1.6   -0.7   +1.5   +5.5   +9.6
hold    grt    15 to 20         175    -2.7   -1.0   +0.2   +4.4   +9.6
setup   grt    40 to 60         30     +3.2   +10.8  +19.9  +54.1  +61.1
setup   grt    60 to 80         359    +4.1   +6.8   +19.8  +33.9  +49.2
======  =====  ===============  =====  =====  =====  =====  =====  =====

At global route, hold read at most 2.7 ps better than sign-off and setup at
least 3.2 ps worse on these ends. The tree stage's placement estimate
scatters far more: its ends near the margin gained 40 ps at the median by
the time of sign-off, mostly from the cells that global-route repair added.

The margins were set from the same comparison on the release 1.1 layout:
hold 7 ps (the ECO's 5 ps and the 2 ps by which the global-route estimate
read repaired ends faster at most), setup 34 ps (the 40 ps that sign-off
must show, less the 6 ps by which that estimate read near-critical ends
slower at least), ECO hold 6 ps. Trial builds, each the whole flow from
synthesis with the flow's thread counts, hold cells counted by name in the
final netlist:

=====================  =======  ============  ==========  ======  ==========  ===============
Build                  Chains   Setup / hold  Hold cells  ECO     FF hold     Setup on
                                margin (ps)               cells   before ECO  sign-off's SPEF
=====================  =======  ============  ==========  ======  ==========  ===============
release 1.1            bands    10 / 10       4,573       19      +7.5 ps     +47.5 ps
trial, commit 591e90b  bands    10 / 7        4,178       1       +3.2 ps     +41.8 ps
trial, commit 37547fd  bands    34 / 7        3,543       2       +2.8 ps     +63.3 ps
release 1.2            tree     34 / 7        2,919       0       +7.4 ps     +61.7 ps
trial, hold margin 2   tree     34 / 2        2,909       0       +7.4 ps     +76.4 ps
=====================  =======  ============  ==========  ======  ==========  ===============

The last two columns are from the ECO stage's first report, which times
``6_final`` on sign-off's SPEF with both corners loaded and the flow's
constraints. On release 1.1 sign-off read setup 6.4 ps better than that
report (+53.9 against +47.5 ps), and on release 1.2 0.5 ps worse (+61.2
against +61.7 ps), on another path. A hold
margin of 2 ps instead of 7 changed the count by 10 cells and left the same
worst end: a repaired end comes out well above the margin, since one buffer
adds 13 ps or more at FF, and the worst end needs no repair. The 34 ps
setup margin took the worst path, the APB counter increment into
``count[31]``, from wherever the 10 ps margin left it (+35 to +54 ps at
sign-off on earlier layouts) to +64.4 ps, and the release's worst setup
path is now ``ld0_req_ready`` into ``u_issue.load_credit[0]`` at +61.2 ps.

Hold cells
----------

``make census`` counts the cells that hold repair inserted (``hold<N>``, and
``eco1_hold<N>`` from the ECO), traced back and forward through buffers and
delay cells, on each release's final layout with sign-off's SS parasitics.

====================================  ===================  ===================
Hold cells (count, µm²)               Release 1.1          Release 1.2
====================================  ===================  ===================
input ports                           1,977, 176.40        2,855, 239.61
shift paths (QN or scan_in to SI)     2,602, 189.88        24, 1.82
other                                 13, 0.95             40, 2.92
in all                                4,592, 367.23        2,919, 244.35
share of placed cells and area        7.90%, 4.16%         5.15%, 2.79%
port buffers resized to HB cells      969, 70.64           1,081, 78.80
====================================  ===================  ===================

Release 1.1's shift figure includes the 19 cells of its ECO. No cell was
left unclassified on either layout.

Shift paths keep 24 (12 between flops and 12 after ``scan_in`` ports) cells, against 2,602 in release 1.1 and a quarter
of that as the aim. Run record "Scan chains in clock-tree order" gives the
hold terms of the paths that still need one: they cross from one clock
gate's subtree to another's, where the two flops share only the trunk, and
the 5% derate on 40 to 116 ps of unshared clock path, the skew between the
branches and the 8 ps uncertainty exceed the flop's clock to output.

Input ports keep 2,855 cells. An input's minimum delay is 0 from the
mean clock arrival, so at FF its data leaves at the early arrival of the
reference register and is caught at the late arrival of the port register.
The derates alone take about 26 ps on a tree of about 160 ps, and the SDFH
hold time up to 8 ps more (run record "Hold cells for the input ports").
The budgets stand, so these cells stay. Their count rose from 1,977 to
2,855, most of it on ``idx_data`` (805 to 1,456) and ``disp_mask`` and
``disp_base`` (234 to 378), while every other interface kept about its
count. The rise follows the chain order: the build of run 018, with release
1.1's margins, had about 3,000 hold cells off the shift paths as well. The
tree stage of release 1.2 found 2,539 hold misses and inserted 1,454
buffers, against 3,877 and 2,846 in release 1.1, and global route added
1,463 and 1,721. Why the input ports of the north edge need more cells
after the chains are stitched again was not found.

Results
-------

Release 1.1's figures are from run record 016 and ``make census`` on its
build; release 1.2's from the release run, its own checks and ``make
census``. Power from the own check and the census is at SS on the routed
netlist's gate-level activity; the census uses sign-off's SS extraction,
the own check the flow's.

==================================  ======================  ======================
Figure                              Release 1.1             Release 1.2
==================================  ======================  ======================
Hold cells, all                     4,592, 367.2 µm²        2,919, 244.4 µm²
Hold cells, shift paths             2,602                   24
Hold cells, input ports             1,977                   2,855
Placed cells (sign-off)             58,156                  56,670
Cell area (sign-off)                8,832.2 µm²             8,747.7 µm²
Final utilization (sign-off)        57.26%                  56.82%
Wire                                478,778 µm              495,290 µm
Setup, func, SS                     +53.9 ps                +61.2 ps
Hold, both modes, SS / TT / FF      +23.5 / +17.0 / +10.1   +28.8 / +13.3 / +7.5
Shift setup, SS                     +948.9 ps               +950.5 ps
Insertion, core_clk / apb_clk       296 / 65 ps             296 / 65 ps
Full load, SS (own check)           11.928 mW               11.932 mW
Idle / partial, SS (own check)      5.1% / 26.7%            5.0% / 26.7%
Full load, SS (census): clock,      2.962 / 5.515 /         2.968 / 5.533 /
registers, other logic              3.286 mW                3.262 mW
Idle, SS (census): clock,           0.325 / 0.157 /         0.326 / 0.158 /
registers, other logic              0.118 mW                0.109 mW
Partial, SS (census): clock,        0.926 / 1.260 /         0.929 / 1.270 /
registers, other logic              0.954 mW                0.940 mW
Leakage, SS full load (census)      0.158 mW                0.150 mW
Hold cells' power, SS full load     0.128 mW                0.089 mW
Macros, SS full load (census)       21.94 mW                21.93 mW
Static IR drop, VDD / VSS           10.6 / 9.8 mV           10.5 / 9.8 mV
ECO cells added / nets rerouted     19 / 38                 0 / 0
Sign-off power at TT (all)          36.599 mW               36.607 mW
==================================  ======================  ======================

Hold cells fell by 1,673 (36%) and their area by 123 µm\ :sup:`2`, but
the cell area fell by only 85 µm\ :sup:`2` (1.0%). The 34 ps setup margin
resized more cells (20,849 at the tree stage against 13,678), and the
chains in tree order need 3.4% more wire, whose capacitance the registers'
shift outputs and the logic drive. Full-load power at SS stayed within
0.1%: the hold cells' own 0.04 mW saving is lost in the spread of the
other groups, and the clock network, which is most of what changes with
the layout, is unchanged. The power gain that the release aimed at was not
reached.

Views and hand-off
------------------

The views were written from the release run's SS and FF extraction, and
the hand-off carries its SS, TT and FF SPEF, copied after a check that the
run judged this very DEF. No input of this layout passes an adder's CON to
SN arc on its worst path, so no model check was moved. ``make
check-views`` passed with every port within 0.90 ps (``disp_ready`` at
SS), and the copies with a moved pin and a changed arc failed. ``make
handoff`` took 8 minutes and ended with exit status 0. The layout picture
in runs/ is the ECO database of this build.

``make census``, ``make correlation`` and a second ``make check-views`` ran
on the release clone after the hand-off. Two of them were started at once
in the same build, and their stamp rules raced: one make stopped with
``mv: cannot stat .../stamps/synth.sha.new`` and the other ran synthesis
again. The netlist came out the same (SHA-256 equal to the one the
floorplan stamp records), no later stage ran, and the view check was run
again alone and passed.

Failed or unchecked
-------------------

- The first release run stopped on the frozen check, as above.
- Full-load power at SS did not fall (11.932 against 11.928 mW on the own
  check), and cell area fell by 1.0% only. The hold cells' saving is the
  one measured gain.
- Input-port hold cells rose from 1,977 to 2,855 with the new chain order,
  and the cause was not found.
- The frozen check now starts before fill, so its figures count the ECO and
  the fill step together. The fill step adds only filler cells, which the
  check does not count.
- The hold terms of the remaining shift paths were taken on a build with
  release 1.1's margins (run 018), not on the release layout.
- The setup margin was judged on the three trial layouts above and the
  release; the spread of the counter path with it was not measured on more
  layouts.
- The open items of the README's Status stand.
