Power ratios at the slow corner
===============================

The specification states its power targets at the slow corner (SS, 0.63 V,
100 C). Until now the own power check judged the idle and partial-load ratios
at the typical corner and printed the slow corner for information, and the
last figures predated the macro model change of commit 655b5f5. The check now
judges the slow corner and prints the typical corner beside it (commit
0a00319).

The three windows were simulated on the routed netlist of commit 0a00319
(design and flow as at commit 2d952d6) with ``make check-power``, and power
was taken from that activity with parasitics extracted from the routed
database. Macro power is reported apart and is not part of either ratio.

::

    power slow workload 597.5 to 3097.5 ns: cells 12.077 mW (internal 7.306, switching 4.609, leakage 0.163), macros 21.930 mW
    power slow idle 862.5 to 1362.5 ns: cells 0.570 mW (internal 0.230, switching 0.129, leakage 0.211), macros 1.031 mW
    power slow partial 154.4 to 1972.5 ns: cells 3.219 mW (internal 1.780, switching 1.248, leakage 0.190), macros 5.653 mW
    power_ratio slow idle/full 4.7% limit 15% PASS
    power_ratio slow partial/full 26.7% limit 40% PASS

==============================  =========  =========  =========
Standard-cell power             Limit      SS         Typical
==============================  =========  =========  =========
Full load (workload)            --         12.077 mW  15.074 mW
Idle                            --         0.570 mW   0.466 mW
Partial (one context, one       --         3.219 mW   3.837 mW
load pipe)
Idle / full                     15%        4.7%       3.1%
Partial / full                  40%        26.7%      25.5%
==============================  =========  =========  =========

Leakage is about twelve times higher at SS than at typical (0.211 against
0.018 mW in the idle window), while dynamic power falls with the lower
supply. In the idle window at SS, leakage is 37% of the cell power, the
clock network (trunk, unit roots and the closed gates) 54% and the
ungated registers the rest. Both ratios hold with margin, so no unit was
changed.

Static IR drop
--------------

Sign-off's ir check takes the drop at the typical corner's power, against
that corner's supply of 0.70 V. The typical corner draws more current than
SS (15.07 against 12.08 mW of cells), so its drop in millivolts is the
larger one. The limit of 2.4% at the specification's 0.63 V is 15.1 mV. In
run 008 the worst rail (VSS) dropped 1.68% of 0.70 V, which is 11.8 mV, or
1.87% of 0.63 V.

Not checked here
----------------

The macros have a typical-only timing and power view, so the macro power at
SS is the typical figure. The windows and workloads are those of the
testbench's workload, idle and partial runs at seed 1.
