Release run of release 1.4
==========================

The release run of release 1.4 on commit 2732b43, which carries the flow of
run record "Release 1.4" (threshold recovery after each setup repair, no
threshold swap in the tree stage's setup repair, hold before setup at
global route, a 45 ps leaf slew and a 43 ps setup margin) and
runs/signoff.csv as renewed on that record's build. Commit 2732b43 differs
from commit 1a7f49f, whose design and flow that build ran, in the record,
the README and the documents alone.

Release run
-----------

The run was made alone on the machine, on a fresh clone of commit 2732b43
with an empty build folder and the locked limits beside it, by ``make
signoff SIGNOFF_FLAGS=--release``. It built release 1.3's layout from its
commit 47bd106 for the frozen check, beside the flow from synthesis, the
parasitics run that the ECO reads, the ECO and GDS; then the whole sign-off
command with the release bars, then the views, the own checks and the IR
map. It started at 17:57 and ended at 20:01 UTC, 124 minutes, and make
returned 0: the flow took 23 minutes (17:58 to 18:20), the sign-off command
86 (18:20 to 19:46), and the views, own checks and IR map 15. The
constraint audit was the sign-off command's longest check; its checks of
timing exceptions, clocks and constraints ended 4,807 to 4,813 s after the
command started. The sign-off report ended with::

    PASS  frozen       3 of 3 items passed, 505 s
    PASS  slack        39 of 39 items passed, 541 s
    PASS  gatesim      24 of 24 items passed, 828 s
    PASS  mutants      2 of 2 items passed, 838 s
            note: survivor 25 (all): rtl/gsu_issue.sv:162: '|slot_pending' stuck at 1, in the logic of u_issue.store_busy
            note: survivor 103 (control): rtl/gsu_merge.sv:129: '!rst_n' inverted, in the logic of u_merge.g_response[2].u_gate.enable
    PASS  power        4 of 4 items passed, 1168 s
    PASS  ir           2 of 2 items passed, 1351 s
    PASS  exceptions   3 of 3 items passed, 4807 s
    PASS  sdc          21 of 21 items passed, 4813 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       9 of 9 items passed, 303 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS celestite_gsu: 31 passed; not applicable: antenna, rebuilt, levels

The other checks passed as well: lock (the limits and the locked
testbench), placement, size, design, structure, grid, bench, macros,
coverage, crossings, equiv, parasitics, electrical, corners, rtl, lvs,
routing, drc, clocks and constrained. The frozen check found 0 pin, pin
order and outline changes against release 1.3's final layout and counted
4,456 cells added, 3,850 removed, 10,493 resized, 35,022 moved and 57,933
nets rerouted, the counts of run record "Release 1.4". The record check
found every figure as recorded: setup +51.173 ps, hold +7.046 ps, 48,606
cells after synthesis, 8,924.8 µm\ :sup:`2` of cells, 4.9621e+05 µm of wire
(496,207 µm), 37.497 mW at TT, 47,929 timed and 6,226 excepted endpoints.
The ir check read 11.8 mV (1.69%) on VDD and 12.4 mV (1.77%) on VSS.

``7_eco.def`` of this build has the SHA-256
1cdb9f3e07f5ae07f181469adbd921ac1dbad56d6a912293d24e9e40b0c27e16, that of
the build of run record "Release 1.4": the release run laid out the same
layout byte for byte. Release 1.3's layout rebuilt for the frozen check has
the SHA-256 30ebb7a2855e70c8e0f89b6202cbf6ae852d45c534adccf9d9c4a6f5b9ccf63b,
that of release 1.3's own release run (run record "Release run of release
1.3").

The ECO stage read sign-off's parasitics of ``6_final`` and found every FF
hold end above its target: 0 cells added, 0 resized, 0 nets rerouted. Its
hold matched sign-off's within 0.10 ps on the 50 worst ends (7.05 to 14.79
ps; limit 1 ps), and the copy shifted by 1.90 ps failed.

Own checks
----------

