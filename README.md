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

One whole sign-off run on commit 2d952d6 gave SIGNOFF PASS, and the project's own checks passed on the same build. See [Status](#status).

## Targets and results

Figures come from the routed design of commit 2d952d6 (run 008) unless the
row says otherwise. The run records are in runs/ (table: runs/index.rst).

| Target | Limit | Measured | Where |
| --- | --- | --- | --- |
| Clock, setup at SS (0.63 V, 100 C, 5% OCV, 40 ps uncertainty) | core_clk 1.25 ns, apb_clk 10 ns | met, worst setup slack +54.8 ps | sign-off slack, run 008 |
| Hold at SS and FF (8 ps uncertainty) | slack at least 0 | met, worst hold slack +6.2 ps | sign-off slack, run 008 |
| Port budgets from the mean clock arrival | 500 ps north, 560 ps south, 5 ns APB | met in func and shift | sign-off sdc and slack, run 008 |
| Clock insertion delay, every mode | 350 ps | core_clk 302 ps in func and shift, apb_clk 63 ps | own check, run 008 |
| SLVT share | 32% of cells | 0.0% | own check, run 008 |
| Idle standard-cell power, typical corner | 15% of full load | 3.1% (0.466 of 15.074 mW) | own check on the routed netlist's activity, run 008 |
| One context on one load pipe, typical corner | 40% of full load | 25.5% (3.837 mW) | own check, run 008 |
| No SRAM enabled in an idle cycle | none | none at 400 edges; no macro clock toggles | own check, run 008 |
| Static IR drop per rail at full-load power | 2.4% (3% at 1.25 times) | VDD 1.54%, VSS 1.68% | sign-off ir at the worst bump alignment, run 008; sweep in run 005 |
| Start utilization and outline | 52%, 3:2, north and south long | 52.0%, core 169.4 x 113.4 µm (1.494) | floorplan check, runs 002 and 008 |
| Gather throughput | 32 elements in 16 cycles with L1 hits | 16 cycles | testbench figure gather_issue_cycles |
| Last return to first writeback beat | 6 cycles | 4 cycles | testbench figure wb_latency_cycles |
| Size | about 48,000 cells (plan) | 47,384 cells with REPLAY_DEPTH = 16 | synthesis, runs 001 and 008 |
| Routing | signal M1 to M7, power on M8 and M9 | signal on M2 to M7, 0 router violations | sign-off routing, run 008 |
| DRC and LVS | no class beyond a stock block's | pass | sign-off drc and lvs, run 008 |
| Testbench, coverage, mutants | every run passes; 90% of lines and branches; 26 of 30 and 14 of 20 | 12 runs pass; 99.8% of lines and 99.4% of branches; 28 of 30 and 15 of 20 | sign-off, run 008 |
| Gate-level simulation | every run from three random starts and all ones | 24 of 24 (both netlists) | sign-off gatesim, run 008 |
| Scan | 17 chains, shift at 100 MHz | 17 chains, 11,420 scan flops, every chain flushed | own check, run 008 |

## Status

The block meets every target of the specification on the routed design of
commit 2d952d6: the whole sign-off run (`signoff run
signoff/celestite_gsu.toml`) ended in SIGNOFF PASS with 28 checks passed and
six not applicable (no frozen start, no committed views, no antenna rules in
the kit, no hardened level, no planted faults, and the record written rather
than compared), and `make own-checks` passed on the same build. Record 008
in runs/ has the report lines, the figures and the list of what was not
checked.

**RTL freeze** is declared at commit aa11bcf. The outline was fixed from that
netlist (core 169.398 x 113.400 µm, 420 rows, 52.0% start utilization), and
from here on an RTL change needs a reason from a report, a review or a
failing test. Later commits changed only the macro simulation models, the
outline setting and documents.

What stays open or rests on estimates:

- The macros have a typical-only timing view with a 10% derate, so paths
  through them, the macro power and the IR figures that include it are
  estimates.
- The kit has no LVS deck and no antenna rules. Sign-off's LVS traced the
  GDS's metal to the cells' pins, and its DRC ran on a sample of 44 of the
  die's 216 windows, leaving out the rules that stock blocks also break.
- Seven mutants survived the run of record 008 within the bars (28 of 30 and
  15 of 20). The testbench commit after it catches two more, the `apb_clk`
  reset bypass in test mode and the APB event gate (29 of 30 and 16 of 20 in
  a function-only sign-off run on that commit). The other five change
  nothing that the specification lets a test see, or only hold a clock gate
  open.
- Hold repair after the clock tree added about 6,000 buffers for the input
  ports, whose minimum delay of 0 counts from the mean clock arrival.
- The `scan_en` buffer tree was built by repair and is not balanced (669
  buffers in 19 levels); shift timing passes in sign-off.
- The equivalence and RTL checks compare the functional mode only; the scan
  path rests on the scan-shift simulation through every chain.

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
| `make signoff` | Every stage, the whole sign-off run, then the own checks (`make own-checks`) |
| `make check-views` | The LEF and both Liberty views in an integration top, against the routed block's own timing |
| `make handoff` | Database, GDS, views, power reports and IR map in build/handoff/; needs a sign-off run of the same layout |
| `make model` | Both protocol models (outside CI) |
