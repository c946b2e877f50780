Scan chains in clock-tree order
===============================

Release 1.1 carries 2,602 hold buffers on scan shift paths (2,583 from the
layout stages and 19 from the engineering change), from the QN of one flop
to the SI of the next. The chains were stitched after the first global
placement through horizontal bands, with no regard to the clock tree, so
neighbours on a chain often hung on different branches. A shift path has no
logic, and where its two flops do not share their clock path it pays the 5%
derate on the unshared part, the skew between the branches, the 8 ps hold
uncertainty and the flow's 10 ps repair margin, which the flop's clock to
output does not cover.

Buffers are counted on the database of each stage by one rule: from the SI
of every scan flop, the cells passed back through buffers, inverters and
delay cells to a flop's QN or to a ``scan_in`` port, counting those named
``hold<N>`` (``eco1_hold<N>`` for the engineering change).

Fix
---

Placement still stitches the chains through bands, since the placement
checks read 3_place.def and need chains. The clock-tree stage stitches them
again right after the tree and the macro clock spine are built, before the
port budgets are read and before repair:

- every scan flop outside the spare islands is listed depth first from its
  clock port through buffers and clock gates, the flops on one net by a
  walk to the nearest, then each branch below in turn, the nearest first;
- the list of each clock is cut into its chains in turn, 710 flops each on
  ``core_clk`` and 60 on ``apb_clk``;
- each chain keeps its port buffers, and the first SI and ``scan_out`` move
  to the new ends;
- the scan-enable tree is taken down and built again on the new chains.

The chain and scan-enable procedures are shared by both stages and live in
``flow/scan_chains.tcl``. The placed design is unchanged: 3_place.def with
the new stitch is byte for byte that of commit 3f942e6.

Results
-------

Both layouts were built from synthesis in their own clone with 4 threads
(``make final THREADS=4 ROUTE_THREADS=4``): before is commit 3f942e6,
after is the same commit with the chain order of commit 30edef1, which
keeps release 1.1's repair margins (10 ps setup and hold). Flow figures are
from the stage reports, with the flow's own extraction.

===================================  ==============  ==============
Figure                               Before          After
===================================  ==============  ==============
hold cells on shift paths, tree      1,400           9
  at global route                    2,583           23
  in the final layout                2,602           23
  of which after ``scan_in``         22              13
hold cells in all, final layout      4,592           3,037
cells added by the change stage      19              0
cells without fill and taps          58,164          56,656
cell area (µm²)                      10,999          10,897
shift wiring at the tree stage,      19,287          27,250
Manhattan (µm)
global route wire (µm)               607,259         621,553
routed wire (µm)                     478,763         494,485
detailed route violations            0               0
setup / hold, tree (ps)              +41.7 / +9.9    +39.2 / +10.0
setup / hold, global route (ps)      +31.2 / +10.1   +30.6 / +11.8
setup / hold, routed (ps)            +39.3 / +7.6    +41.8 / +12.6
hold at FF on sign-off's             +7.48           +12.23
parasitics, before the change stage
===================================  ==============  ==============

Sign-off's slack check (``signoff run signoff/celestite_gsu.toml --only
slack``, 314 s) passed 39 of 39 items on the after layout. Release 1.1's
figures are from run 016.

==============================  ==================  ==================
Sign-off slack                  Release 1.1         After
==============================  ==================  ==================
setup, func, SS                 +53.9 ps            +53.9 ps
setup, func, TT / FF            --                  +238.0 / +332.3 ps
setup, shift, SS / TT / FF      --                  +951.0 / +1,051.8
                                                    / +1,108.3 ps
hold, both modes, SS / TT / FF  +23.5 / +17.0       +30.6 / +22.0
                                / +10.1 ps          / +12.2 ps
==============================  ==================  ==================

The shift paths that still take a buffer cross from one clock gate's
subtree to another's, where the two flops share only the trunk. The terms
at FF on sign-off's parasitics of the routed layout, in ps, with the
buffer's own delay taken out of the slack:

==============================================  =====  =====  ====  ========  =====  ====  ==========
Capture flop                                    Clock  Hold   Unc.  Derate    Skew   Cell  Slack
                                                to Q   time         unshared               without
==============================================  =====  =====  ====  ========  =====  ====  ==========
``u_addr_gen.held_data[445]``                   37.5   8.9    8     10.2      7.8    24.2  +2.6
``u_intake.desc_ready_q``                       35.2   7.6    8     10.4      12.5   29.6  -3.3
``u_intake.g_beat_entry[1].sdat_beat[0]``       38.1   9.8    8     7.1       6.9    15.2  +6.4
``u_merge.g_write[2].addr[0]``                  39.4   9.6    8     5.9       6.5    15.8  +9.5
``u_replay.older[123]``                         30.6   9.6    8     4.4       2.6    15.4  +6.1
``u_merge.squash_pending[0]``                   46.2   7.6    8     10.0      9.3    18.6  +11.3
==============================================  =====  =====  ====  ========  =====  ====  ==========

The derate column is 5% of the unshared launch and capture paths (40 to
116 ps each), and the skew is the nominal difference of the unshared
paths. Each path falls 0.5 to 13 ps short of the 10 ps margin and takes
one cell. The last one met the margin on these parasitics but not on the
flow's estimate when it was repaired.

The order among the branches of a net was tried three ways on the same
placement, through global route:

==================================  =====  ===========  ================
Order of sibling branches           Tree   Global       Global route
                                           route        wire (µm)
==================================  =====  ===========  ================
later clock arrival at FF first     3      12           633,592
earlier clock arrival first         1      11           637,385
nearest flops first (taken)         9      23           621,553
==================================  =====  ===========  ================

Arrival order made no difference to the buffers, and the location order
saved about 12,000 µm of global route wire for about ten buffers, so it
was taken. The layout of the first row was also routed (506,574 µm) and
passed the scan shift check.

The shift wiring grows because a leaf net of the tree spans a wider area
than a band's run of flops, and 133 of the 11,403 flop-to-flop hops are
longer than 20 µm, against 8 with bands.

Checks
------

On the after layout, ``make check-floorplan check-spares check-scan
check-four-state`` passed, and each faulty copy failed as it must. The
scan shift simulation flushed all 17 chains (710 flops on each
``core_clk`` chain and 60 on chain 16, every output true).

What went unchecked
-------------------

Equivalence was not run on this layout. Of sign-off, only ``slack`` ran,
so the ``clocks`` and ``electrical`` checks are open for it.
The scan-enable tree's arrival and slew at the SE pins were not measured
again, nor was power. The views were not rebuilt.
