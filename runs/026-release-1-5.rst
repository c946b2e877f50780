Release 1.5
===========

Release 1.5 mends the verification items that release 1.4 left open, on
release 1.4's logic (``ID`` 0x47530102) and layout flow. The testbench, the
protocol models, the interface documents and the Makefile changed; the RTL,
the constraints and the flow did not, so the layout of this release is
release 1.4's. The limits are unchanged, and so is every budget, uncertainty
and derate.

The four-state core_reset error
-------------------------------

In the four-state simulator the core_reset run (``+test=core_reset
+seed=1``) printed one error in its scenario ``test_mode_resets`` and ended
with BENCH FAIL, and the simulator exited 0. A copy of the testbench that
prints the pins and the core domain reset (not committed) showed the
sequence. ``apb_cut_by_core_reset`` releases the
core reset with ``test_mode`` low at edge C. ``test_mode_resets`` begins
with ``wait_quiet``, which returns at the next edge because the testbench
is quiet, and its own ``wait_quiet`` returns at the edge after, C+2, at
which it raises ``test_mode``. The release is still in the synchronizer, so
the bypass ends the domain reset at that edge, the 16-cycle hold counts
from there, and the readies rise at C+17::

    DBG release cycle 2670 t 3337250 test_mode 0 apb_cycle 333
    DBG test_mode up cycle 2671 t 3339375
    DBG domain reset released t 3339375 cycle 2672
    DBG disp_ready up cycle 2687 t 3358125
    ERROR cycle 2687 (3358.750 ns): ready high in or just after core reset (disp 1 idx 1 sdat 1), window 2631..2687

The testbench allows a release with ``test_mode`` low readies from C+18.
The same prints in the sign-off simulator, on the same sources, gave::

    DBG release cycle 2862 t 3577250 test_mode 0 apb_cycle 357
    DBG test_mode up cycle 2863 t 3579375
    DBG domain reset released t 3579375 cycle 2864
    DBG disp_ready up cycle 2880 t 3599375

The guess that the sign-off simulator's random stream places the release
elsewhere against the APB clock was not confirmed. The random streams do
differ (the release falls at cycle 2670 in one and 2862 in the other, and
the runs last 3,603 and 3,805 cycles), but in both ``test_mode`` rises at
the second ``core_clk`` edge after the release, in the same time step as
that edge. The four-state simulator updated the domain reset before the
flops took the edge, so the hold counter started at that edge and the
readies rose 15 periods after ``test_mode``. The sign-off simulator ran the
flops first, so the counter loaded again at that edge and the readies rose
16 periods after it, at C+18, just outside the window. The case is a race
between a test input and a clock edge that the interface did not forbid, and
the two simulators resolve it in the two legal orders.

The fix is a rule and a check. The Interface specification (Resets) and the
integration notes allow ``test_mode`` to change only while both reset pins
are low, at least two rising edges of each clock after both fell and at
least two before either is released. Two edges after the pin falls, the
last synchronizer flop is low too, so both inputs of each bypass select are
low across the change and no domain reset moves. The testbench now enters
and leaves test mode that way (``mode_change_in_reset``), and raises an
error when ``test_mode`` changes with a pin high, within two edges of a pin
falling, or within two edges before a release. The reset windows follow the
mode in effect at the release, as before. The logic stays (design review,
row R14c): within the rule no case was found that fails, and the three
synchronizers (core, APB, and the core reset in the APB slave) are one
module.

The new sequence found a second point (row R14d). The core reset pin now
falls three edges after ``apb_cut_by_core_reset``'s release, while the two
plain flops after the synchronizer still carry that release, so the core
domain leaves reset for one cycle (3581875 to 3583125 ps in the sign-off
simulator) and enters it again. The testbench's check that every context is
squashed from element 0 after a release failed, because the squash sequence
started and was cut. The block starts again from the second reset, which is
correct, so the testbench now cancels that check when a core reset begins,
and the Interface specification describes the short release.

The planted fault ``test_mode_outside_reset`` puts back release 1.4's entry
to test mode (``test_mode`` raised with both pins high). It fails the
core_reset run on the new check in both simulators::

    ERROR cycle 3200 (3999.375 ns): test_mode changed to 1 with core_rst_n 1 and apb_rst_n 1

Every failure fails its run
---------------------------

A failing run now ends with ``$fatal`` after its BENCH FAIL line, whether it
fails on errors at the end, on the error limit or on a watchdog, so both
simulators exit with a failing status. A passing run still ends with BENCH
PASS. Each planted fault under tests/faults was run in both simulators on
all twelve runs of the bench list, with the exit status of each run:

