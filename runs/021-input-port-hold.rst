Input-port hold cells
=====================

Release 1.2 carries 2,855 hold cells below the input ports against 1,977 in
release 1.1, most of the rise on ``idx_data`` (805 to 1,456) and on
``disp_mask`` and ``disp_base`` (234 to 378). The budgets give every
``core_clk`` input a minimum delay of 0 from the mean register clock
arrival, so at FF the data leaves at the early arrival of the reference
register (the one nearest the mean) and is caught at the late arrival of
the port register.

``make port-terms`` (``scripts/port_hold_terms.tcl``) times given ports on
a stage database and prints, for each, the port buffer's cell, the data delay
from the reference's arrival, the capture register's arrival against the
reference's, the derates, the hold time, the uncertainty and the slack, and
then the hold cells below each input interface. It fails on a pattern that
matches no port, an unknown corner and a database without a clock tree, and
each of these was seen to fail.

Tree stage
----------

Both releases were read on their tree-stage database before the stage's
repairs (``4_1_tree.odb``), at FF in the functional mode, with the
placement estimate. The reference is ``u_context.g_context[1].done_q[1]``,
156.85 ps against a mean of 156.83 ps, in both. Twelve ``idx_data`` bits
were sampled, six that ended with five or six hold cells in release 1.2 and
six with one or two. Six of them, identical in both releases:

=====  ===================================  ===========  ========  ======  ====  =======
Bit    Port buffer (placed, tree, final)    Data (ps)    Capture   Derate  Hold  Slack
=====  ===================================  ===========  ========  ======  ====  =======
34     BUFx3_L, BUFx2_R, HB2xp67_R          16.1         +0.1      27.1    5.2   -24.3
93     BUFx3_L, HB4xp67_R, HB4xp67_R        12.4         +1.1      27.2    7.8   -31.6
205    BUFx3_L, HB4xp67_R, HB4xp67_R        13.7         +2.3      27.3    7.3   -31.3
363    BUFx3_L, BUFx2_R, HB2xp67_R          16.0         +0.7      27.2    5.2   -25.1
461    BUFx3_L, HB4xp67_R, HB4xp67_R        13.5         +2.4      27.3    7.4   -31.5
470    BUFx3_L, HB4xp67_R, HB4xp67_R        13.7         -0.1      27.0    7.3   -28.6
=====  ===================================  ===========  ========  ======  ====  =======

The terms are the same in both releases at all 512 bits, and the tree stage
left 1,444 and 1,442 input-port cells. Setup repair did not make the port buffers faster: in
both releases the tree stage turned the placed BUFx3_L into a BUFx2_R, or
hold repair into an HB4.

Global-route stage
------------------

The whole rise comes from the global-route stage, which added 544
input-port cells in release 1.1 and 1,422 in release 1.2. That stage read
the constraints before it had any wire estimate, so the reference register
was picked from arrivals without wires (``u_merge.g_write[1].addr[0]`` in
both releases). On the stage's own wires that register arrives ahead of the
mean by 3.6 ps in release 1.1 and 5.5 ps in release 1.2 (3.9 and 7.1 ps with
the test inputs free, as the stage times them), so every input appears to
launch that much early and hold repair pays for it. The route and
engineering-change stages already read the constraints again after their
wires. The second part is that the north-edge capture registers of
``idx_data`` and ``disp_*`` read 3 to 5 ps later against the mean on release
1.2's global routes; on all 512 ``idx_data`` bits the capture sits 9.3 ps
after the reference on average in release 1.1 and 17.5 ps in release 1.2.
The overflow of the first global routes rose from 10,933 to 13,560 tracks
with the chains in clock-tree order, which is the likely reason, but this
was not shown. The repair margins are not the cause: the stage rerun on
release 1.2's tree output with release 1.1's 10 ps margins gave 2,948 hold
cells in all, against 2,919.

Fix
---

The global-route stage reads the constraints again once its wires are
estimated, and ``scripts/stage_slacks.tcl`` follows it. The stage was rerun
alone on copies of each release's ``4_cts.odb``. The unfixed rerun of
release 1.2 matched the release build at every step.

=====================================  ===========  ==========  ===========  ==========
Global-route stage                     1.2 before   1.2 after   1.1 before   1.1 after
=====================================  ===========  ==========  ===========  ==========
cells the stage added                  1,463        856         1,721        1,495
hold cells in all after the stage      2,919        2,312       4,573        4,347
hold cells below input ports           2,867        2,270       1,999        1,787
of which ``idx_data``                  1,456        1,023       805          714
worst setup / hold at the stage (ps)   +50.9/+8.4   +59.6/+8.3  +31.2/+10.1  +32.0/+10.2
=====================================  ===========  ==========  ===========  ==========

The counts include the ``scan_in`` ports (12, 8, 22 and 21), which the
census puts under shift paths. The fix removes 597 input-port cells (21%)
from release 1.2's tree output. The rest of the gap to release 1.1, about
480 cells, comes from the later north-edge capture, which is left as it is.
The budgets are unchanged. The fixed stage databases were not routed in
detail or signed off in this trial; release 1.3's run record gives the
figures of a whole layout with the fix.
