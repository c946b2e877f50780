Hold ECO on the release 1.0 layout
==================================

Release 1.0 closed hold at the fast corner with +0.5 ps, on
``ld1_rsp_data[52]`` into ``u_merge.g_response[1].payload[56]``, while the
flow's own report after routing read that path at +5.9 ps. The flow repairs
hold with a 10 ps margin, so a gap of 5.4 ps decides whether the block has
margin or not. This run finds the gap's cause and tries the new ECO stage on
the release 1.0 layout (commit 44e269c, the routed database of run 014)
before the stage is used on release 1.1.

Cause
-----

The path was timed again on the same database, one change at a time, with
both corners loaded as in the flow.

======================================================  ================
Session                                                  Slack at FF
======================================================  ================
flow after routing (own extraction, constraints read     +5.90 ps
before the wires)
constraints read again after extraction                  +3.15 ps
sign-off's parasitics, constraints read after them       +0.33 ps
sign-off (``timing/func/FF``)                            +0.47 ps
======================================================  ================

Two causes add up.

- Port budgets. Every input budget is counted from the clock arrival at a
  reference register, the one nearest the mean arrival of its clock. The
  constraints choose that register when they are read, and the flow reads
  them before it has wires, so the choice is made on arrivals without wire
  delay. In the flow's session the core inputs counted from 152.3 ps at FF
  (``u_apb.u_regs.access_addr[2]``). Read again after extraction, they
  count from 149.6 ps, and sign-off, which reads its parasitics first,
  counts from 148.1 ps (``u_context.g_context[0].addressed_q[33]``). The
  difference moves the hold of every core input by the same amount.
- Extraction. The flow's extraction and sign-off's read the same rules
  file, but the flow's gives more capacitance on short nets. The net from
  the hold cell ``input5488`` to the register carries 5.30 fF in the flow
  and 4.78 fF in sign-off's parasitics, so the cell is 1.7 ps slower in
  the flow and the path reads better. The via resistances that sign-off
  sets change nothing here.

Fix
---

The routed layout is now followed by an ECO stage (``make eco``). It takes
sign-off's extraction of the routed layout, from a run of the parasitics
check alone, reads each corner's file, and reads the constraints again so
that the port budgets count from the register that sign-off uses. Before it
changes anything it compares its hold slack at FF with sign-off's on the 50
worst endpoints of either mode. Here the largest gap was 0.22 ps (on
``u_intake.g_desc_entry[1].entry[119]``), against the 1 ps that the stage
allows, and a copy of the report with one slack moved by 2 ps fails the
comparison. Hold repair then runs with the flow's 10 ps margin. Only ends
that miss the margin get cells, and no cell moves. Every other cell is
locked while the new cells are legalized. The nets whose pins changed lose
their wires and are routed again. The cause above also put the route and
finish reports on the same footing: they read the constraints again after
extraction.

The flow's margin stays at 10 ps. With sign-off's parasitics the repair
sees the paths as sign-off does, so a larger margin would only add cells.

Results
-------

On the routed database of run 014, with ``signoff run --only parasitics``
before and ``--only slack`` and ``--only frozen`` after.

===================================  ===============  ===============
Figure                               Before           After
===================================  ===============  ===============
hold, func, SS / TT / FF             +19.5 / +8.8 /   +20.3 / +15.8 /
                                     +0.5 ps          +10.1 ps
hold, shift, SS / TT / FF            +19.5 / +8.8 /   +20.3 / +15.8 /
                                     +0.5 ps          +10.1 ps
endpoints under +5 ps at FF          5 in each mode   0
endpoints under +10 ps at FF         71               0
setup, func, SS                      +56.6 ps         +56.6 ps
cells added                          --               74 (71 BUFx2,
                                                      3 HB2)
cells resized or moved               --               0
nets rerouted                        --               148
router DRC after the change          --               0
ECO stage run time                   --               28 s, 8 threads
===================================  ===============  ===============

The sign-off run that gives the parasitics takes about 12 minutes, most
of it the timing that the parasitics check runs.

The frozen check kept logic, placement, clock tree, pins, pin order and the
outline, and counted 74 cells added and 148 nets rerouted. It needed no
exception: added buffers are allowed under logic, and no cell of the start
moved. A first configuration that listed the new cells under ``except``
failed, because a name that matches no change is an error.

A first try repaired with the stage's defaults and added 964 cells for
72 failing ends, since the repair also pads ends that meet the margin
narrowly. The stage now repairs the missed ends only, and with cell moves
off.

Not run: the whole sign-off and the own checks on this layout, since
release 1.1 builds a new layout with spare cells and the ID register and
runs the stage on that.