``make own-checks`` ran inside the release run and passed, each with its
bad input failing: scan chains (17 chains, 11,431 flops, lengths 60 to
711), scan shift, four-state (RTL and synthesized netlist), insertion delay
(``core_clk`` 291 ps and ``apb_clk`` 66 ps in both modes, limit 350), SLVT
share 0.0%, the revision ties (bits 0 to 7, each read by its own register),
power ratios at SS (idle 5.3%, partial 27.3%), idle macros (enables low at
all 400 edges), the floorplan, spare and kept-spare checks, the gate watch,
and the view check (every port within 1.07 ps, ``cmp_ready`` at FF).
Equivalence of the final netlist against the synthesized one passed. The IR
map gave 11.81 mV on VDD (at a data bank's clock buffer) and 12.36 mV on
VSS (at the root clock buffer).

Hand-off
--------

``make handoff`` on the same clone (15 minutes, 20:02 to 20:17 UTC)
repeated the IR map and the view check (1.07 ps; the moved pin and the
changed arc failed), compared the LEF with release 1.3's (``outline and
every pin unchanged``, 2,078 pins; the moved pin failed), repeated the power
check, counted the GDS (61,994 cells, 261,707 fill cells and 8 macros) and
wrote build/handoff/ with its SHA-256 list. Some of the sums::

    7db8f3dac88e1da09120131d3607032d27e4ff5d4abe88b921235faa623ede2b  celestite_gsu.gds
    ba25a57a87568d0b450d50b55788519f920d4058d9e21180ef46d3bd8b8d11d0  celestite_gsu.lef
    57fab1e2a7e1276d87a59e8260e41ae14bad92f754511b1463370b7313ca5958  celestite_gsu.v
    717f99f680b4ec369db7e6d7b473eaf26f727be8831678263b578d4bab7ed052  celestite_gsu_ss.lib
    0bd5db4716ced269dc1b121957bd8be8da588461aa93347938d82700cb24523a  celestite_gsu_ff.lib
    ea856e9a98e6124a0bd72099097cd74b27283b33fb4dd1ba1f25691b51ac177e  celestite_gsu_ss.spef

