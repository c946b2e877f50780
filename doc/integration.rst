Celestite-GSU integration notes
===============================

Celestite-GSU is a flat hard block of 173.718 x 117.720 µm (core 169.398 x
113.400 µm inside a 2.16 µm margin) with eight SRAM macros inside. Vector
dispatch and the register file connect on the north edge, the load-store
unit's two load pipes, store pipe and fill port on the south edge, and APB,
clocks, resets and scan on the west edge. The ports and registers are
specified in the Interface specification. These notes give what the chip must
provide and what it receives. Figures are from the routed design named in
the README's results table unless a row says otherwise.

Ports
-----

Every input goes to a register at the boundary and every output comes from a
register. A ready leaves through one AND gate with the domain reset. The
budgets below are the time outside the block, counted from the mean clock
arrival at the block's registers. The driver assumed at every input is
BUFx2_ASAP7_75t_R and the load at every output is 5 fF. Minimum delays are
zero at every port, so hold at the boundary is the block's own.

==================================  ====  =====  ==========  =========  ===============
Ports                               Edge  Pins   Layers      Clock      Budget
==================================  ====  =====  ==========  =========  ===============
``disp_*`` dispatch                 N     127    M5, M7      core_clk   500 ps
``idx_*`` index                     N     517    M5, M7      core_clk   500 ps
``sdat_*`` store data               N     517    M5, M7      core_clk   500 ps
``wb_*`` writeback                  N     296    M5, M7      core_clk   500 ps
``cmp_*`` completion                N     16     M5, M7      core_clk   500 ps
``ld0_*``, ``ld1_*`` load pipes     S     282    M5          core_clk   560 ps
``st_*`` store pipe                 S     157    M5          core_clk   560 ps
``fill_*`` fill                     S     43     M5          core_clk   560 ps
``apb_p*`` APB                      W     81     M4, M6      apb_clk    5 ns
clocks, resets, scan, test          W     40     M4, M6      --         see `Scan and test`_
==================================  ====  =====  ==========  =========  ===============

Pins stand on every second track. The chip's routes meet them on the layers
given, and the LEF abstract gives each pin's shape.

Clocks
------

=============  ==========  ==========  =================================================
Clock          Period      Shift mode  Notes
=============  ==========  ==========  =================================================
``core_clk``   1.25 ns     10 ns       Enters at the middle of the west edge. Every
                                       port except APB is on it.
``apb_clk``    10 ns       10 ns       Asynchronous to ``core_clk``. APB ports only.
=============  ==========  ==========  =================================================