==========================  =========================  ==========================
Planted fault               Four-state, runs failing   Sign-off simulator, runs
                            (exit 1)                   failing (exit 1)
==========================  =========================  ==========================
load_head_kept              1                          1 (faults)
load_kill_lost              4 (two on the watchdog)    4 (faults, crossing,
                                                       registers, core_reset)
store_row_waits             1                          1 (throughput)
writeback_row_lost          2                          1 (throughput)
writeback_read_no_room      3                          3 (an RTL assertion)
fault_count_cut             1                          1 (faults)
writeback_lowest            1                          1 (throughput)
writeback_pointer_stuck     1                          1 (throughput)
revision_old                3                          3 (core_reset, apb_reset,
                                                       registers)
test_mode_outside_reset     1                          1 (core_reset)
==========================  =========================  ==========================

Every other run exited 0 with BENCH PASS. ``writeback_row_lost`` fails one
run more in the four-state simulator, whose random stream differs. Sign-off
reads the runs as before: its bench check passed 16 of 16 items, coverage 3
of 3, mutants 2 of 2 (29 of 30 and 19 of 20, the same two survivors) and
faults 10 of 10, with the bench figures of runs/signoff.csv unchanged
(``signoff run ... --only lock,design,bench,coverage,mutants,faults``,
12 minutes).

Bench runs in the four-state simulator
--------------------------------------

The own check ``make check-bench-runs`` runs every entry of the bench list
in design.json on the RTL in the four-state simulator from X, twelve at once
with one thread each. A run passes when it exits 0 with BENCH PASS as its
last line and no error line before it; a time-out (300 s), a crash or a
missing last line fails. It is part of ``make own-checks`` and of CI, and
took 12 s on this machine, about 3 s a run. Both cases failed as they must::

    bench_runs: 12 of 12 runs passed PASS
    load_kill_lost: bench_runs: test=faults,seed=1 2.1 s, exit 1, first error 'ERROR cycle 4733 (5916.250 ns): watchdog: no progress for 4000 cycles' FAIL
    load_kill_lost: bench_runs: 8 of 12 runs passed FAIL
    test_mode_outside_reset: bench_runs: test=core_reset,seed=1 2.9 s, exit 1, first error 'ERROR cycle 3200 (3999.375 ns): test_mode changed to 1 with core_rst_n 1 and apb_rst_n 1' FAIL
    test_mode_outside_reset: bench_runs: 11 of 12 runs passed FAIL

On release 1.4's testbench the two simulators disagreed on one run only,
core_reset, for the cause above; the other eleven passed in both. With this
release's testbench all twelve pass in both.

Protocol models
---------------

The Murphi models now hold the load interface of release 1.3 onwards. A
load at or above a new fault is withdrawn from the request register, a skid
entry is compared only as it moves up (design review, row R13a), and each
context counts its requests in flight from select to answer or withdrawal.
New checks, each of which fails on a planted fault of its own:

=============================================  ===============================  ==========================
Property                                       Check                            Variant that fails it
=============================================  ===============================  ==========================
No element completes twice or is lost          "element never lost or           withdraw_any_context
                                               requested twice"
The report names the lowest fault              "fault element is the lowest     lower_fault_ignored
                                               faulting element"
A withdrawn load is issued again or squashed   "withdrawn load squashed until   withdrawn_not_reissued
                                               issued again"
The count of requests in flight returns to     "count of requests in flight     withdraw_keeps_count,
zero                                           matches the requests"            kill_counted_once
No load at or above a fault presented after    "load presented at or above a    skid_not_compared
the edge after it (pipeline model)             fault of an earlier edge"
=============================================  ===============================  ==========================

