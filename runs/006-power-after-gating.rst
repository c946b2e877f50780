Power after clock gating and a sustained workload
=================================================

Two changes followed the first power measurement. The RTL gained gates at
unit and bank level where flops were clocked with nothing to load: a unit
gate for address generation, gates on the APB counters and registers, a gate
for the replay fill history and for each group of entries, one for the store
path, for each load queue, for the writeback beat registers and for merge's
response and bank-write registers (commit ec06e70, 72 gates in all, never
two below a unit gate). The testbench's workload was made a sustained full
load: every free context refilled each cycle, three scatters in flight
beside five gather contexts, and a 2,000-cycle window in steady state
(commit 0a24ffe). Over that window the load pipes carried 0.86 to 0.89
requests a cycle and the store pipe 0.63 to 0.67.

The runs were simulated on the routed netlist of the clock-gated RTL, and
power was taken at the typical corner with parasitics extracted from the
routed database.

=============  ==============  =========  ================  ================
Figure         First routed    Limit      After gating      Slow corner
                                                            (information)
=============  ==============  =========  ================  ================
full load      14.152 mW       --         14.555 mW         11.638 mW
idle           2.284 mW        --         0.477 mW          0.556 mW
partial        9.152 mW        --         3.836 mW          3.194 mW
idle/full      16.1%           15%        3.3%              4.8%
partial/full   64.7%           40%        26.4%             27.4%
=============  ==============  =========  ================  ================

Both ratios now hold with a wide margin. Macro power at full load rose from
13.3 to 20.5 mW with the busier workload. In the idle window no macro enable
is high at any of its 400 edges and no macro clock toggles.

The store pipe's rate was still held back by the data-bank read order, which
a later commit changed (store-data rows ahead of writeback's later reads).
That raises the full-load figure, so the ratios on the final design are taken
again by make signoff; the figures here are from commit ec06e70 with the
workload of commit 0a24ffe.
