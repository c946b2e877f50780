Replay depth from the trial syntheses
=====================================

The replay queue sets the logic size most, so the depth was chosen from
syntheses of the full RTL at the slow corner (SS, RVT and LVT, every register
kept, DFFHQx4 not used), one for each depth. The RTL was commit 8c3bab3 with
only the default of ``REPLAY_DEPTH`` changed.

=====  ======  =====================  =======================
Depth  Cells   Area (µm\ :sup:`2`)    Against 48,000 cells
=====  ======  =====================  =======================
16     47,266  8,989                  -1.5%
17     47,376  9,036                  -1.3%
18     49,101  9,173                  +2.3%
24     52,333  9,574                  +9.0%
32     56,698  10,123                 +18.1%
=====  ======  =====================  =======================

An entry costs about 590 cells, against the plan's 220: the 42-bit line
compare, the entry's row and column of the age matrix, its part of the
oldest-ready select and its compare against the fill history at allocation.
The plan's unit estimates were 9,000 cells for the replay queue at 32 entries;
the kept-hierarchy count at 32 entries was 16,363.

Depth 16 was taken. The queue is gated in groups of eight entries, and of the
depths in whole groups 16 lies nearest the estimate. Depth 17 would be 110
cells nearer and would give a single entry a group gate of its own. Hit
throughput does not depend on the depth, since loads reserve no entry, and
the throughput run gives 16 cycles for a 32-element gather at depth 16.

Not checked: throughput under misses at other depths.