The chip's tree must deliver ``core_clk`` to the neighbours' registers at the
block's mean arrival, which is given for each corner under `Hand-off
views`_ together with the insertion delay in the Liberty views. Shift mode
uses the same tree, so the figures hold in both modes. The latest register
or macro clock pin is reached 291 ps after ``core_clk`` and 66 ps after
``apb_clk`` at SS in both modes, against the specification's 350 ps.

The macro clock pins hang on the register tree about 75 ps ahead of the mean
register arrival at the slow corner, on purpose: the macros' outputs then
have more of the cycle, and their hold is met by the skew. The Liberty views
include this, because it is inside the block.

Resets
------

Both resets are active low and may be asserted at any time, asynchronously
and in any order. Each enters a synchronizer in its own domain, so assertion
and release take effect two to four edges of that domain's clock after the
pin. The functional flops reset synchronously, so a reset must stay asserted
for at least four edges of its own clock, with that clock running.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset
     - Effect
   * - ``core_rst_n`` alone
     - Clears every context, the intake queues, the replay queue, the
       configuration (``CTRL`` returns to 0x0000000F) and the counters.
       The readies and valids on ``core_clk`` during the reset are given in
       the Interface specification, section Resets. After release
       the block sends a squash from element 0 for each context, one per
       cycle in ascending order, and holds ``disp_ready``, ``idx_ready`` and
       ``sdat_ready`` low for 16 cycles. Responses to requests sent before
       the reset are dropped. APB accesses during the reset end with
       ``apb_pslverr``.
   * - ``apb_rst_n`` alone
     - Returns the APB side of the bridge to idle, with ``apb_pready`` low
       during the reset. Configuration and counters are kept. A write in
       progress may or may not take effect.
   * - both
     - Each domain behaves as when reset alone, and the releases may come in
       either order. An APB access ends with ``apb_pslverr`` while the core
       domain is in reset, and one that starts within a few ``apb_clk``
       cycles of the core release may end either way.

An op whose completion report had not been taken when a core reset began is
lost. Its stores are discarded by the squashes, and dispatch sends it again
from its start element. A gather whose beats were partly taken before the
reset is written again in full.

Scan and test
-------------

The block has full scan in 17 chains: chains 0 to 15 on ``core_clk`` and
chain 16 on ``apb_clk``. Shift runs at 100 MHz (10 ns on both clocks) in the
shift mode's constraints.

==================  ==============================================================
Signal              Use
==================  ==============================================================
``scan_in[16:0]``   Chain inputs, west edge
``scan_out[16:0]``  Chain outputs, west edge
``scan_en``         Shift enable of every scan flop and test enable of every
                    register clock gate. It closes the macro-port gates, so the
                    macro clocks stop during shift.
``test_mode``       Bypasses both reset synchronizers, so that the tester drives
                    the domain resets from the pins. Held at 0 in functional
                    mode.
==================  ==============================================================

``test_mode`` may change only while ``core_rst_n`` and ``apb_rst_n`` are both
low, at least two rising edges of each clock after both pins fell and at
least two rising edges of each clock before either is released (Interface
specification, Resets). A change during a release switches a domain reset
between the pin and the synchronizer while the two differ, so the domain
leaves reset off the clock edge and its readies can rise a cycle early. The
test controller should therefore enter and leave test mode with both resets
held.

The routed design of release 1.3 has 11,431 scan flops. Each ``core_clk``
chain holds 710 or 711 flops and chain 16 (``apb_clk``) holds 60, so a shift
load takes 711 cycles, or 7.11 µs at 100 MHz. ``scan_en`` is distributed by a buffer tree of four levels from the
west pin (run record "Scan enable tree"), and reached the last SE pin about
370 ps after the pin at SS on the release 1.1 layout. The tree is built
again on the chains of the clock-tree stage, and its arrival was not
measured on the release 1.2 layout.

The chains follow the clock trees rather than the floorplan. The scan flops
of each clock are listed depth first from its clock port, with the flops of
one leaf net of the tree together, and chains 0 to 15 take the ``core_clk``
list in sixteen consecutive parts and chain 16 the ``apb_clk`` list. A chain
can therefore cross the die, and the order changes with every layout. The
chains invert (SDFHx1 has only QN). Test patterns must be generated from
the chain order in the netlist of the views. The asynchronous stages of the
reset synchronizers are not scan flops, and the 32 spare flops are off the chains.

APB registers
-------------

=======  ==============  =======  ========================================================
Offset   Register        Access   Use
=======  ==============  =======  ========================================================
0x000    ``CTRL``        RW       Block and pipe enables, 0x0000000F at reset
0x004    ``STATUS``      RO       Activity and the pipe enables in effect
0x008    ``FAULT``       RO, W1C  First faulting completion report
0x00C    ``ID``          RO       Block identifier and revision, 0x47530103 (1.3)
0x010    ``CNT_OPS``     RC       Completion reports taken
0x014    ``CNT_LD0``     RC       Requests taken on load pipe 0
0x018    ``CNT_LD1``     RC       Requests taken on load pipe 1
0x01C    ``CNT_ST``      RC       Requests taken on the store pipe
0x020    ``CNT_MISS``    RC       Miss responses
0x024    ``CNT_RETRY``   RC       Retry responses and misses handled as retries
0x028    ``CNT_REPLAY``  RC       Requests from the replay queue taken on either load pipe
0x02C    ``CNT_FAULT``   RC       Fault responses and address faults
=======  ==============  =======  ========================================================

The fields are given in the Interface specification, section APB. An access
crosses to ``core_clk`` and back through two-flop synchronizers in a
four-phase handshake, and completes after about four to six ``apb_clk``
cycles unless a core reset cuts it short. A pipe enable written while contexts
are active takes effect when no context is active. To change the enables under
traffic, clear the block enable (``CTRL[0]``), wait until ``STATUS[0]`` reads
0, write the pipe enables and set the block enable again.

Load-store unit
---------------

The load-store unit must do the following.

- Answer every load and store request exactly once, 1 to 8 cycles after the
  edge at which the request was taken.
- Never stall a response. The response ports have no ready.
- Answer a miss with the line that missed in ``ldN_rsp_data[41:0]``. For an
  element that spans two lines, this is the line not present.
- Always deliver the fill of a missed line on ``fill_``. The fill may come at
  any edge from the request's own edge on, before, with or after the miss
  answer.
- Serve an 8-byte request as 8 bytes and a 4-byte request as 4
  (``ldN_req_wide``), including elements that cross a line or a page.
- Hold a context's stores until that context's completion report is taken
  on ``cmp_``, and make them visible only then.
- Discard the held stores of the context at and above the element of a
  squash, including a store taken at the same edge as the squash.

``ldN_req_ready`` and ``st_req_ready`` may be held low at any time. A load or
store request may be withdrawn without a transfer when its context faults
below it. A load at or above a fault that is presented is withdrawn at the
edge after the block sets the fault element, whatever ``ldN_req_ready`` does.
By the design that is the second edge after the fault response, and the
testbench holds every such load to the seventh edge that the Interface
specification allows. No load at or above the fault is presented after that
edge.

A load at or above the fault that is still queued behind a presented load of
another context or below the fault is withdrawn only when the pipe takes the
load ahead of it, and the faulting context's completion report waits for
that. Suppose ld0 presents a context 1 load with ``ld0_req_ready`` low and
holds context 0's elements 8, 9 and 12 behind it, and ld1 answers context
0's element 2 with a fault. None of the three is presented, but context 0
reports only after ld0 has taken the context 1 load. Do not make
``ldN_req_ready`` wait for a completion report, since that report may be
waiting for the ready.

Dispatch and register file
--------------------------

Dispatch must do the following.

- Offer no beat before its op's descriptor, and never hold a descriptor back
  waiting for its beats to be taken.
- Send exactly four index beats for every op and four store-data beats for
  every scatter, in order within a context.
- Send a descriptor for a context only after the completion report of the
  context's previous op has been taken.
- Hold back an op that may overlap an active op of the other kind (gather
  against scatter) until that op's report has been taken. The block orders
  scatters against scatters, not gathers against scatters.
- After a report with ``cmp_fault`` set, restart the op with ``disp_start``
  set to ``cmp_elem``.

The register file takes eight beats of a gather in order on ``wb_`` and may
hold ``wb_ready`` low, which does not hold the store pipe.
``cmp_ready`` may also be held low. While it is low the context stays busy.
Completed ops are written back round-robin by context, so with ``wb_ready``
high a completed gather waits for at most seven other ops, 88 cycles when
every context completes at once.

Hand-off views
--------------

``make handoff`` builds the layout and the views where they are out of date
and collects them in ``build/handoff/`` with a ``SHA256SUMS`` file. It runs
the view check below, reuses the gate-level activity of ``make check-power``
for the power reports, and draws the IR map from a sign-off run of the same
layout. That run is made by ``make signoff``, or by the sign-off command with
``--only power,ir``. Without it, or with a run that judged another DEF,
``make handoff`` stops at the IR map with a message that says so. Each view
also has its own target.

The parasitics are sign-off's extraction of the delivered layout. ``make
spef`` copies them from the run of ``make signoff`` when that run passed its
parasitics check on the same DEF. Otherwise it runs the sign-off command with
``--only parasitics -D layout=7_eco`` into ``build/signoff_layout/`` (about
8 minutes) and copies them from there. ``make handoff`` stops if a SPEF file is
missing or empty. ``make signoff`` writes the views after its sign-off run,
so that the release's views carry that run's parasitics.

=================================  ======================  =====================================================
File                               Target                  Contents
=================================  ======================  =====================================================
``celestite_gsu.odb``              ``make eco``            Placed, routed and filled design after the engineering
                                                           change
``celestite_gsu.gds``              ``make gds``            Merged layout, with every standard cell, fill cell
                                                           and macro kept as an instance of its master. The
                                                           macro cells are empty, since the kit has no layout
                                                           for them.
``celestite_gsu.lef``              ``make lef``            Outline of 173.718 x 117.720 µm, signal pins on their
                                                           edges on M4 to M7, ``VDD`` and ``VSS`` pins on every
                                                           M8 and M9 strap, obstructions over the whole outline
                                                           on M1 to M7
``celestite_gsu_ss.lib``,          ``make lib``            Timing model of the ports at SS (0.63 V, 100 C) and
``celestite_gsu_ff.lib``                                   FF in the functional mode, each written in a session
                                                           of its own on that corner's SPEF: setup, hold and
                                                           clock-to-output arcs, and the insertion delay of each
                                                           clock pin
``celestite_gsu.v``                ``make netlist``        Routed netlist with the scan chains, without fill
``celestite_gsu_ss.spef``,         ``make spef``           Sign-off's parasitics of the layout at SS, TT and FF
``celestite_gsu_tt.spef``,
``celestite_gsu_ff.spef``
``celestite_gsu_func.sdc``,        ``make sdc``            Constraints of the functional and shift modes, with
``celestite_gsu_shift.sdc``                                the reference registers of the port budgets resolved
``celestite_gsu_power.rpt``        ``make check-power``    Standard-cell and macro power of the full-load, idle
                                                           and partial-load runs at typical and at SS
``celestite_gsu_ir.rpt``,          ``make ir-map``         Static drop of each rail at full load, as a report
``celestite_gsu_ir_VDD.png``,                              and a map, at the bump alignment of record
``celestite_gsu_ir_VSS.png``
``celestite_gsu_views_check.rpt``  ``make check-views``    Results of the view check
=================================  ======================  =====================================================

The SPEF files are the ones that sign-off timed the layout with, one for each
of its corners. The ASAP7 platform gives a single set of OpenRCX rules
(``rcx_patterns.rules``, one model with no maximum or minimum variant), and
the kit has no other extraction deck, so the three files hold the same
values. Sign-off's extraction gives short nets less capacitance than the
flow's own, which the views no longer use (run record "Hold ECO on the
release 1.0 layout"). The Liberty views are written from the SS and FF files,
so that the models and the parasitics describe the same wires. A chip with
corner rules of its own must extract the block again instead of scaling
these files.

The port budgets count from the clock arrival at a register near the mean of
the block's registers. The chip must clock the neighbouring registers at that
arrival, which is given in the table. The Liberty views carry the clock pins'
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. The
earliest sinks are the macro clock pins.

======  ============  ================================  ==================
Corner  Clock         Reference arrival, early to late  Liberty insertion
======  ============  ================================  ==================
SS      ``core_clk``  246.0 to 293.4 ps                 165.3 to 274.3 ps
SS      ``apb_clk``   52.5 to 64.6 ps                   39.6 to 43.6 ps
FF      ``core_clk``  147.9 to 173.9 ps                 98.8 to 167.4 ps
FF      ``apb_clk``   31.1 to 37.2 ps                   24.7 to 27.4 ps
======  ============  ================================  ==================

The reference registers are ``u_context.g_context[3].addressed_q[24]$_SDFF_PP0_``
for ``core_clk`` and ``u_apb.u_slave.prdata[11]$_DFFE_PP_`` for ``apb_clk``, as
the hand-off constraints name them. The arrivals include the
BUFx2_ASAP7_75t_R driver at the clock port and the 5% derates, on the
hand-off SPEF of the corner. They were measured by ``make
reference-arrivals`` on the build of release 1.7 (run record "Release 1.7");
on release 1.6 the table read 243.2 to 290.4 ps for ``core_clk`` at SS, at
``u_intake.g_beat_entry[0].sdat_beat[12]$_DFF_P_``, and on releases 1.4 and
1.5 227.6 to 273.2 ps, at ``u_intake.g_context[1].base[15]$_DFF_P_``. The constraints pick the
register at the mean arrival of each layout's tree, so a chip built against
an earlier release must take the new reference arrival. The Liberty figures
are the clock rise at the smallest input slew of the table.

The delay arcs of the Liberty views (clock to output) are written without
the block's 5% derate, whereas the setup and hold arcs include it. The chip
must apply its own derates to the block's delay arcs as to any other cell,
and must not derate its checks. The Liberty views describe the functional
mode, with ``scan_en`` and ``test_mode`` at 0, so they have no arc from
``core_rst_n``, ``apb_rst_n`` or ``test_mode`` to an output and no check on
``scan_en`` or ``test_mode``. The scan flops check ``scan_in`` against their
clock in either mode, so those checks stay. The Liberty views are written from the
constraints without the input driving cell, and they leave out the bounds on
the paths between ``apb_clk`` and ``core_clk``, which stay inside the block.
The macros have a typical-only Liberty view with a 10% derate, so the arcs
that pass through them in the block's Liberty views are estimates.

Timing models against the block
-------------------------------

``make check-views`` reads the LEF and each Liberty view, one corner a
session, into an integration top that holds the block as a macro with a top
port on each pin. Each input is driven by BUFx2_ASAP7_75t_R and each output
carries 5 fF. The budgets are those of the port timing table, with minimum
delays of zero. The neighbouring registers are on virtual clocks whose early
and late latency is the block's reference arrival at that corner. The top has
the block's clock uncertainty (40 ps setup, 8 ps hold) and 5% derates. The
block's own timing comes from the routed database with the corner's SPEF
and the block's constraints in the functional mode, in a session of its own.
Every arc of the model must lie on a path of the block between the same
ports in that mode. Every port of the ten
interfaces is compared for setup at SS and hold at FF, 2,036 ports in all.
Of these, 30 unread APB inputs and the four constant store byte enables have
no timed path, and they must have none through the model either. Every other
port must agree within 2 ps with the block's slack taken without the credit
described below.

The timing model writer leaves out Liberty arcs that start at an output
pin. The kit's full and half adders (FAx1 and HAxp5) have such arcs, from
CON to SN, and the block's own timing and sign-off follow them. The session
that writes each model therefore times every input once with these arcs and
once without, and moves each setup or hold check of an input by the slack
that the arcs take from it. It stops if an output's slack depends on them.
Without this step, an input whose worst path runs from an adder's carry to
its sum reads too good through the model (run record "Adder arcs in the
timing models").

The same check reads the abstract. All 1,473 north, 482 south and 121 west
pins lie on their edges, on M4 to M7, ``VDD`` and ``VSS`` each have 45 strap
pins on M8 and M9, and the obstructions cover M1 to M7. A copy of the
abstract with ``disp_valid`` moved to the south edge fails, and so does a
copy of the SS view with the setup arc of ``idx_valid`` made 30 ps longer
(by 30.09 ps). Copies of the SS view with a combinational arc from
``core_rst_n`` or from ``test_mode`` to ``disp_ready`` fail on that arc.

The table gives the worst port of each interface in the block's own timing,
with its slack there and through the model. Credit is the clock
reconvergence credit in the block's path.

=============  =========  ==========  ============  ==========  ==========  ============  ==========
Interface      Direction  SS setup,   SS credit     SS setup,   FF hold,    FF credit     FF hold,
                          block (ps)                model (ps)  block (ps)                model (ps)
=============  =========  ==========  ============  ==========  ==========  ============  ==========
dispatch       input      318.1       0             318.0       27.0        0             26.9
dispatch       output     80.5        14.1          65.8        59.1        8.2           50.6
index          input      211.2       0             211.2       25.7        0             25.6
index          output     93.2        14.1          78.4        61.7        8.2           53.2
store data     input      215.7       0             215.6       23.5        0             23.4
store data     output     81.1        14.1          66.5        76.8        13.1          63.4
writeback      input      75.3        0             75.3        24.3        0             24.2
writeback      output     420.2       22.2          397.8       37.5        8.3           29.3
completion     input      275.9       0             275.8       28.2        0             28.1
completion     output     351.5       22.2          329.1       58.8        8.2           50.5
load pipe 0    input      60.2        0             60.2        19.3        0             19.2
load pipe 0    output     285.0       14.1          270.7       55.4        8.2           47.0
load pipe 1    input      62.6        0             62.6        23.5        0             23.4
load pipe 1    output     276.8       14.1          262.6       46.0        8.2           37.7
store pipe     input      63.9        0             63.9        26.3        0             26.2
store pipe     output     162.9       14.1          148.5       38.9        8.2           30.7
fill           input      384.5       0             384.4       25.5        0             25.4
APB            input      4,601.7     0             4,601.8     7.6         0             7.4
APB            output     4,659.6     8.0           4,651.3     58.9        3.9           55.2
=============  =========  ==========  ============  ==========  ==========  ============  ==========

Inputs agree within 1.6 ps (``ld0_rsp_data`` and ``ld0_req_ready``, within
0.2 ps for the others). Outputs read up to 22 ps worse through the models
than in the block at SS, and 4 to 13 ps worse at FF. Once the credit is
taken off the block's figure, every port agrees within 1.59 ps. The
credit arises because the budgets count from a register inside the block,
whose clock shares the tree's trunk with the registers that drive the
outputs, and the block's own timing gives back the derate on that shared
part of the tree. A neighbour on the chip's tree shares only the path up to
the clock pin, so the model cannot give that credit, and the chip sees the
outputs that much later. The difference is on the safe side. On input paths
the block's timing gives no such credit. The results are from the build of
release 1.6 (run record "Release 1.6"), and the method from run record
"Hand-off views and the integration check". The table was not measured
again on release 1.7's new layout; there the view check finds every port
within 1.58 ps once the credit is off (run record "Release 1.7").

Spare cells and engineering changes
-----------------------------------

The layout carries 563 spare cells for metal-only changes: 37 islands of 15
cells (two each of INVx1, NAND2x1, NOR2x1, AOI21x1 and OAI21x1, and one each
of XOR2x1, BUFx2, SDFHx1, TIEHIx1 and TIELOx1), and a tie cell of the other
value beside each of the eight tie cells of the minor revision. They take
59.7 µm\ :sup:`2`, 0.86% of the placed cells of release 1.7. Releases 1.3 to
1.7 keep release 1.2's 32 islands and revision spares where release 1.2
placed them, and use none; release 1.7 adds five islands on the grid for the
larger logic of revision 1.3. An island stands beside
the port registers of each interface, amid the ``apb_clk`` registers and at
the south mouth of each macro channel, and the rest are spread over the core
by cell density. The Specification, section Spare cells, gives the rule and
the checks that hold it.

Every spare is named ``spare_<island>_<kind><n>`` (``spare_revision_<N>``
beside the revision ties). Its inputs are tied to the island's TIELOx1 and
its outputs are open. The spare flops are off the scan chains and hang on
the ``core_clk`` tree, so a change that takes one needs no clock wiring, and
the flow's constraint check, which reports a flop with a tied clock as
unclocked, needs no exception. Spares and revision ties are fixed where placement put
them, so the clock tree, repair and routing never move or resize them. A metal-only change takes a spare by cutting its inputs
from the tie net and wiring it in on the routing layers alone.

The minor revision in ``ID`` (0x00C) reads 3 in releases 1.6 and 1.7. Each of its
eight bits is driven by a tie cell of its own, whose net reaches nothing but
that bit's read logic (``make check-revision-ties`` checks it on the final
netlist). Moving a bit's readers to the spare tie beside it changes the bit
without new base layers.

The block's engineering changes run as a stage of the flow on the routed
database. ``flow/eco.tcl`` is the stage and ``flow/celestite_gsu/eco.tcl``
holds this block's change. ``make eco`` runs it:

#. A run of sign-off's parasitics check extracts the routed layout
   (``6_final``). The stage reads its SPEF of each corner, reads the
   constraints again so that the port budgets count from the register that
   sign-off uses, and stops unless its hold slack at FF is within 1 ps of
   sign-off's on the 50 worst endpoints.
#. Fill is removed, every placed cell is locked, and the block's change is
   applied. Only new and resized cells are legalized, and the nets whose pins
   changed lose their wires and are routed again, first globally and then in
   detail.
#. Fill goes back, the supplies are connected, and ``7_eco`` is written as
   a database, DEF, netlist and SDC. ``reports/eco_figures.rpt`` counts the
   cells added and resized, the nets rerouted and the stage's run time.

Views, sign-off, the own checks and ``make handoff`` read ``7_eco`` when the
block has a change file. Release 1.7 is a new layout of logic revision 1.3
on release 1.2's floorplan. Sign-off's ``[frozen]`` check compares its
``7_eco`` with release 1.6's final layout, which ``make previous-release``
rebuilds from its commit, and checks that the pins, their order and the
outline are unchanged. ``make compare-lef`` holds the hand-off LEF to
release 1.6's, and ``make check-spares-kept`` every spare cell of release
1.6 to its place. Each earlier release was compared with the one before it
in the same way; release 1.5, which kept release 1.4's logic and layout
byte for byte, was compared with release 1.4's routed layout before fill,
since ``[frozen]`` refuses a start equal to the layout it judges. Releases
1.1 and 1.2 compared ``7_eco`` with their own routed layout before fill and
also kept the logic, the placement and the clock tree.

The change lifts every end at FF to +6 ps on sign-off's parasitics (+5 ps,
and the 1 ps that the stage accepts against sign-off). On the release 1.1
layout, whose stages repaired hold with a 10 ps margin, it added 19 buffers
and rerouted 38 nets, and hold at FF went from +7.5 to +10.1 ps with setup
unchanged. On the release 1.2 layout every end already had +7.4 ps or more,
and the change added nothing, and so on the release 1.3 layout (+8.2 ps)
and the release 1.4 layout (+7.0 ps).

Power and IR
------------

Power is taken from gate-level activity of the testbench runs named in the
table, on the routed netlist with extracted parasitics, at the
specification's slow corner (SS, 0.63 V, 100 C) and at typical. The ratios
are judged at SS. Full load is the sustained workload with eight contexts and
both load pipes and the store pipe busy. Macro figures rest on the macros'
typical-only Liberty view and are estimates.

================================  ========  ==========================  ==========  ==========
Figure                            Run       Limit                       SS          Typical
================================  ========  ==========================  ==========  ==========
Full-load standard-cell power     workload                              11.93 mW    14.87 mW
Idle standard-cell power          idle      15% of full load at SS      0.63 mW     0.54 mW
                                                                        (5.3%)      (3.7%)
Partial-load standard-cell power  partial   40% of full load at SS      3.25 mW     3.87 mW
                                            (one context, load pipe 1   (27.3%)     (26.1%)
                                            disabled)
Macro power at full load          workload  at least 1.5 mW a macro at  21.80 mW    21.80 mW
                                            one access a cycle
Static IR drop, VDD and VSS       sign-off  15.1 mV (2.4% of 0.63 V)    --          11.8 and
                                  ir                                                12.4 mV
================================  ========  ==========================  ==========  ==========

The figures are from run record "Release run of release 1.4": the own power
check and sign-off's ir check on the release build. The macros' power is the same at both corners, because
their only view is typical.

The grid is fed from bumps on M9 at a 50 µm pitch, with ``VDD`` and ``VSS``
alternating in a checkerboard, so each rail has one bump per 5,000
µm\ :sup:`2`. The LEF gives both rails as pins on every M8 and M9 strap, and
the chip's bumps must land on the M9 straps. The IR figure is sign-off's
static drop at full-load power, taken at the typical corner against its
0.70 V supply, with the bump array at the alignment that gives the highest
drop (three bumps per rail, array origin at x = 40 µm and y = 30 µm from the
core's corner). The typical corner draws more current than SS, so its drop
in millivolts is compared with the limit of 2.4% of 0.63 V, which is
15.1 mV. The 3% limit at 1.25 times full load is the block's share from the
bumps to the cells. Drop in the package and bumps comes on top of it.

What rests on estimates
-----------------------

- The macros have only a typical timing and power view. The flow and
  sign-off use it at every corner with a 10% derate, so paths through the
  macros, macro power and the IR figures that include it are estimates.
- The kit has no LVS deck and no antenna rules. Sign-off's LVS traces the
  GDS's metal to the cells' pins, and no antenna check was made.
- Sign-off's DRC ran the kit's deck on a sample of the die's windows
  (44 of 216 windows), leaving out the rules that stock blocks also break.
- Both SPEF files rest on the kit's single set of extraction rules.