The LEF's sum is that of release 1.3's hand-off LEF (run record "Release
run of release 1.3"). The SS, TT and FF SPEF files have one sum, since the
platform has one set of extraction rules.

Measurements after the hand-off
-------------------------------

``make census``, ``make vt-origin``, ``make reference-arrivals``, ``make
correlation`` and ``make picture`` then ran on the same build. The first
try started all five at once in the one tree: two of them stopped on the
synthesis stage's content stamp, which another make had just renamed, and
the make of the picture ran synthesis again. Synthesis gave the same
netlist (SHA-256 b9397a52..., that of the build of run record "Release
1.4"), so no later stage ran again, and the layout, the sign-off run and
the hand-off were not touched. The two that stopped were run again one
after the other and passed. Make in one tree is not safe to start several
times at once; the Makefile does not guard against it.

The census and the low-threshold count equal those of run record "Release
1.4". The count of setup ends under the 43 ps margin before the tree
stage's repair is 260; run record "Release 1.4" gave 250, a misreading of
the same report, now corrected there.

The reference arrivals, on the hand-off constraints and SPEF, one corner a
session::

    reference_arrival SS core_clk early 227.6 late 273.2 ps at u_intake.g_context[1].base[15]$_DFF_P_/CLK
    reference_arrival SS apb_clk early 52.9 late 65.0 ps at u_apb.u_slave.prdata[11]$_DFFE_PP_/CLK
    liberty_insertion SS core_clk min 142.0 max 259.2 ps
    liberty_insertion SS apb_clk min 41.5 max 45.0 ps
    reference_arrival FF core_clk early 143.2 late 169.8 ps at u_intake.g_context[1].base[15]$_DFF_P_/CLK
    reference_arrival FF apb_clk early 31.3 late 37.5 ps at u_apb.u_slave.prdata[11]$_DFFE_PP_/CLK
    liberty_insertion FF core_clk min 88.3 max 164.7 ps
    liberty_insertion FF apb_clk min 25.9 max 28.1 ps
    no_reference: reference_arrival SS: no reference pin for core_clk in .../no_reference.sdc FAIL

The constraints pick the ``core_clk`` reference at the tree's mean arrival,
which is now a different register and 14 to 17 ps earlier at SS than
release 1.3's (242.5 to 290.0 ps at ``u_merge.g_write[1].data[0]``); the
integration notes give the new figures.

The correlation of each repair stage's timing with sign-off's extraction
(signoff minus flow, ps)::

    check  stage  flow slack (ps)  ends  signoff - flow: p1  p10  p50  p90  p99  (ps)
    hold   cts    < 12               103  -0.7  +0.0  +33.8  +45.1  +48.8
    hold   cts    12 to 15           310  -0.8  +2.0  +29.9  +38.1  +46.8
    hold   cts    15 to 20          1003  -2.1  -0.2  +26.3  +32.6  +38.5
    hold   grt    < 12                10  -1.2  -1.2  -0.6  +0.1  +0.1
    hold   grt    12 to 15            10  -0.8  -0.6  -0.2  +1.2  +1.2
    hold   grt    15 to 20           172  -5.4  -4.4  -0.3  +0.6  +2.0
    setup  cts    < 40                60  +34.6  +41.4  +47.0  +59.1  +63.8
    setup  cts    40 to 60           761  +7.4  +19.8  +40.9  +71.3  +116.4
    setup  cts    60 to 80           559  +3.2  +15.8  +47.5  +98.4  +194.6
    setup  grt    < 40             0
    setup  grt    40 to 60           127  -1.6  +6.6  +19.3  +35.1  +47.0
    setup  grt    60 to 80           641  -3.7  +6.9  +16.9  +44.7  +69.2

The copy with an unreadable line failed. These are the figures of run
record "Release 1.4": at global route the first percentile of the setup
ends at 40 to 60 ps reads 1.6 ps better than sign-off. Hold ends under 15
ps at global route read at most 1.2 ps better than sign-off, within the 2 ps
that the hold margin counts; on ends of 15 to 20 ps the first percentile
reads 5.4 ps better, and the ECO stage, on sign-off's extraction, found none under its 6 ps
target.

The layout picture (``make picture``) is runs/layout.png.

Results
-------

Release 1.3 against release 1.4. The 1.3 column is from run records 022
and 023 and ``make census`` and ``make vt-origin`` on release 1.3's release
build (run record "Release 1.4"); the 1.4 column is from this release run,
the hand-off and the measurements after it. Power is at SS: the own check
on the routed netlist's activity for the totals, the census, on sign-off's
SS extraction, for the groups. An LVT cell's origin is the stage at which it
last became LVT or was added as LVT.

=======================================  ====================  ====================
Figure                                   Release 1.3           Release 1.4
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

The setup margin of 43 ps comes from the trial build with a 41 ps margin,
whose first percentile read 3.0 ps faster at global route than at sign-off
(run record "Release 1.4"). The worst setup path at sign-off runs from
context 3's fault element (``fault_elem_q[2]``) into ``u_issue``'s address
bank read address; the worst hold end at FF is the APB input
``apb_paddr[9]`` into ``u_apb.u_slave.request_addr[7]``.

Failed or unchecked
-------------------

- Leakage at full load is 0.170 mW against the 0.150 mW target, and idle
  5.3% against 5.0%: open, after three attempts (run record "Release 1.4").
  3,268 of the 4,608 LVT cells lie in the fan-in cones of the ends that the
  tree stage finds under the margin.
- Hold cells (3,004 against 2,406) and cell area (8,924.8 against 8,892.5
  µm²) are over release 1.3's: open.
- The full-load target is met by 0.003 mW, less than the spread of the
  trial layouts (11.896 to 12.129 mW).
- At global route the lowest setup end at 40 to 60 ps reads 3.4 ps better
  than sign-off, so an end repaired to exactly the 43 ps margin could read
  39.6 ps at sign-off, under the 40 ps bar; the first percentile reads
  41.4 ps. Sign-off's worst setup end is +51.2 ps.
- VSS drop rose from 10.2 to 12.4 mV, at the root clock buffer; it is
  within the 15.1 mV limit. The cause was not looked into.
- The ``core_clk`` reference register and its arrival moved with the new
  tree (about 15 ps earlier at SS); a chip that balanced its tree to
  release 1.3's figure must take the new one.
- In the four-state simulator the testbench's ``core_reset`` run prints one
  error in its test-mode reset scenario and exits 0, on release 1.3's RTL
  too; sign-off's two-state bench passes it. The testbench is locked.
- Several makes started at once in one tree race on the content stamps
  (Measurements after the hand-off); not mended.
- Unchecked, as in earlier releases: macro timing and power beyond the
  typical-only views, LVS against a kit deck and antenna rules (the kit has
  neither), the scan path in the equivalence checks, and the two gate
  mutants that sign-off's bench does not kill.
