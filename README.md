# Celestite-GSU

Celestite-GSU is the gather/scatter element sequencer of one core of a
long-vector server CPU. It takes decoded indexed loads and stores from vector
dispatch, computes four element addresses a cycle, issues one element a cycle
to each of the load-store unit's two load pipes and its store pipe, parks
misses in a replay queue until their line is filled, merges the
out-of-order returns into its data banks and writes each gathered vector back
to the register file as eight 256-bit beats. Eight contexts run at once. The
block is flat, in ASAP7, clocked at 800 MHz, with about 54,300 standard cells
and eight SRAM macros (four 128x64 address banks and four 64x64 data banks).
APB on its own clock gives the enables, fault status, event counters and the
block's revision, which identifies the logic (releases 1.1 and 1.2 read 1.1,
releases 1.3 to 1.5 read 1.2, releases 1.6 and 1.7 read 1.3).

![Routed layout of release 1.7: address banks in the west half and data banks in the east half of the macro band](runs/layout.png)

Release 1.7 is release 1.6's logic (revision 1.3) laid out anew on release
1.2's outline, pins and pin order, with five spare islands added for the
larger logic (563 spare cells, 0.86% of the placed cells, against 0.76%) and
strap pairs at both edges of every macro channel. `make signoff` now runs
every step to its end and names each one that missed. Release 1.7 (commit
9730908) is signed off: its release run, `make signoff
SIGNOFF_FLAGS=--release` on a fresh clone, passed 17 of 17 steps, the
sign-off command in SIGNOFF PASS (31 passed, [frozen] against release 1.6,
lock, faults and record among them) and every own check (run record 029).
Its full-load power, leakage, idle ratio, cell area and hold-cell count miss
release 1.4's targets (see [Release 1.7](#release-17-commit-9730908) and
[Status](#status)).
Releases 1.6 (commit a486193), 1.5 (commit bea3dfc), 1.4 (commit 2732b43), 1.3 (commit 47bd106),
1.2 (commit a95bcac), 1.1 (commit 362865c) and 1.0 (commit 44e269c) stay
buildable. See [Releases](#releases).

## Targets and results

Figures come from the build of commit 47ecd96 (run record 029, "Release
1.7"): its `make signoff` with `--record`, which ran the sign-off command,
the views, its own checks and the IR map, then `make census`, `make
compare-lef` and `make reference-arrivals`. The release run on commit 9730908 rebuilt that layout
byte for byte. Power and timing targets are the specification's at
SS (0.63 V, 100 C, 5% OCV); hold is judged at every corner. The run records
are in runs/ (table: runs/index.rst).

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Clock, setup at SS (5% OCV, 40 ps uncertainty) | core_clk 1.25 ns, apb_clk 10 ns | met, worst setup slack +55.9 ps, from a context's fault element into the address banks' read address (the repair margins keep +40 ps) | sign-off slack |
| Hold at SS, TT and FF (8 ps uncertainty) | slack at least 0 | met, worst +30.3, +15.8 and +8.1 ps in both modes | sign-off slack |
| Port budgets from the mean clock arrival | 500 ps north, 560 ps south, 5 ns APB | met in func and shift | sign-off sdc and slack |
| Clock insertion delay, every mode, SS | 350 ps | core_clk 307 ps, apb_clk 65 ps, in func and shift | own check |
| SLVT share | 32% of cells | 0.0% | own check |
| Idle standard-cell power | 15% of full load at SS (release 1.4: 5.0%) | SS 5.8% (0.700 of 12.106 mW), over release 1.4's 5.0%, open; typical 3.8% (0.578 of 15.052 mW) | own check on the routed netlist's activity |
| One context on one load pipe | 40% of full load at SS | SS 27.5% (3.335 mW); typical 26.1% (3.933 mW) | own check |
| No SRAM enabled in an idle cycle | none | none at 400 edges; no macro clock toggles | own check |
| Static IR drop per rail at full-load power | 2.4% of 0.63 V = 15.1 mV (3% at 1.25 times) | VDD 8.5 mV, VSS 10.9 mV (1.22% and 1.56% of the typical corner's 0.70 V, at typical power) | sign-off ir at the worst bump alignment; sweep in run 005 |
| Outline, fixed at RTL freeze | die at most 20,451 µm² | 20,450.1 µm² (core 169.398 x 113.400 µm), the outline, pins and pin order of release 1.2; 60.9% start utilization with logic revision 1.3 (52.0% at RTL freeze) | sign-off goals and frozen; floorplan check; `make compare-lef` |
| Gather throughput | two elements a cycle with L1 hits, sustained over eight contexts, so 16 cycles a 32-element gather | 16.00 cycles a 32-element gather on the sustained stream (32.00 for 64 elements of 32 bits) | testbench figure gather_issue_cycles |
| Gather throughput under misses | none (figure at REPLAY_DEPTH 16) | 17.5 cycles a 32-element gather with 10% of lines missing and fills 40 cycles after the request | testbench figure miss_gather_cycles, run 011 |
| Last return to first writeback beat | 6 cycles, testbench figure | beat 0 at the fifth edge after the edge that takes the last return; the figure, counted to the edge that raises wb_valid, reads 4 | testbench figure wb_latency_cycles |
| Size | about 48,000 cells (plan); about 54,000 corrected for the five-entry beat queues | 54,306 cells with REPLAY_DEPTH = 16 (48,606 in release 1.5); 65,345 placed with buffers, hold cells and spares | sign-off size and placement; run 029 |
| Routing | signal M1 to M7, power on M8 and M9 | signal on M2 to M7, 576,546 µm, 0 router violations | sign-off routing |
| DRC and LVS | no class beyond a stock block's | pass | sign-off drc and lvs |
| Testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | 12 runs pass in the sign-off simulator and in the four-state simulator from X, and a failing run exits 1 in both; 99.8% of lines and 99.4% of branches; 28 of 30 and 18 of 20; the 10 planted faults are caught | sign-off bench, coverage, mutants and faults; `make check-bench-runs` |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 (both netlists) | sign-off gatesim |
| Scan | 17 chains, shift at 100 MHz | 17 chains in clock-tree order, 14,548 scan flops, every chain flushed; shift setup +967.6 ps; spare flops off the chains | own check; runs 013 and 018 |
| Hold cells | release 1.4: at most release 1.3's 2,406 | 2,829 cells, 223.5 µm²: 17 on shift paths, 2,804 on input ports, 8 other (release 1.6: 2,158); open | make census |
| Full-load standard-cell power | release 1.4: at most release 1.2's 11.932 mW at SS | 12.106 mW (release 1.6: 12.042 mW, release 1.5: 11.856 mW), with about 3,100 more registers than release 1.5; open | own check |
| Leakage at full load | release 1.4: at most 0.150 mW at SS | 0.207 mW, with 5,462 low-threshold cells outside the clock network (release 1.6: 0.199 mW, release 1.5: 0.170 mW); open | own check, `make census` |
| Cell area | release 1.4: at most release 1.3's 8,892.5 µm² | 10,518 µm² with the five-entry beat queues (release 1.6: 10,465 µm², release 1.5: 8,924.8 µm²); open | sign-off size |
| Spare cells for metal-only changes | about 1% of the placed cells, an island at each interface, the APB domain and each macro pair | 563 cells, 59.7 µm²: release 1.2's 32 islands and 8 revision spares in their places and 5 islands added on the grid for the larger logic; 0.86% of the 65,345 placed cells; none used by releases 1.3 to 1.7 | floorplan, spare and kept-spare checks |
| Revision register | ID at 0x00C reads the logic's revision, minor bits settable by metal | 0x47530103 (1.3, the logic of releases 1.6 and 1.7); each minor bit read from its own tie cell alone | testbench; own revision-tie check |
| Engineering change | [frozen] against the previous release: pins, pin order, outline | against release 1.6's final layout, 0 pin, order and outline changes; a new layout, so every cell may move | sign-off frozen |
| Hand-off views | LEF and Liberty agree with the block | pins on their edges; models in the functional mode, every arc on a path of the block; every port within 1.58 ps once the clock credit is taken off; SPEF is sign-off's extraction; LEF outline and pins equal release 1.6's | own view check; `make compare-lef` |

## Releases

Each release is named by the commit that its release run was made on. A
release's run record in runs/ gives the verdict, the report lines and the
times.

### Release 1.7, commit 9730908

Logic revision 1.3 (`ID` 0x47530103), release 1.6's logic, laid out anew on
release 1.2's outline, pins and pin order (run record 029). What changed:

- `make signoff` runs the sign-off command, the views, each own check and
  the IR map one by one, each to its end whatever the others gave, keeps
  each step's output in build/signoff_steps/, and ends with the count of
  steps that passed and each step that missed with its FAIL lines; make
  fails when one missed. Release 1.6's `make signoff` stopped at the first
  own check that failed.
- The lines of planted cases, the faulty copies that a check must fail on,
  read `planted <case>, caught: ...` and carry no FAIL.
- A layout that keeps release 1.2's spare islands also gets the islands
  that the grid's rule gives the bins whose logic grew: five on logic
  revision 1.3, so 563 spare cells, 0.86% of the placed cells (release 1.6:
  488, 0.76%, under the spare check's 0.8%). `make check-spares-kept` holds
  every spare of the previous release in its place, fails on a cell added
  to one of its islands, and reports the new islands.
- Each macro channel has an M5 strap pair at each edge and one in the
  middle (18 pairs, 2 before), which took the worst static drop from 17.0
  mV on this release's first layout, and 14.1 mV on release 1.6's, to 8.5
  mV on VDD.
- The previous release, the start of [frozen], the kept spares, `make
  compare-lef` and `make change-count`, is release 1.6.

Verdict: `make signoff SIGNOFF_FLAGS=--record` on the build of commit
47ecd96 passed 17 of 17 steps: the sign-off command ended in SIGNOFF PASS
(30 passed; not applicable: antenna, rebuilt, levels, record) and wrote
runs/signoff.csv (commit 9730908), and the views, every own check and the
IR map passed. [frozen] found 0 pin, pin order and outline changes against
release 1.6's final layout, rebuilt from its commit, and faults caught the
ten planted faults.

The release run, `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of
9730908 with an empty build folder, rebuilt the same layout (7_eco.def
SHA-256 43d5aa2a...) and release 1.6's beside it (643bfc4b..., the
release's) in 14 minutes; the sign-off command ended in SIGNOFF PASS (31
passed; not applicable: antenna, rebuilt, levels) after 51 minutes, with
the record check finding 29 of 29 figures as recorded, and the views, every
own check and the IR map followed: 17 of 17 steps, and make returned 0. `.ci/run` with an empty HOME passed 7 of 7 steps on a fresh
clone of 9730908 (537 s). The commits after 9730908 change the run records
and documents alone.

| Target | Limit | Release 1.6 | Release 1.7 |
| --- | --- | --- | --- |
| Sign-off | SIGNOFF PASS | 30 passed | 30 passed |
| `make signoff` steps | all pass | stopped at check-spares | 17 of 17 |
| Spare cells | about 1% (check: 0.8% to 1.2%) | 488, 0.76%, open | 563, 0.86%, met |
| Setup at SS / hold at FF | +40 / +5 ps | +52.4 / +7.7 ps | +55.9 / +8.1 ps, met |
| Static IR drop, VDD / VSS | 15.1 mV | 14.1 / 11.5 mV | 8.5 / 10.9 mV, met |
| Cells, synthesized / placed | about 54,000 (corrected) | 54,306 / 64,563 | 54,306 / 65,345 |
| Full-load standard-cell power | 11.932 mW | 12.042 mW | 12.106 mW, open |
| Leakage at full load | 0.150 mW | 0.199 mW | 0.207 mW, open |
| Idle / partial | 5.0% / 40% | 5.3% / 27.2% | 5.8%, open / 27.5% |
| Hold cells | 2,406 | 2,158 | 2,829, open |
| Cell area | 8,892.5 µm² | 10,465 µm² | 10,518 µm², open |
| Wire | reported | 575,830 µm | 576,546 µm |

To build release 1.6 again, clone the repository, check out commit
a486193, make build/ a link to an empty folder, and run `make -k signoff
SIGNOFF_FLAGS=--release` (or `make final views` for the layout and views
alone), with the sign-off command installed. `make previous-release` on
this release's commit builds the same layout in build/release_1_6/.

### Release 1.6, commit a486193

Logic revision 1.3 (`ID` 0x47530103), laid out anew on release 1.2's
outline, pins and pin order (design review, rows R15a to R15c; run record
028). What changed:

- With the block disabled, beats of a descriptor not yet taken no longer
  hold back the beats of ops already taken. Each beat queue has five
  entries and presents the oldest beat whose context takes beats, so an
  op's beats pass those that wait on the next descriptor (Interface
  specification, Index and store-data beats). The readies stay registered,
  and the first load of an idle block is still taken at *E* + 10.
- A load pipe takes the next context in the cycle after it issues the last
  element of the current one, so sustained gathers with L1 hits issue two
  elements a cycle (16 cycles a 32-element gather, against 17).
- The hand-off Liberty models are written in the functional mode, so they
  carry no arc from `core_rst_n`, `apb_rst_n` or `test_mode`; the view check
  times the block in that mode and fails on a model with such an arc.
- The testbench has a test for each fault, failing on revision 1.2, and
  measures `gather_issue_cycles` on the sustained stream.
- The flow fills the fixed outline to 60.5% at the start, the engineering
  change repairs setup on sign-off's parasitics as well as hold, and the
  grid puts an M5 strap in the two macro channels that had none.
- The documents state eleven rules more exactly (APB wait cycles at a core
  reset, the valids at a core reset, the writeback latency's edges,
  offering a beat with its descriptor, the store pipe's lead, loads at an
  address fault, the retry and replay counters, the round-robin start after
  a reset, unread response bits).

Verdict: the whole sign-off run with `--record` on the build of commit
36ffbf8 ended in SIGNOFF PASS (30 passed; not applicable: antenna, rebuilt,
levels, record) in 55 minutes, and wrote runs/signoff.csv (commit a486193).
[frozen] found 0 pin, pin order and outline changes against release 1.5's
final layout, rebuilt from its commit, faults caught the ten planted faults,
and the goals held gather_issue_cycles at 16. Every own check passed but
`make check-spares` and `make check-spares-kept`, which fail on the spare
cells' share alone (0.76% of the placed cells, under 0.8%). `make
compare-lef` found the outline and every pin unchanged against release 1.5,
and CI passed 7 of 7 on a fresh clone of 36ffbf8.

The release run, `make -k signoff SIGNOFF_FLAGS=--release` on a fresh clone
of a486193 with an empty build folder, alone on the machine, rebuilt the
same layout (7_eco.def SHA-256 643bfc4b...) and release 1.5's beside it, in
13 minutes, and the sign-off command ended in SIGNOFF PASS (31 passed; not
applicable: antenna, rebuilt, levels) after 49 minutes, with the record
check finding 29 of 29 figures as recorded. The views, own checks and IR map
followed in 8 minutes; make returned 2, from the two spare checks alone,
which fail on the share as above. The commits after a486193 change the run
records and documents alone.

| Target | Limit | Release 1.5 | Release 1.6 |
| --- | --- | --- | --- |
| Sign-off, release bars | SIGNOFF PASS | 31 passed | 31 passed |
| Hang with the block disabled | A's last beat taken | hangs (5 cases) | 5 of 5 pass |
| Sustained gathers, cycles per 32 elements | 16 | 17.00 | 16.00, met |
| Timing-model arcs from a reset or `test_mode` | none | 24 | 0 |
| Setup at SS / hold at FF | +40 / +5 ps | +51.2 / +7.0 ps | +52.4 / +7.7 ps, met |
| Static IR drop, VDD / VSS | 15.1 mV | 11.8 / 12.4 mV | 14.1 / 11.5 mV, met |
| Cells, synthesized / placed | about 54,000 (corrected) | 48,606 / 58,286 | 54,306 / 64,563 |
| Full-load standard-cell power | 11.932 mW | 11.856 mW | 12.042 mW, open |
| Leakage at full load | 0.150 mW | 0.170 mW | 0.199 mW, open |
| Idle / partial | 5.0% / 40% | 5.3% / 27.5% | 5.3%, open / 27.2% |
| Hold cells | 2,406 | 3,004 | 2,158, met |
| Cell area | 8,892.5 µm² | 8,924.8 µm² | 10,465 µm², open |
| Spare cells | about 1% (check: 0.8% to 1.2%) | 0.84% | 0.76%, open |
| Wire | reported | 496,207 µm | 575,830 µm |

To build release 1.5 again, clone the repository, check out commit bea3dfc,
make build/ a link to an empty folder, and run `make signoff
SIGNOFF_FLAGS=--release` (or `make final views` for the layout and views
alone), with the sign-off command installed. `make previous-release` on
this release's commit builds the same layout in build/release_1_5/.

### Release 1.5, commit bea3dfc

Release 1.4's logic (`ID` 0x47530102) and layout, with the verification
items that release 1.4 left open mended (run record 026). The RTL, the
constraints and the layout flow are release 1.4's, so the layout is release
1.4's byte for byte. What changed:

- `test_mode` may change only while both reset pins are low, two edges of
  each clock after both fell and two before either is released (Interface
  specification, Resets; integration notes). A change during a release
  ended the domain reset off the clock edge, which failed the core_reset run
  in the four-state simulator and passed it in the sign-off simulator by the
  order in which each took the edge (design review, row R14c). The
  testbench obeys the rule and raises an error on a change outside it, and
  the planted fault `test_mode_outside_reset` fails on that check.
- A failing run ends with `$fatal` after BENCH FAIL, so it fails its exit
  status in both simulators; every planted fault fails its runs in both.
- `make check-bench-runs` runs every entry of the bench list on the RTL in
  the four-state simulator from X (12 s), in `make own-checks` and in CI.
- The protocol models withdraw a load at a fault, with the skid compare of
  row R13a, and check that no element completes twice or is lost, that the
  report names the lowest fault, that a withdrawn load is issued again or
  squashed and that the count of requests in flight returns to zero, each
  failing on a planted fault. `make model` runs in CI (194 s).
- The threshold recovery's cells were measured against the slew and load
  limits (`make recovered-limits`): none is violated or within 10% of a
  limit, so the flow is unchanged (row R14a).
- A second make in one build folder stops with a message (row R14b).

Verdict: SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt,
levels), from `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of
bea3dfc with an empty build folder, alone on the machine (113 minutes; run
record 027). [frozen] found 0 pin, pin order and outline changes and 0 cells
changed against release 1.4's routed layout before fill, rebuilt from its
commit in the same run; release 1.4's final layout cannot be the start,
because the check refuses a start equal to the layout it judges, and this
release's `7_eco` is release 1.4's byte for byte. Faults caught the ten
planted faults, and the record check found every figure as recorded. Every
own check, `make handoff`, `make check-views` and `make compare-lef`
(against release 1.4) passed on the same build. runs/signoff.csv was
renewed before by a whole run with `--record` on the same layout, which
wrote it unchanged (run record 026). The commits after bea3dfc change the
run records and documents alone.

| Target | Limit | Release 1.4 | Release 1.5 |
| --- | --- | --- | --- |
| Sign-off, release bars | SIGNOFF PASS | 31 passed | 31 passed |
| Bench runs in the four-state simulator | every run passes | 11 of 12 (not checked) | 12 of 12, own check |
| Planted faults | each caught | 9 of 9 | 10 of 10 |
| Setup at SS / hold at FF | +40 / +5 ps | +51.2 / +7.0 ps | +51.2 / +7.0 ps, met |
| Full-load standard-cell power | 11.932 mW | 11.929 mW | 11.856 mW on a new stimulus, met (see below) |
| Leakage at full load | 0.150 mW | 0.170 mW | 0.170 mW, open |
| Idle / partial | 5.0% / 40% | 5.3% / 27.3% | 5.3%, open / 27.5% |
| Hold cells / cell area | 2,406 / 8,892.5 µm² | 3,004 / 8,924.8 µm² | 3,004 / 8,924.8 µm², open |
| Insertion, SLVT, idle macros, IR, scan, views | release 1.4's bars | met | met, the same figures |

The own power check's gate-level runs use the four-state simulator, whose
random stream changed with the testbench's new processes, so the same
layout reads 11.856 mW where release 1.4's testbench read 11.929 mW (run
record 027). The fall is a change of stimulus, not of design.

To build release 1.4 again, clone the repository, check out commit 2732b43,
make build/ a link to an empty folder, and run `make signoff
SIGNOFF_FLAGS=--release` (or `make final views` for the layout and views
alone), with the sign-off command installed. `make previous-release` on
this release's commit builds the same layout in build/release_1_4/.

### Release 1.4, commit 2732b43

A new layout of release 1.3's logic (`ID` 0x47530102). No RTL change
synthesizes to gates: `make change-count` against release 1.3's synthesis
finds no point that differs, and the netlist is byte for byte release
1.3's. The outline, pins, pin order and spare cells are release 1.3's, and
the testbench is release 1.3's, locked. The layout flow changed in four
places (run record 024; specification, Clocking, Repair margins and
Threshold voltages):

- After each setup repair, low-threshold data cells go back to their
  regular-threshold twins wherever every end keeps the setup margin.
- The tree stage's setup repair swaps no threshold, so that the recovery
  finds the slack that sizing and buffering leave.
- The global-route stage repairs hold before setup, since its setup repair
  was otherwise taken back whole.
- The clock tree aims at the 45 ps leaf slew of release 1.2's tree, and the
  setup margin is 43 ps, from the correlation of the trial builds.

Verdict: SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt,
levels), from `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of
2732b43 with an empty build folder, alone on the machine (run record 025).
[frozen] found 0 pin, pin order and outline changes against release 1.3's
final layout, rebuilt from its commit in the same run; the lock compared
the limits and the locked testbench, and the record check found every
figure as recorded. Every own check, `make handoff`, `make check-views` and
`make compare-lef` passed on the same build. Its `7_eco` is byte for byte
the layout of the build in run record 024, on which runs/signoff.csv was
renewed. The commits after 2732b43 change the run records and documents
alone.

Targets of this release, at SS on the own power check's routed-netlist
activity (run records 024 and 025):

| Target | Limit | Release 1.3 | Release 1.4 |
| --- | --- | --- | --- |
| Full-load standard-cell power | 11.932 mW | 12.237 mW | 11.929 mW, met |
| Leakage at full load | 0.150 mW | 0.250 mW | 0.170 mW, open |
| Low-threshold cells (outside the clock network) | reported | 13,438 (12,787) | 4,608 (3,929) |
| Clock power (census) | reported | 3.199 mW | 3.014 mW |
| Idle | 5.0% of full load | 6.4% | 5.3%, open |
| Partial load | 40% (reported) | 28.4% | 27.3% |
| Setup at SS | at least +40 ps | +52.5 ps | +51.2 ps, met |
| Hold at FF, both modes | at least +5 ps | +8.2 ps | +7.0 ps, met |
| Insertion, SLVT, idle macros, IR, scan | release 1.3's bars | met | met |
| Hold cells | 2,406 | 2,406 | 3,004, open |
| Cell area | 8,892.5 µm² | 8,892.5 µm² | 8,924.8 µm², open |
| Wire | within 2% of 493,025 µm | 493,025 µm | 496,207 µm (+0.6%), met |

Open in this release (run record 024): leakage and idle, after three
attempts at them (trials 1, 4 and 8, 0.175, 0.164 and 0.170 mW), limited by
the low-threshold cells in the fan-in cones of the ends that the tree stage
finds under the setup margin and by logic 1,233 cells larger than release
1.2's; hold cells and cell area, which every trial missed (2,629 to 3,004
hold cells) and one trial aimed at (trial 6, hold repaired first to 0 ps),
from the global-route stage's hold repair before its setup repair and the
45 ps tree's later north-edge capture registers. See [Status](#status).

To build release 1.3 again, clone the repository, check out commit 47bd106,
make build/ a link to an empty folder, and run `make signoff
SIGNOFF_FLAGS=--release` (or `make final views` for the layout and views
alone), with the sign-off command installed. `make previous-release` on
commit 2732b43 builds the same layout in build/release_1_3/.

### Release 1.3, commit 47bd106

A functional engineering change: logic revision 1.2 fixes four faults at
the ports that a read of release 1.2's RTL found against the Interface
specification (design review, rows F1 to F4; run record 020), laid out anew
on release 1.2's floorplan with its outline, pins, pin order and spare
cells. The testbench was changed for this release: every fault has a check
that failed on release 1.2's RTL and passes now, and eight faults planted in
the changed logic are caught by sign-off's faults check. The global-route
stage now picks the input ports' reference register on its own wires, which
removed about a fifth of the input-port hold cells (run 021).

What changed at the ports:

- No load at or above a known fault is offered after the block sets the
  fault element, whatever `ldN_req_ready` does (the second edge after the
  fault response by the design; the interface allows the seventh).
- `wb_ready` low no longer holds the store pipe. The longest gap between
  stores beside a held writeback fell from 31 to 6 edges in the test.
- `CNT_FAULT` counts every active element's address fault once, also above
  an earlier fault of the op.
- Completed ops are written back round-robin; a completed gather waited at
  most 87 cycles in the test (1,522 in release 1.2).
- `ID` reads 0x47530102.
- Timing at the ports moved with the new layout; pins, their order and the
  outline did not (`make compare-lef`, sign-off frozen).

Verdict: SIGNOFF PASS (31 passed; not applicable: antenna, rebuilt,
levels), from `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of
47bd106 with an empty build folder, alone on the machine (115 minutes; run
record 023). [frozen] found 0 pin, pin order and outline changes against
release 1.2's final layout, the lock compared the limits, and the record
check found every figure as recorded. Every own check, `make handoff`,
`make check-views` and `make compare-lef` passed on the same build.

Commit 47bd106 differs from commit 330b528 in the record, two hand-off
scripts and the documents alone. The release run on 330b528 (run record 022) failed only the
record check (`excepted_endpoints: 6226, recorded as 6204`): the record had
been made from a trial with the constraint audit left out. A whole run with
`--record` on that build renewed it (commit 6e13bfc), and the IR map and the
views' SPEF were mended to read the judged layout alone (commit 09f046a).
The two release builds give the same sign-off figures. The commits after
47bd106 add the `make reference-arrivals` measurement and change documents;
they change neither the design, the constraints, the flow scripts nor the
sign-off configuration.

Against release 1.2 (run record 022): 48,606 cells against 47,373 after
synthesis and 57,680 placed against 56,670, cell area 8,892.6 against
8,747.7 µm² (+1.7%), hold cells 2,406 against 2,919, worst setup +52.5
against +61.2 ps and hold at FF +8.2 against +7.5 ps. Full-load power at SS
rose from 11.932 to 12.237 mW on the own check, and the idle ratio from 5.0%
to 6.4%: synthesis, the timed placement, the port buffers and the repairs
left 13,438 low-threshold cells against 3,836, and the tree builder used
larger clock buffers (run record 024). Release 1.4 takes that power back.

To build release 1.2 again, clone the repository, check out commit a95bcac,
make build/ a link to an empty folder, and run `make signoff
SIGNOFF_FLAGS=--release` (or `make final views` for the layout and views
alone), with the sign-off command installed. `make previous-release` on
this commit builds the same layout in build/release_1_2/.

### Release 1.2, commit a95bcac

A new layout of release 1.1's logic, for less area and power: the scan
chains are stitched again after the clock tree in its order (run 018), the
repair margins come from the measured difference between the flow's timing
and sign-off's (`make correlation`; specification, Repair margins: setup
34 ps, hold 7 ps, ECO hold 6 ps), the timing models make up for the adder
arcs that the model writer leaves out (run 017), and the hand-off SPEF is
sign-off's extraction of the delivered layout. The RTL, the testbench (held
by the lock) and the targets are release 1.1's.

Verdict: SIGNOFF PASS (30 passed; N/A: antenna, rebuilt, levels, faults),
[frozen] and lock among the passes, and every own check passed, from `make
signoff SIGNOFF_FLAGS=--release` on a fresh clone of a95bcac with an empty
build/, alone on the machine (106 minutes). `make handoff` and `make
check-views` followed on the same clone (run record 019). runs/signoff.csv
was recorded before, from a build that gave the same layout byte for byte.
The ECO found every FF end at +7.4 ps or more and changed nothing, so the
frozen check now starts from the routed layout before fill; a first release
run, with the check still starting from 6_final, was stopped when it
reported that its start was the final layout itself.

Against release 1.1, hold cells fell from 4,592 (367.2 µm²) to 2,919
(244.4 µm²) and shift-path hold cells from 2,602 to 24, while input-port
hold cells rose from 1,977 to 2,855 for a reason not found. Cell area fell
by 1.0% and full-load power at SS stayed within 0.1% (11.932 against
11.928 mW), so the power recovery was not reached. Its target figures
are in run record 019.

### Release 1.1, commit 362865c

Spare-cell islands, the ID register (an RTL change after RTL freeze, from
the release 1.0 review) and the flow's ECO stage, first used to restore
hold margin at the fast corner. Verdict: SIGNOFF PASS (30 passed; N/A:
antenna, rebuilt, levels, faults), [frozen] among the passes, and every own
check passed (run record 016). Its first `make signoff` lost the sign-off
command to the kernel's out-of-memory killer while other runs shared the
machine; on the same clone the sign-off command and `make own-checks` were
then started by hand.

| Target | Limit | Release 1.1 |
| --- | --- | --- |
| Setup at SS | slack at least 0 | +53.9 ps |
| Hold at SS, TT and FF | slack at least 0 | +23.5, +17.0 and +10.1 ps |
| Clock insertion delay at SS | 350 ps | core_clk 296 ps, apb_clk 65 ps |
| Idle and partial standard-cell power at SS | 15% and 40% of full load | 5.1% and 26.7% (11.928 mW full load) |
| Static IR drop per rail | 15.1 mV | VDD 10.6 mV, VSS 9.8 mV |
| Hold cells | -- | 4,592, 367.2 µm² (2,602 on shift paths) |
| ECO | frozen | 19 cells added, 38 nets rerouted |
| Views against the block | 2 ps | 0.84 ps |

Open at 1.1, and closed by release 1.2: the view check's misses on
`st_req_ready` in trial layouts (the adder arcs, run 017), the hand-off SPEF
from the flow's own extraction, and the worst setup path's spread from
layout to layout under a 10 ps setup margin.

To build release 1.1 again, clone the repository, check out commit 362865c,
make build/ a link to an empty folder, and run `make signoff
SIGNOFF_FLAGS=--release` (or `make final views` for the layout and views
alone), with the sign-off command installed. Its Makefile, flow and sign-off
configuration are those of that commit, with the chains stitched through
bands, 10 ps repair margins and the flow's own SPEF in the views.

### Release 1.0, commit 44e269c

Verdict: SIGNOFF PASS (29 passed; N/A: frozen, antenna, rebuilt, levels,
faults), every own check passed (run record 014). Its records were added in
commit 0a9b6e5, whose design, flow, tests and configuration are those of
44e269c.

| Target | Limit | Release 1.0 |
| --- | --- | --- |
| Setup at SS | slack at least 0 | +56.6 ps |
| Hold at SS, TT and FF | slack at least 0 | +19.5, +8.8 and +0.5 ps |
| Clock insertion delay at SS | 350 ps | core_clk 303 ps, apb_clk 63 ps |
| Idle and partial standard-cell power at SS | 15% and 40% of full load | 4.4% and 26.2% (11.811 mW full load) |
| Static IR drop per rail | 15.1 mV | VDD 11.4 mV, VSS 11.3 mV |
| Outline | die at most 20,451 µm² | 20,450.1 µm² |
| Size | about 48,000 cells | 47,384 cells |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 19 of 20 |

Open at 1.0: hold at FF was +0.5 ps (the cause and fix are release 1.1's
ECO). The typical-only macro views, the kit's missing LVS deck and antenna
rules, the two gate mutants, the single set of extraction rules and the
functional-mode equivalence, listed under [Status](#status), stood then too. Release
1.0 had no spare cells, no ID register (0x00C ended with `apb_pslverr`) and
no ECO stage, and its layout is 6_final.

To build release 1.0 again, clone the repository, check out commit 44e269c,
make build/ a link to an empty folder, and run `make signoff
SIGNOFF_FLAGS=--release` (or `make final views` for the layout and views
alone), with the sign-off command installed. Its Makefile and flow are those
of that commit, so nothing of release 1.1 enters the build.

## Status

The figures below are from the build of commit 47ecd96 (run record 029)
unless an item names another run.

Closed:

- Release 1.7 is signed off: `make signoff` with `--record` on the build of
  commit 47ecd96 passed 17 of 17 steps, the sign-off command (SIGNOFF
  PASS, 30 passed, [frozen] against release 1.6's final layout, lock and
  faults 10 of 10 among them) and every own check.
  The release run on commit 9730908 passed 17 of 17 steps too: SIGNOFF
  PASS, 31 passed, record 29 of 29 among them (run record 029).
- `make signoff` runs every step to its end, keeps each step's output in
  build/signoff_steps/, and ends with the count of steps that passed and
  each step that missed with its FAIL lines. The lines of planted cases
  read `planted <case>, caught: ...`, so every FAIL in its output is a miss
  of the design.
- Spare cells: 563 (release 1.2's 32 islands and 8 revision spares in their
  places, and five islands that the grid adds for the larger logic), 0.86%
  of the 65,345 placed cells, within the spare check's 0.8% to 1.2%; `make
  check-spares` and `make check-spares-kept` pass, and the latter fails on a
  planted cell added to a kept island.
- Static IR drop 8.5 mV on VDD and 10.9 mV on VSS, with a strap pair at each
  edge of every macro channel (the first layout of this release failed at
  17.0 and 18.9 mV with the context clock gates' root buffers at a channel's
  edge).
- Setup +55.9 ps at SS and hold +8.1 ps at FF, above the 40 and 5 ps bars.
- With the block disabled, the beats of ops already taken are taken while
  the next op's descriptor and its beats wait (release 1.6, logic revision
  1.3); sustained gathers with L1 hits issue two elements a cycle (16.00
  cycles a 32-element gather); the hand-off Liberty models carry no arc
  from `core_rst_n`, `apb_rst_n` or `test_mode`.
- The outline, pins and pin order of release 1.2 are kept ([frozen] against
  release 1.6's final layout, `make compare-lef`), and so are release 1.2's
  488 spare cells, in their places (`make check-spares-kept` finds all 488
  of release 1.6's in place and reports the 75 new ones in five islands).
- Releases 1.6, 1.5, 1.4, 1.3, 1.2, 1.1 and 1.0 stay signed off at their
  commits and buildable from them.

Open or resting on estimates:

- The five-entry beat queues add about 3,100 registers, so the block is
  54,306 cells against the plan's 48,000 (corrected to about 54,000 in the
  Specification, Sizes and margins), 10,518 µm² of cells against release
  1.3's 8,892.5, and 12.106 mW at full load against 11.932, with 0.207 mW of
  leakage against 0.150 and an idle ratio of 5.8% against 5.0%. These
  targets of release 1.4 are open. The five added spare islands put five
  more flops on the `core_clk` tree, which idle power counts.
- Hold cells: 2,829 (223.5 µm²), 2,804 of them on input ports, over release
  1.3's 2,406, which release 1.4 set as the limit (release 1.6: 2,158,
  release 1.5: 3,004). The count follows the capture registers' places
  against the port budgets' reference register and moves from layout to
  layout; this layout was not tuned for it. Open.
- Four mutants survive in sign-off's count (28 of 30 and 18 of 20). Two are
  the clock-gate mutants of earlier releases (held open under a closed unit
  gate; `make check-gates` catches both with a watcher bound to the gate
  cells, run 011). Two lie in the pair tree of the load pipes' keep test
  (`gsu_issue.sv` lines 142 and 143); the new streams with ops in one lane
  group catch a planted copy of such a node, but which bit these two change
  was not found, and the root's `any`, which is never read, may be one of
  them (not proved).
- The testbench's check of the store pipe's eight-edge bound
  (`scatter_chain_beside_writeback`) takes beats as in after 10 edges,
  where the interface now gives 22; its traffic never fills the beat
  queue, so it passes, but it does not cover the 22-edge case.
- The message model still holds release 1.2's store order: a store at or
  above a new fault stays valid until taken, where the block withdraws it
  (design review, row M1). The withdrawal of stores is not modelled, and the
  load skid has one register in the message model and two in the pipeline
  model, where the block has three. The models do not hold the beat queues.
- The `test_mode` rule is checked by the testbench on its own stimulus; the
  chip's test controller must keep it (integration notes). A reset pin
  asserted again within four edges of its release gives its domain a
  one-cycle release (row R14d), which the logic keeps.
- The load withdrawal's second edge after the fault response is the
  design's figure; the testbench checks the seventh edge that the interface
  allows.
- The macros have a typical-only timing and power view with a 10% derate,
  so paths through them, the macro power and the IR figures that include it
  are estimates.
- The kit has no LVS deck and no antenna rules. Sign-off's LVS traced the
  GDS's metal to the cells' pins, and its DRC ran on a sample of the die's
  windows, leaving out the rules that stock blocks also break.
- The ASAP7 platform has one set of extraction rules, so the SS, TT and FF
  SPEF files of the hand-off hold the same values.
- The equivalence and RTL checks compare the functional mode only; the scan
  path rests on the scan-shift simulation through every chain.
- The spare islands are kept where release 1.2 placed them, so five (idx,
  cmp, fill, ld1 and st) stand 8.0 to 14.5 µm from the port registers that
  they serve in this placement, against the 5 µm that the floorplan check
  holds a layout of its own to. The places of the five islands added in
  release 1.7 are not yet in the kept-place setting, which a later layout
  would take from release 1.7's layout (`make kept-places`).
- The spare flops hang on the core_clk tree and add clock power in idle.
- No metal-only change has been made with the spares yet. The revision-tie
  check and the floorplan checks hold what such a change needs.

**RTL freeze** is at commit aa11bcf. The outline was fixed from that
netlist (core 169.398 x 113.400 µm, 420 rows, 52.0% start utilization).
The RTL changes since are the ID register of release 1.1 (commit 53fe35c),
from the release 1.0 review (design review, row R1); the fixes of release
1.3 (commit a532728), from the read of release 1.2's RTL (rows F1 to F4);
the writeback assertion of release 1.4 (commit 71aa949, row R13b), which
adds no logic; and logic revision 1.3 of release 1.6 (commits 0523094,
bca298c and 97dafa5: the five-entry beat queues, the load pipes' context
keep and `ID` 0x47530103), from the read of release 1.5's logic (rows R15a
to R15c).

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; macro simulation models in rtl/models/ |
| tb/ | Self-checking testbench, reference model and load-store model |
| model/ | Murphi models of the replay and completion protocol (`make model`) |
| constraints/ | SDC of the functional and the shift mode |
| flow/ | Layout flow, a Tcl file per stage, block settings in flow/celestite_gsu/ |
| scripts/ | The project's own checks (floorplan and spare cells, scan shift, insertion delay, SLVT share, power ratios, idle macros, revision ties, the ECO's hold against sign-off's, IR alignment, the bench runs in the four-state simulator), measurements (hold-cell and power census, correlation of the stages' timing with sign-off's, the recovered cells' slew and load) and the build folder guard |
| tests/ | Test inputs the project writes (tests/cases/) and the small benches of the own checks |
| signoff/ | Sign-off configuration, the locked limits and the pending list |
| doc/ | Specification, interface, integration notes, design review, protocol models |
| runs/ | Run table, run records, the layout picture (made by `make picture`) and the sign-off record runs/signoff.csv (written by `signoff run ... --record`) |
| tools/ | Everything that names the synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The tools are those of this machine: the synthesis, layout, simulation and
equivalence tools named in tools/README.rst, OpenROAD, KLayout, Verilator,
the Murphi checker rumur (`make model` installs it from Debian), and the
installed sign-off command `signoff`, which the project needs and does not
contain. `build/` may be a link to a folder with room for about 3 GB.

| Command | Result |
| --- | --- |
| `make ci` | The test command: testbench, coverage and mutants; every bench run in the four-state simulator; both protocol models; the flow through placement; equivalence of the synthesized and placed netlists; the early sign-off on the placed design; the floorplan check. Its last line counts the steps that passed and failed. `.ci/run` calls it. |
| `make final` | Synthesis, floorplan, power grid, scan with the spare cells, placement, clock tree, routing, fill, the ECO and GDS (about 20 minutes for the flow at its fixed 6 and 8 threads, most of it in the threshold recovery of the tree and global-route stages, and about 8 for the sign-off parasitics run that the ECO reads) |
| `make eco` | The engineering-change stage on the routed database: sign-off's parasitics of 6_final, the block's change in flow/celestite_gsu/eco.tcl, and 7_eco with its figures in reports/eco_figures.rpt |
| `make views` | LEF abstract, SS and FF Liberty in the functional mode, netlist, sign-off's SPEF at SS, TT and FF, and both modes' SDC in build/celestite_gsu/views/ |
| `make signoff` | Every stage, with release 1.6's layout built beside for the frozen check, then the whole sign-off run, the views, each own check (`make own-checks`) and the IR map, each run to its end whatever the others gave, with its output in build/signoff_steps/; the last lines count the steps that passed and name each one that missed with its FAIL lines, and make fails when one did. `SIGNOFF_FLAGS=--release` applies the release bars. Lines of planted cases, the faulty copies that a check must fail on, read `planted <case>, caught: ...` and carry no FAIL |
| `make check-views` | The LEF and both Liberty views in an integration top, against the routed block's own timing |
| `make handoff` | Database, GDS, views, power reports and IR map in build/handoff/, after the view check and the LEF comparison with release 1.6; needs a sign-off run of the same layout for the IR map, and takes its parasitics from that run or from a parasitics run of its own |
| `make model` | Both protocol models and their counterexample variants (about 3 minutes, in CI) |
| `make check-bench-runs` | Every run of the bench list on the RTL in the four-state simulator from X, twelve at once (about 12 s, in CI and `make own-checks`) |
| `make recovered-limits` | Slew and load slack at the outputs of the cells that the threshold recovery moved, at each stage of a finished build; the tree and global-route stages are replayed to name them (about 12 minutes); nothing is rebuilt |
| `make census` | Hold cells by origin and cell power by group at SS in reports/census.rpt, from a finished build's layout, the sign-off run's SS parasitics and the activity of `make check-power`; nothing is rebuilt, so `BUILD_DIR` can name another build |
| `make vt-origin` | Low-threshold cells at each stage of a finished build, what each stage moved, the tree stage's setup ends by slack band before its repair with the starts of the paths to those under the margin, and the low-threshold cells in their fan-in cones, in reports/vt_origin.rpt; nothing is rebuilt |
| `make previous-release` | Release 1.6's layout, built from its commit a486193 in build/release_1_6/ (about 16 minutes); the start of the frozen check, the reference of the kept spare places, `make compare-lef` and `make change-count` |
| `make check-spares-kept` | Every spare cell of release 1.6's layout still in its place, with the same cell (a revision spare may hold the other value where the bit changed), and no cell added to one of its islands, in this layout; islands that layout has no cell of are reported as new |
| `make change-count` | The registers and outputs whose logic differs between the previous release's synthesized netlist and this one's (about 10 minutes) |
| `make port-terms` | Hold terms of input ports (data delay, capture against reference arrival, derates, hold time) and hold cells by interface on a stage database (`TERMS_DB`, `TERMS_PORTS`, `TERMS_CORNER`) |
| `make reference-arrivals` | The clock arrival, early and late, at each clock's port-budget reference register and the Liberty views' clock insertion, at SS and FF, on the hand-off files, in reports/reference_arrivals.rpt |
| `make correlation` | Each repair stage's own timing (clock tree, global route) against sign-off's extraction of the routed layout, end by end, in reports/correlation.rpt; the repair margins are set from it |