Cover properties make each run reach the R13a case (a load at or above the
fault held behind another context's load), a load presented at or above a
new fault, a withdrawn load restarted, and a replay entry at the fault
waiting for its fill. ``make model`` with 4 threads::

    model gsu_messages
      pass, 90 s, 6578446 states, 35155206 rules fired in 90s.
    model gsu_pipeline
      pass, 27 s, 1483309 states, 7832160 rules fired in 27s.

The message model grew from 4,166,766 states and the pipeline model from
1,347,775. The whole of ``make model``, with the fifteen variants, took
194 s (165 s before), and it now runs in CI. Stores still hold release
1.2's order in the message model, a store kept valid until taken, so the
withdrawal of stores (row M1) is not modelled. The models also showed that
the Specification (Completion merge) counted a request in flight when taken
at a port, where the logic counts it at the select (row R14e); the
Specification now gives the logic's rule.

Threshold recovery against slew and load limits
-----------------------------------------------

The recovery names none of the cells it moves, and comparing stage
databases misses some (the global-route stage's recovery only tries cells
that its own repair made LVT). ``make recovered-limits`` therefore replays
the tree and global-route stages from the databases ahead of them, records
the cells that the recovery moves, checks the replayed database byte for
byte against the build's, and reads the slew and load slack at those cells'
outputs at both corners. On the release 1.4 build both replays were byte
for byte the build's and moved 8,689 and 6,862 cells, the counts of the
stage logs:

=====================  ======  =====================  ============  =====================  ============
Stage (parasitics)     Cells   Worst slew slack       Within 10%,   Worst load slack       Within 10%,
                                                      violated                             violated
=====================  ======  =====================  ============  =====================  ============
4_cts (placement)      8,689   54.83 ps, 17.1%        0, 0          45.53 fF, 49.4%        0, 0
5_grt (global route)   6,862   56.03 ps, 17.5%        0, 0          11.69 fF, 50.7%        0, 0
6_final (own extract)  10,612  88.81 ps, 27.8%        0, 0          12.89 fF, 55.9%        0, 0
7_eco (sign-off)       10,612  83.01 ps, 25.9%        0, 0          12.63 fF, 54.8%        0, 0
=====================  ======  =====================  ============  =====================  ============

The slew limit is 320 ps, and the cells closest to it are port buffers
(``input4502`` after the tree stage). On the routed layout the two lists
hold 11,022 cells, of which 77 are gone and 333 were made LVT again by the
global-route repair. 348 cells have no load check (344 tie cells and four
buffers of constant outputs). No recovered output is violated or within
10% of a limit at any stage, so the recovery needs no such rejection and
the flow is unchanged (row R14a). The measurement took 12 minutes at 4
threads, most of it in the replays.

Build folder guard
------------------

A make started by hand now takes a lock in its build folder that names its
process. It was started once in the repository's build folder and a second
make followed two seconds later in the same folder::

    Makefile:29: *** build folder /work/main/build is in use by make process 27683: wait for it to end, or give this make another BUILD_DIR.  Stop.

The second make exited 2 and the first ended normally. A make in another
folder (``BUILD_DIR=/var/cache/celestite/guard_other``) ran beside the first
and passed.

Record run
----------

The build of this release is the release 1.4 build of run record 025, on
which every stage's content stamp still matched this release's files, so
make rebuilt nothing but the parasitics run that the ECO reads (the
sign-off configuration changed) and the ECO, which gave ``7_eco.def`` with
the SHA-256 1cdb9f3e..., release 1.4's. Release 1.4's layout was rebuilt
from commit 2732b43 beside it by ``make previous-release`` in 22 minutes,
and its ``7_eco.def`` has the same SHA-256: the layout of this release is
release 1.4's byte for byte.

The whole sign-off run with ``--record`` (``signoff run
signoff/celestite_gsu.toml --record``) took 78 minutes and ended::

    ERROR frozen       0 of 1 items passed, 22 s
            error run: frozen.start is the final layout itself
    PASS  faults       10 of 10 items passed, 393 s
    N/A   record       27 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL celestite_gsu (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, record

Every other check passed, among them bench (16 of 16), gatesim (24 of 24),
mutants (the same two survivors) and faults (10 of 10, the new
``test_mode_outside_reset`` among them). The 27 figures it wrote are the
committed runs/signoff.csv byte for byte. The frozen check refuses a start
equal to the layout it judges, and release 1.4's final layout is this one.
Release 1.4's ``6_final`` is the same file as its ``7_eco``, so the start is
now release 1.4's routed layout before fill (``5_route.def`` of the rebuilt
release 1.4), as release 1.2 did for its own change. The check alone
(``--only frozen``) then passed::

    PASS  frozen       3 of 3 items passed, 167 s

with 0 cells added, removed, resized or moved and 0 nets rerouted. The whole
run was not repeated with that start; the release run makes it.

CI (``.ci/run`` with an empty HOME, on a fresh clone of commit f428516)
passed 7 of 7 steps in 690 s, the bench runs in the four-state simulator and
both protocol models among them.

What failed or went unchecked
-----------------------------

- The record run failed its frozen check on the start (above); the
  corrected start was judged by the frozen check alone.

- The first sequence of the new ``test_mode_resets`` failed the squash
  check (row R14d), which the testbench now cancels at a core reset; the
  short release is left in the logic.
- The test_mode rule is checked by the testbench on its own stimulus. The
  scan-shift bench holds ``test_mode`` high from time zero and does not
  change it, and nothing checks the rule at the chip level.
- The message model does not model the withdrawal of stores.
- The exit statuses of the planted faults in the sign-off simulator come
  from a build made outside sign-off with sign-off's command line. Sign-off's
  own faults check reads the runs' last lines, not their exit status.
