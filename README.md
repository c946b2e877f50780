# Celestite-GSU

Celestite-GSU is the gather/scatter element sequencer of one core of a
long-vector server CPU. It takes decoded indexed loads and stores from vector
dispatch, computes four element addresses a cycle, issues one element a cycle
to each of the load-store unit's two load pipes and its store pipe, parks
misses in a replay queue until their line is filled, merges the
out-of-order returns into its data banks and writes each gathered vector back
to the register file as eight 256-bit beats. Eight contexts run at once. The
block is flat, in ASAP7, clocked at 800 MHz, with about 47,400 standard cells
and eight SRAM macros (four 128x64 address banks and four 64x64 data banks).
APB on its own clock gives the enables, fault status and event counters.

![Routed layout: address banks in the west half and data banks in the east half of the macro band](runs/layout.png)

Release 1.0 (tag `v1.0`) is signed off: `make signoff SIGNOFF_FLAGS=--release` on a fresh clone of commit 44e269c ended in SIGNOFF PASS, and the own checks passed on the same build. See [Release 1.0](#release-10) and [Status](#status).

## Targets and results

Figures come from the release build of commit 44e269c (run record 014,
"Release 1.0") unless the row says otherwise. Power and timing
targets are the specification's at SS (0.63 V, 100 C, 5% OCV); hold is
judged at every corner. The run records are in runs/ (table: runs/index.rst).

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Clock, setup at SS (5% OCV, 40 ps uncertainty) | core_clk 1.25 ns, apb_clk 10 ns | met, worst setup slack +56.6 ps | sign-off slack |
| Hold at SS, TT and FF (8 ps uncertainty) | slack at least 0 | met, worst +0.5 ps at FF (an `ld1_rsp_data` input) | sign-off slack |
| Port budgets from the mean clock arrival | 500 ps north, 560 ps south, 5 ns APB | met in func and shift | sign-off sdc and slack |
| Clock insertion delay, every mode, SS | 350 ps | core_clk 303 ps, apb_clk 63 ps, in func and shift | own check |
| SLVT share | 32% of cells | 0.0% | own check |
| Idle standard-cell power | 15% of full load at SS | SS 4.4% (0.514 of 11.811 mW); typical 2.9% (0.422 of 14.757 mW) | own check on the routed netlist's activity |
| One context on one load pipe | 40% of full load at SS | SS 26.2% (3.097 mW); typical 25.1% (3.708 mW) | own check |
| No SRAM enabled in an idle cycle | none | none at 400 edges; no macro clock toggles | own check |
| Static IR drop per rail at full-load power | 2.4% of 0.63 V = 15.1 mV (3% at 1.25 times) | VDD 11.4 mV, VSS 11.3 mV (1.62% of the typical corner's 0.70 V, at typical power) | sign-off ir at the worst bump alignment; sweep in run 005 |
| Outline, fixed at RTL freeze | die at most 20,451 µm² | 20,450.1 µm² (core 169.398 x 113.400 µm, 52.0% start utilization) | sign-off goals; floorplan check |
| Gather throughput | 32 elements in 16 cycles with L1 hits | 16 cycles | testbench figure gather_issue_cycles |
| Gather throughput under misses | none (figure at REPLAY_DEPTH 16) | 18.5 cycles a 32-element gather with 10% of lines missing and fills 40 cycles after the request | testbench figure miss_gather_cycles, run 011 |
| Last return to first writeback beat | 6 cycles | 4 cycles | testbench figure wb_latency_cycles |
| Size | about 48,000 cells (plan) | 47,384 cells with REPLAY_DEPTH = 16 | synthesis, runs 001 and 014 |
| Routing | signal M1 to M7, power on M8 and M9 | signal on M2 to M7, 471,659 µm, 0 router violations | sign-off routing |
| DRC and LVS | no class beyond a stock block's | pass | sign-off drc and lvs |
| Testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | 12 runs pass; 99.8% of lines and 99.4% of branches; 29 of 30 and 19 of 20 | sign-off |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 (both netlists) | sign-off gatesim |
| Scan | 17 chains, shift at 100 MHz | 17 chains, 11,420 scan flops, every chain flushed; scan_en tree of 263 buffers in 4 levels | own check; run 013 |
| Hand-off views | LEF and Liberty agree with the block | pins on their edges; every port within 0.86 ps once the clock credit is taken off | own view check |

## Release 1.0

The release run was made on commit 44e269c. The tag `v1.0` is on the commit
that adds the release records to runs/ and this README; its design, flow,
tests, configuration and runs/signoff.csv are those of 44e269c. `make signoff SIGNOFF_FLAGS=--release` ran on a fresh clone of
44e269c with an empty build/, from synthesis to GDS, then the whole sign-off
run with the release bars, then `make own-checks`; `make handoff` followed on
the same clone. Run record 014 has the verdict, the report lines and the
times. runs/signoff.csv was written by a recording run of the checks that
give figures on the same layout (commit 0d9fc35, whose design files equal
44e269c's), because the sign-off command does not record during a release.

## Status

Closed:

- Every check of the whole sign-off run with the release bars, every own
  check, and the outline goal.
- The power ratios at SS, with typical beside them (run 009 for the method).
- Input-port hold by the kit's delay cells: hold buffers from 6,303 to
  3,889 (run 012), and 4,048 once the scan-enable tree moved the placement
  (run 013).
- The scan-enable tree: 263 buffers in four levels, latest SE arrival 373 ps
  at SS (run 013).
- The hand-off views and their check against the block (`make handoff`,
  `make check-views`, run 010).

Open or resting on estimates:

- Worst hold slack is +0.5 ps at FF, on an `ld1_rsp_data` input. The
  flow's own extraction reads it at +5.9 ps. A flow hold margin of 15 ps
  gave +7.8 ps but 1,426 more hold buffers, and was not taken (run 014).
- The macros have a typical-only timing and power view with a 10% derate,
  so paths through them, the macro power and the IR figures that include it
  are estimates.
- The kit has no LVS deck and no antenna rules. Sign-off's LVS traced the
  GDS's metal to the cells' pins, and its DRC ran on a sample of 44 of the
  die's 216 windows, leaving out the rules that stock blocks also break.
- Two mutants survive in sign-off's count (29 of 30 and 19 of 20): each
  holds a clock gate open under a closed unit gate, which no test at the
  ports can see. `make check-gates` catches both with a watcher bound to the
  gate cells, which sign-off's bench may not contain (run 011).
- The ASAP7 platform has one set of extraction rules, so the slow and fast
  SPEF files differ only in rounding.
- The equivalence and RTL checks compare the functional mode only; the scan
  path rests on the scan-shift simulation through every chain.

**RTL freeze** is at commit aa11bcf. The outline was fixed from that
netlist (core 169.398 x 113.400 µm, 420 rows, 52.0% start utilization).
Later commits changed the testbench, the flow (hold cells, the scan-enable
tree), the checks and the documents, not the RTL.

## Layout of the repository

| Folder | Contents |
| --- | --- |
| rtl/ | SystemVerilog RTL, one module per file; macro simulation models in rtl/models/ |
| tb/ | Self-checking testbench, reference model and load-store model |
| model/ | Murphi models of the replay and completion protocol (`make model`) |
| constraints/ | SDC of the functional and the shift mode |
| flow/ | Layout flow, a Tcl file per stage, block settings in flow/celestite_gsu/ |
| scripts/ | The project's own checks (floorplan, scan shift, insertion delay, SLVT share, power ratios, idle macros, IR alignment) |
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
| `make ci` | The test command: testbench, coverage and mutants; the flow through placement; equivalence of the synthesized and placed netlists; the early sign-off on the placed design; the floorplan check. Its last line counts the steps that passed and failed. `.ci/run` calls it. |
| `make final` | Synthesis, floorplan, power grid, scan, placement, clock tree, routing, fill and GDS (about 4 minutes on 8 threads) |
| `make views` | LEF abstract, SS and FF Liberty, netlist, SPEF of the slow and fast corners and both modes' SDC in build/celestite_gsu/views/ |
| `make signoff` | Every stage, the whole sign-off run, then the own checks (`make own-checks`); `SIGNOFF_FLAGS=--release` applies the release bars |
| `make check-views` | The LEF and both Liberty views in an integration top, against the routed block's own timing |
| `make handoff` | Database, GDS, views, power reports and IR map in build/handoff/; needs a sign-off run of the same layout |
| `make model` | Both protocol models (outside CI) |
