Bump alignment for static IR drop
=================================

The routed design (build/celestite_gsu/6_final.def) was analysed for static
drop with OpenROAD's analyze_power_grid, fed from the 50 µm checkerboard bump
array at 25 alignments of the array to the core, by scripts/ir_alignment.tcl.
VDD bumps stand at (x0 + 50 i, y0 + 50 j) µm from the core's lower-left corner
with i + j even, and VSS bumps at i + j odd. The sweep covers x0 = 0 to 80 and
y0 = 0 to 40 in steps of 20 and 10 µm, which is one period of the VDD lattice.

Each bump is a 16 µm pad. A bump feeds its rail through every M9 strap of that
rail whose centre line lies under the pad, at four points spread over the
pad's length on the strap. A pad that overlaps the block's edge feeds the part
of the straps that it covers, and a bump whose pad covers no strap of its rail
feeds nothing. Every point is a square of the strap's width, and a point that
covers no node of the solver is stretched along its strap to the nearest
M8 crossing, as sign-off does. Sheet and cut resistances are sign-off's for
this kit, with M8 and M9 at M7's 0.401 Ω per square.

The load is 20 mW of standard cells, shared by cell area over every cell with
signal pins, and 3.225 mW per macro (two ports at 2.15 mW, each clocked in
about three cycles of four, 25.8 mW for the eight). The cell figure stands for
a busier workload than the measured 14.2 mW. The supply is 0.7 V (typical
corner).

Results
-------

Worst drop per rail in percent of the supply, with the number of bumps that
feed the rail. "open" marks a rail that no bump reaches.

====  ====  =========  =========  =========  =========
x0    y0    VDD bumps  VDD (%)    VSS bumps  VSS (%)
====  ====  =========  =========  =========  =========
0     0     0          open       6          8.57
20    0     0          open       0          open
40    0     5          9.87       0          open
60    0     6          9.19       6          8.53
80    0     4          9.16       5          9.23
0     10    0          open       6          8.28
20    10    0          open       0          open
40    10    5          10.72      0          open
60    10    6          9.97       6          8.21
80    10    4          10.19      5          8.61
0     20    0          open       6          7.73
20    20    0          open       0          open
40    20    5          9.06       0          open
60    20    6          9.05       6          7.63
80    20    4          9.41       5          7.30
0     30    0          open       4          8.92
20    30    0          open       0          open
40    30    3          10.61      0          open
60    30    4          10.24      4          8.66
80    30    3          12.04      3          7.78
0     40    0          open       4          8.32
20    40    0          open       0          open
40    40    3          10.45      0          open
60    40    4          10.15      4          8.08
80    40    3          11.96      3          6.78
====  ====  =========  =========  =========  =========

Of the alignments at which both rails are fed, (80, 30) gives the highest
drop, 84.3 mV (12.0%) on VDD and 54.5 mV (7.8%) on VSS, with three bumps per
rail, the case that the specification's floorplan names. Its source points
are the power.sources of the sign-off configuration. In every fed case the
worst instance is a macro (the data bank g_bank[2] or g_bank[0] on VDD, the
address bank g_bank[1] on VSS), so the drop is far above the 2.4% limit.

The same alignment at the measured full load (14.15 mW of cells, 13.26 mW
for the eight macros) gives the following.

====  ===========  =================  ==================
Rail  Worst (mV)   Worst (%), macro   Worst cell (%)
====  ===========  =================  ==================
VDD   45.7         6.52               3.26
VSS   29.0         4.15               2.92
====  ===========  =================  ==================

Even the standard cells alone miss the limit at this alignment.

Findings
--------

The M9 straps of each rail are 25 µm apart, which is more than a 16 µm pad
can span. Every VDD bump has the same offset to its nearest VDD strap, so at
about one alignment in three no VDD bump lands on a VDD strap and the rail is
open, and VSS likewise. Both rails are reached only where x0 mod 25 lies
between about 1 and 14 µm. A pitch of 12.5 µm per rail on M9, or straps
under every bump site, would remove the dependence.

The drop at the macros needs a separate look. Each macro's whole current
enters the grid at its M4 supply pins through the macro band's M5 and M6
straps, and the hot spot sits at the macro, not between bumps.

Not checked
-----------

The cell power is spread by area, not taken from the workload's activity per
instance, and the macro figure rests on the typical-only macro model, so all
figures here are estimates. Sign-off's own ir check was not run with these
sources. The points stretched to the nearest crossing short up to 4.5 µm of
M9 between pad edge and via, so the figures are slightly optimistic there.

Grid with 6.25 µm straps
------------------------

The M7, M8 and M9 straps of each rail now stand 6.25 µm apart, in place of
12.5, 25 and 25 µm, with the widths unchanged (0.544 µm on M7, 1.6 µm on M8
and M9) and the same via arrays and cut pitches. A 16 µm pad then covers two
or three M9 straps of its rail at any alignment, so no rail is left open, and
every macro has an M7 strap of each rail over it. Before, the VDD current of
a macro such as g_bank[2].u_data_bank had no M7 strap above it, and crossed
the macro band's M6 straps to the nearest one. The M1 and M2 rails, the M5
and M6 straps, their stitching and the macro band's grid are as before.

The routed design (same flow, new grid) was swept at the 25 alignments
above, at the measured full load (14.15 mW of cells, 1.66 mW per macro).
Every alignment feeds both rails, and the drop lies between 0.63% and 1.05%.
The worst alignment is (40, 30), with three bumps per rail and twelve source
points a bump. Its source points are in the draft of the sign-off sources.

==========================  ====  =========  ==============================
Grid, alignment             Rail  Worst (%)  Worst instance
==========================  ====  =========  ==============================
25 µm straps, (80, 30)      VDD   6.52       data bank g_bank[2]
25 µm straps, (80, 30)      VSS   4.15       address bank g_bank[1]
6.25 µm straps, (40, 30)    VDD   1.05       cell at the north-west corner
6.25 µm straps, (40, 30)    VSS   0.83       cell beside the data banks
6.25 µm straps, (80, 30)    VDD   0.85       cell
6.25 µm straps, (80, 30)    VSS   0.97       cell
==========================  ====  =========  ==============================

The worst drop is now at a standard cell, not at a macro, and stays below
the 2.4% limit with room for the load to rise by a quarter (about 1.3%).
The densest straps cost M7 about a tenth of its routing resources. Global
routing ended with 44 gcell edges in overflow (26 before), detailed routing
with no violation, and timing with WNS +28.3 ps, TNS 0 and hold +7.9 ps
(+30.5 ps, 0 and +5.6 ps before).

The sweep and these figures come from a build of the tree before the reset
bypass became fixed cells, and the floorplan check passed on that build's
placed design. A rebuild of the later tree with the same grid routed with
23 gcell edges in overflow and no violation, met timing (WNS +44.1 ps, TNS
0, hold +8.4 ps) and passed the floorplan check, but was not swept for drop. Sign-off's own ir check has not been run with the new sources, and
the drop at the busier load of the first table (20 mW of cells, 3.225 mW a
macro) was not measured on the new grid.
