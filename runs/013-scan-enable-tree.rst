Scan enable tree
================

``scan_en`` drives the SE pin of all 11,420 scan flops and the test enable
of the register clock gates. Nothing in the flow built it a tree. The
timing-driven global placement buffered it for its own estimates (its cells
are named ``rebuffer``), since the flow leaves the enable free and times it
against a 10 ns bound, and the flow kept what the placer made. On the layout
of run 012 (commit bd23fe3) that was 852 buffers and inverters of 17 kinds,
with the SE pins 2 to 12 cells from the pin. Nobody had chosen that shape,
and its arrival at the SE pins spread from 132 to 1,124 ps at the slow
corner.

Fix
---

The tree is now built when the chains are stitched. The placer's buffers
are taken off first: every SE pin that they reach without an inversion
moves back to the port's net, and the buffers and inverters left without
loads are removed (843 of 882). The rest lead to the 13 gates that read the
enable, and repair later cut them to two. Then, all BUFx12f, each placed at
the middle of its loads:

- a leaf for each run of 48 flops in chain order, which is a short stretch
  of one band, 242 leaves in all;
- a buffer for each of the 17 chains, driving that chain's leaves;
- a root amid the chain buffers;
- a buffer beside the pin on the west edge, which drives the root.

The clock gates' test enables and the other loads of ``scan_en`` join the
nearest leaf. The tree's cells, and the nets above the leaves, are marked
dont-touch, so that design and setup repair leave them as built. The leaf
nets stay free, so hold repair could still pad an SE pin, and none needed
it. A first try with the root beside the pin, driving the chain buffers
across the die, gave 431 to 485 ps of slew at the chain buffers at the slow
corner on estimated wires, and led to the buffer beside the pin. Giving the
clock gates to the chain buffers instead of to leaves left them 226 ps of
slew.

Marking the enable dont-touch during global placement, so that the placer
would leave it alone, was tried and dropped: the placer then timed the
unbuffered net of 22,000 pins at -100 ns, against which no real path
weighs anything.

Results
-------

Both layouts were built from the same synthesis with 6 threads (``make
final``). The trials above ran on 4 threads while a sign-off run held the
other cores, and the final layout, rebuilt on 6, came out the same.
Tree figures are from the routed and extracted layout in the flow's
constraints, where ``scan_en`` is free, with arrivals counted from the pin.
Slack is from ``signoff run --only slack,clocks,electrical,routing,placement``.

=====================================  ===============  ===============
Figure                                 Before           After
=====================================  ===============  ===============
buffers and inverters on ``scan_en``   852              263
kinds of cell                          17               BUFx12f (261),
                                                        BUFx3 (2)
cells from the pin to an SE pin        2 to 12          4
latest arrival at an SE pin, SS        1,123.5 ps       372.8 ps
earliest arrival at an SE pin, SS      132.4 ps         206.4 ps
latest arrival at an SE pin, FF        576.3 ps         210.9 ps
earliest arrival at an SE pin, FF      63.2 ps          119.5 ps
worst slew at an SE pin, SS            164.0 ps         147.8 ps
hold buffers in all                    3,889            4,048
cell area (µm²)                        10,889           10,895
setup, shift, SS / TT / FF (ps)        +959.4 /         +956.4 /
                                       +1,058.6 /       +1,056.9 /
                                       +1,112.5         +1,111.2
hold, shift, SS / TT / FF (ps)         +29.4 / +15.7    +19.5 / +8.8
                                       / +7.8           / +0.5
setup, func, SS / TT / FF (ps)         +65.0 / +259.0   +56.6 / +260.3
                                       / +351.3         / +356.5
hold, func, SS / TT / FF (ps)          +29.4 / +15.7    +19.5 / +8.8
                                       / +7.8           / +0.5
detailed route violations              0                0
sign-off checks passed                 4 of 5           4 of 5
=====================================  ===============  ===============

The worst slew is at the test enable of a context's clock gate, which joined
a leaf some distance from it, and the worst at a scan flop is 142 ps. The
root net spans the height of the core and each chain net its band, so the
chain buffers see up to 157 ps of slew at their inputs and the leaves up to
137 ps. A buffer for each half of a band, or smaller leaves, would sharpen
these at the cost of more buffers. No hold buffer sits on the enable: its earliest
arrival at FF, 119.5 ps after the pin, clears the SE hold check by far.

Both modes still pass setup and hold at every corner. The placement moved
with the tree, so the hold buffers grew by 159 and the worst hold slack
fell. At FF it is now +0.5 ps in both modes, on an ``ld1_`` response data
bit (``u_merge.g_response[1].payload[56]``), where the flow's own
extraction read +5.9 ps. The shift-path hold at SS and TT fell by 10 and
7 ps on one spill register of a load queue. These are the placement's
spread rather than the enable's, since neither path passes the tree.

What went unchecked
-------------------

The ``clocks`` check did not finish, for the same reason as in run 012, so
placement, electrical, slack and routing passed and clocks is open. The tree
is not part of any clock path, but the placement under the clock tree moved.

In both sign-off modes ``scan_en`` is held by case analysis, so the tree's
arrival and slew are judged only by the electrical limits. The scan shift
check (``make check-scan``) flushed all 17 chains of the new layout in
simulation and passed, and failed on its broken-chain and SE-tied copies as
it must. Equivalence was not run on this layout.
