First routed design
===================

The flow was extended from placement through the clock tree, repair at both
corners, global and detailed routing and fill, to a merged GDS. The run below
is on the clock-gated RTL (commit ec06e70, 47,979 cells, 72 clock gates) with
the flow of commit 09b3bca.

The clock tree for ``core_clk`` has 588 LVT buffers in nine levels, and the
72 clock gates were swapped to their LVT twin. The sixteen macro-port gates
were held off the tree while it was built and then hung on a spine buffer
from the root net, which puts the macro clock pins 84 to 95 ps ahead of the
mean register arrival at the slow corner and 51 to 55 ps at the fast corner.
The worst macro hold at the fast corner is +33.7 ps, met by skew alone.

=======================  ================  =========  ===========
Stage                    WNS (ps)          TNS (ps)   Hold (ps)
=======================  ================  =========  ===========
placement (ideal clock)  +65.7             0          --
clock tree, repaired     -46 to +38.8      0          -52 to +10.0
global route, repaired   +17.6 to +23.7    0          -8.1 to +9.8
detailed route           +30.5             0          +5.6
=======================  ================  =========  ===========

Hold repair after the tree added about 6,000 buffers (5,126 after the tree and
893 after global routing), some 6% of the area, and the design ended at 58%
utilization. Every input register fed straight from a port failed hold by 45
to 75 ps at the slow corner before repair, because the input budgets' minimum
delay of 0 counts from the mean clock arrival, and the derate, the register's
hold time and the 8 ps uncertainty come on top. Global routing left 26 gcell
edges over the derated capacity and none over the real capacity. Detailed
routing finished with 0 DRC markers and 0 antenna violations, 500 mm of
signal wire and 692,000 vias, on M2 to M7.

An earlier pass had 609 DRC markers: vias on the M5 track over an address
bank's pins met the bank's own M4 rails, which start 48 nm inside its edge.
The unmirrored macros now sit 16 nm off the 0.432 µm placement grid, and the
pair channels stay at 10.0 µm.

Insertion delay at the slow corner, extracted, with the 5% derate: 228.6 to
293.8 ps for ``core_clk`` registers in both modes, 50.6 to 63.4 ps for
``apb_clk``. On the build before the clock gates (RTL 7205ac8) the sign-off
timing, electrical and constraint groups passed: setup slack +45.0 ps, hold
+5.5 ps, clock skew 24.5 ps, port skew 10.0 ps, clock slew 32.8 ps.

Not yet run on this build: the layout and deck checks of sign-off, power and
IR. The ``scan_en`` buffer tree was built by repair for slew and load, not
balanced, and has 669 buffers in 19 levels.
