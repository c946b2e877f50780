First power measurement on the routed design
============================================

The workload, idle and partial runs of the testbench were simulated on the
first routed netlist (commit 7205ac8 RTL, 47,200 cells, RVT and LVT), with an
activity dump over each run's window, and power was taken at the typical
corner with parasitics extracted from the routed database and propagated
clocks. Every pin got activity.

===========  ===============  ===========  =====================
Run          Std cells (mW)   Macros (mW)  Ratio to full load
===========  ===============  ===========  =====================
full load    14.152           13.26        
idle         2.284            1.03         16.1% (limit 15%)
partial      9.152            5.65         64.7% (limit 40%)
===========  ===============  ===========  =====================

Both ratios miss. Standard-cell power by unit, from the same activity:

==============  =========  =========  ============
Unit            Full (mW)  Idle (mW)  Partial (mW)
==============  =========  =========  ============
clock tree      3.72       0.76       2.61
u_issue         1.89       0.00       1.47
u_context       1.79       0.00       0.33
u_addr_gen      1.13       1.01       1.02
u_merge         0.82       0.00       0.75
u_replay        0.70       0.00       0.66
u_writeback     0.64       0.00       0.59
u_apb           0.36       0.36       0.37
u_intake        0.29       0.07       0.14
==============  =========  =========  ============

Flop clock pins and the clock tree carry most of it. Address generation has
no unit clock gate, so its pipeline and beat registers are clocked in every
cycle, idle or not, and that alone is 1.0 mW of the 2.3 mW at idle. The APB
counters and registers run on the free clock too. In the partial load the
replay queue is clocked whenever a context is active, although no element
misses, and issue, merge and writeback run all their pipes for one context on
one pipe. The full-load workload itself carried only 0.51, 0.52 and 0.63
requests per cycle on the two load pipes and the store pipe, so it is not the
sustained load that the specification asks for, and the ratios are taken
against too small a figure.

The fix that followed: a unit gate for address generation, gates on the APB
counters, the replay history and entry groups, and the idle pipes of issue,
merge and writeback, with no third gate level; and a workload that keeps all
three pipes near one request per cycle.
