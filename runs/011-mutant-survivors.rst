Surviving mutants and throughput under misses
=============================================

The function checks of the sign-off command were rerun on commit 1accf54
(RTL as at the freeze) with ``--only lock,design,bench,coverage,mutants``.
They reproduced the count of commit ea3a374, 29 of 30 over all modules and
16 of 20 in control logic, with these survivors:

::

    survivor 25 (all): rtl/gsu_issue.sv:162: '|slot_pending' stuck at 1, in the logic of u_issue.store_busy
    survivor 97 (control): rtl/gsu_issue.sv:243: the value after 'if (!rst_n) begin' stuck at 1, in the logic of u_issue.chosen_valid
    survivor 102 (control): rtl/gsu_merge.sv:129: '!rst_n' inverted, in the logic of u_merge.g_response[2].u_gate.enable
    survivor 104 (control): rtl/gsu_apb_slave.sv:107: u_apb.u_slave.ready_reg stuck at 0 in 'if (psel && penable) begin', in the logic of u_apb.u_slave.ready_reg
    survivor 108 (control): rtl/gsu_context.sv:347: bit 0 of 'scatter_issue + 4'd1' stuck at 0 in 'scatter_issue <= scatter_issue + 4'd1;', in the logic of u_context.scatter_issue

Each mutant was rebuilt from the run's mutated netlist with the new
testbench and run by itself before the rerun. The RTL is unchanged.

Causes and new tests
--------------------

Mutant 97 changes the reset value of a load pipe's chosen-context valid bit,
after which the first load of a gather on context 0 can leave a cycle early.
The Interface specification now fixes the first load of a gather that finds
the block idle at ten edges after its descriptor and index beat 0, and the
testbench times every such gather (up to 35 in a run, in every run but
workload) and one alone on context 0 after a core reset in the core_reset
run. The mutant is caught in the registers run, where two gathers on context
0 could be taken after nine edges. The gather after the core reset kept ten
edges with the mutant too, so the early load depends on what ran before it
and not on the reset alone.

Mutant 104 drops ``apb_pready`` one edge after ``apb_psel`` falls while the
slave is responding. A master drops ``apb_psel`` with ``apb_pready`` high
only at an APB reset, before the domain reset has acted. The Interface
specification now keeps ``apb_pready`` up until the domain reset, and the
apb_reset run asserts the reset pin in the response cycle of a read, drops
``apb_psel`` and ``apb_penable``, checks ``apb_pready`` at the next edge and
three edges later, and then reads ``CTRL`` and ``STATUS``.

Mutant 108 had been put down as a branch that cannot be reached. It can: a
probe bound to ``gsu_context`` in a scratch build saw the branch of line 347
taken 54 times in the workload run, 39 in faults and 28 in mixed, so no
assertion of the opposite was added. With the mutant, the scatter order
pointer stays on every second scatter until that scatter's report, so the next
scatter waits for the report instead of following the last store. Stored data
and reports are unchanged, which is why it survived. The Interface
specification now bounds the step from the last store of a scatter to the
first store of the next at eight edges, and the throughput run sends six
scatters in a row.

==============================  =========  ==========
Six scatters in a row           RTL        mutant 108
==============================  =========  ==========
Longest step between scatters   6 edges    13 edges
Steps over eight edges          0 of 5     3 of 5
==============================  =========  ==========

Mutants 25 and 102 hold a clock gate open: the store-pipe gate of the issue
unit and the store response gate of the merge unit. Both gates sit below their
unit gate, which is closed in idle cycles, so an idle window cannot show them.
The testbench now has a watcher (``tb/gsu_gate_watch.sv``) that is bound to
every clock gate cell and counts the edges of its gated clock. With the file
added to the bench files and ``+watch_gates`` given, the idle run checks all
72 gates closed through its window, and the partial run checks closed the 26
gates of the other contexts, load pipe 1, the store pipe and store-data
intake, and the replay queue, as the Specification now lists them:

::

    ERROR cycle 1579 (1973.750 ns): clock gate u_issue.u_store_gate.u_icg opened 1429 times in the partial load
    ERROR cycle 1579 (1973.750 ns): clock gate u_merge.g_response[2].u_gate.u_icg opened 1429 times in the partial load

The sign-off command does not accept the watcher. With the bind statements in
the testbench, its design check failed:

::

    fail bench/inside: 3 places where the bench reaches inside the design: tb/gsu_tb.sv:110 bind ICGx2_ASAP7_75t_R, ...

The watcher is therefore left out of the bench files of ``design.json``, and
the sign-off runs print ``clock gates not watched``. No test at the ports
can see these two mutants. The registers below the store-pipe gate hold
store data that is loaded again before any store uses it, and the store
response payload register is read only with a response, which comes at most
eight cycles after a store is taken, while the gate is open anyway. Only the
power changes. Both remain survivors of the sign-off count.

``make check-gates`` (one of ``make checks``, commit fafcd8c) runs the idle
and partial runs with the watcher and fails on a copy of the RTL with the
store-pipe gate held open:

::

    idle window: 72 of 72 clock gates held closed, 0 opened
    partial load: 26 of 72 clock gates held closed, 0 opened
    store_gate_open: ERROR cycle 1580 (1975.000 ns): clock gate u_issue.u_store_gate.u_icg opened 1430 times in the partial load

Throughput under misses
-----------------------

The throughput run now ends with eight contexts of 64-bit gathers, every
element on its own line, 10% of the lines missing and each fill 40 cycles
after the missed request, with hits answered after two cycles. Over a window
of 2,000 cycles at ``REPLAY_DEPTH`` 16:

::

    FIGURE miss_share_pct 10
    FIGURE miss_fill_cycles 40
    FIGURE miss_gather_cycles 18.5
    misses: 3454 elements gathered in 2000 cycles (1.73 a cycle), 367 miss answers, 0 misses handled as retries

A 32-element gather takes 18.5 cycles against 16 with hits. The team's
simulator draws other random numbers and gave the same 18.5, with 3 of 354
misses handled as retries. The measurement runs inside the throughput run
rather than as a run of its own, since the testbench already has the twelve
runs that sign-off allows. ``+test=misses`` runs it alone.

Results
-------

Function checks with ``--only lock,design,bench,coverage,mutants``. The
testbench of commit 6a3b8c1 gave the same counts as commit a9a105c, which
adds only the specification.

====================  =============  =============  =============
Mutants caught        Limit          1accf54        a9a105c
====================  =============  =============  =============
All modules           26 of 30       29 of 30       29 of 30
Control logic         14 of 20       16 of 20       19 of 20
====================  =============  =============  =============

Lines, branches and the bench runs pass as before, and the figures of the
earlier runs are unchanged (``bench_gather_issue_cycles`` 16,
``bench_cycles`` 2000, the idle and partial windows).

Each new check was seen to fail: the gate watcher on mutants 25, 96 and 102
and, in the idle window, on an event gate forced open in a scratch copy of
the APB registers; the first-load check on mutant 97; the scatter step on
mutant 108; the APB check on mutant 104.

Not checked here
----------------

The gate-level runs (gatesim) were not repeated for the new testbench. The
new figures ``bench_miss_share_pct``, ``bench_miss_fill_cycles`` and
``bench_miss_gather_cycles`` are not yet in ``runs/signoff.csv``, so the next
whole sign-off run should record them. The clock gates are checked only by
``make check-gates``, outside sign-off. The testbench ran in the
team's simulator for the throughput run only.
