Celestite-GSU integration notes
===============================

Celestite-GSU is a flat hard block of 173.7 x 117.7 µm with eight SRAM
macros inside. Vector dispatch and the register file connect on the north
edge, the load-store unit's two load pipes, store pipe and fill port on the
south edge, and APB, clocks, resets and scan on the west edge. The ports and
registers are specified in the Interface specification. These notes give
what the chip must provide and what it receives.

Clocks and resets
-----------------

=============  ==========  ==========  ===============================================
Clock          Period      Shift mode  Notes
=============  ==========  ==========  ===============================================
``core_clk``   1.25 ns     10 ns       Enters at the middle of the west edge. Every
                                       port except APB is on it.
``apb_clk``    10 ns       10 ns       Asynchronous to ``core_clk``. APB ports only.
=============  ==========  ==========  ===============================================

The insertion delay of ``core_clk`` inside the block is at most 350 ps at
the slow corner in every mode, so that the chip can balance it with the
register file and the load-store unit. The macro clock pins are tapped about
75 ps ahead of the registers on purpose, and the Liberty views include this.

Both resets are active low and may be asserted at any time, asynchronously
and in any order. Each enters a synchronizer in its own domain, so assertion
and release take effect two to four edges of that domain's clock after the
pin. The functional flops reset synchronously, so a reset must stay asserted
for at least four edges of its own clock, with that clock running. ``test_mode`` is held at 0 in functional mode.
At 1 it bypasses the synchronizers so that a tester drives the domain
resets directly.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Reset alone
     - Effect
   * - ``core_rst_n``
     - Clears every context, the intake queues, the replay queue, the
       configuration (``CTRL`` returns to 0x0000000F) and the counters.
       Readies on ``core_clk`` are low throughout. After release the block
       sends a squash from element 0 for each context, one per cycle, and
       holds ``disp_ready``, ``idx_ready`` and ``sdat_ready`` low for 16
       cycles. Responses to requests sent before the reset are dropped. APB
       accesses during the reset end with ``apb_pslverr``.
   * - ``apb_rst_n``
     - Returns the APB side of the bridge to idle. Configuration and
       counters are kept. A write in progress may or may not take effect.

An op whose completion report had not been taken when a core reset began is
lost. Its stores are discarded by the squashes, and dispatch sends it again
from its start element. A gather whose beats were partly taken before the
reset is written again in full.

Port timing
-----------

Every input goes to a register at the boundary and every output comes from a
register. A ready leaves through one AND gate with the domain reset. The
budgets below are the time outside the block, counted from the mean clock
arrival at the block's registers. The driver assumed at every input is
BUFx2_ASAP7_75t_R and the load at every output is 5 fF. Minimum delays are
zero at every port.

======================================================  =========  ===============  =============
Ports                                                   Clock      Budget           Edge
======================================================  =========  ===============  =============
``disp_*``, ``idx_*``, ``sdat_*``, ``wb_*``, ``cmp_*``  core_clk   500 ps           north
``ld0_*``, ``ld1_*``, ``st_*``                          core_clk   560 ps           south
``fill_*``                                              core_clk   560 ps           south, middle
``apb_p*``                                              apb_clk    5 ns             west
``scan_in``, ``scan_out``, ``scan_en``                  both       shift mode only  west
======================================================  =========  ===============  =============

The chip's tree must deliver ``core_clk`` to the neighbours' registers at the
block's mean arrival, which is at most 350 ps after the clock port. Hold at
the boundary is judged with the FF Liberty view. The north edge carries
1,473 pins on M5 and M7 and the south edge 482 on M5, and the chip's routes
meet them on those layers.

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

``ldN_req_ready`` and ``st_req_ready`` may be held low at any time. A store
request may be withdrawn without a transfer when its context faults below it.

Dispatch and register file
--------------------------

Dispatch must do the following.

- Send a descriptor before any of its beats, and never hold a descriptor back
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
hold ``wb_ready`` low. ``cmp_ready`` may also be held low. While it is low the
context stays busy.

APB
---

An access crosses to ``core_clk`` and back through two-flop synchronizers in
a four-phase handshake, and completes after about four to six ``apb_clk``
cycles. A pipe enable written while contexts are active takes effect when no
context is active. To change the enables under traffic, clear the block
enable (``CTRL[0]``), wait until ``STATUS[0]`` reads 0, write the pipe
enables and set the block enable again. ``STATUS[3:1]`` gives the enables in
effect.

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

=================================  ======================  =====================================================
File                               Target                  Contents
=================================  ======================  =====================================================
``celestite_gsu.odb``              ``make finish``         Placed, routed and filled design
``celestite_gsu.gds``              ``make gds``            Merged layout, with every standard cell, fill cell
                                                           and macro kept as an instance of its master. The
                                                           macro cells are empty, since the kit has no layout
                                                           for them.
``celestite_gsu.lef``              ``make lef``            Outline of 173.718 x 117.720 µm, signal pins on their
                                                           edges on M4 to M7, ``VDD`` and ``VSS`` pins on every
                                                           M8 and M9 strap, obstructions over the whole outline
                                                           on M1 to M7
``celestite_gsu_ss.lib``,          ``make lib``            Timing model of the ports at SS (0.63 V, 100 C) and
``celestite_gsu_ff.lib``                                   FF, each written in a session of its own: setup,
                                                           hold and clock-to-output arcs, and the insertion
                                                           delay of each clock pin
``celestite_gsu.v``                ``make netlist``        Routed netlist with the scan chains, without fill
``celestite_gsu_slow.spef``,       ``make spef``           Parasitics for the slow and the fast corner
``celestite_gsu_fast.spef``
``celestite_gsu_func.sdc``,        ``make sdc``            Constraints of the functional and shift modes, with
``celestite_gsu_shift.sdc``                                the reference registers of the port budgets resolved
``celestite_gsu_power.rpt``        ``make check-power``    Standard-cell and macro power of the full-load, idle
                                                           and partial-load runs at typical and at SS
``celestite_gsu_ir.rpt``,          ``make ir-map``         Static drop of each rail at full load, as a report
``celestite_gsu_ir_VDD.png``,                              and a map, at the bump alignment of record
``celestite_gsu_ir_VSS.png``
``celestite_gsu_views_check.rpt``  ``make check-views``    Results of the view check
=================================  ======================  =====================================================

Sign-off times the slow corner with maximum RC and the fast corner with
minimum RC. The ASAP7 platform gives a single set of OpenRCX rules
(``rcx_patterns.rules``, one model with no maximum or minimum variant), and
the kit has no other extraction deck. Both SPEF files are therefore extracted
from those nominal rules, the slow one in the SS session and the fast one in
the FF session, and they differ only in the last digit of a few coupling
capacitances. Sign-off extracts in the same way. A chip with corner rules of
its own must extract the block again instead of scaling these files.

The port budgets count from the clock arrival at a register near the mean of
the block's registers. The chip must clock the neighbouring registers at that
arrival, which is given in the table. The Liberty views carry the clock pins'
insertion delay as ``min_clock_tree_path`` and ``max_clock_tree_path``. The
earliest sinks are the macro clock pins.

======  ============  ================================  ==================
Corner  Clock         Reference arrival, early to late  Liberty insertion
======  ============  ================================  ==================
SS      ``core_clk``  241 to 288 ps                     141 to 272 ps
SS      ``apb_clk``   50 to 62 ps
FF      ``core_clk``  147 to 174 ps                     88 to 167 ps
FF      ``apb_clk``   30 to 36 ps
======  ============  ================================  ==================

The arrivals include the BUFx2_ASAP7_75t_R driver at the clock port and the
5% derates. The Liberty figures are the ``core_clk`` rise at zero input slew.

The delay arcs of the Liberty views (clock to output) are written without
the block's 5% derate, whereas the setup and hold arcs include it. The chip
must apply its own derates to the block's delay arcs as to any other cell,
and must not derate its checks. The Liberty views are written from the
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
and the block's constraints, in a session of its own. Every port of the ten
interfaces is compared for setup at SS and hold at FF, 2,036 ports in all.
Of these, 30 unread APB inputs and the four constant store byte enables have
no timed path, and they must have none through the model either. Every other
port must agree within 2 ps with the block's slack taken without the credit
described below.

The same check reads the abstract. All 1,473 north, 482 south and 121 west
pins lie on their edges, on M4 to M7, ``VDD`` and ``VSS`` each have 45 strap
pins on M8 and M9, and the obstructions cover M1 to M7. A copy of the
abstract with ``disp_valid`` moved to the south edge fails, and so does a
copy of the SS view with the setup arc of ``idx_valid`` made 30 ps longer
(by 30.09 ps).

The table gives the worst port of each interface in the block's own timing,
with its slack there and through the model. Credit is the clock
reconvergence credit in the block's path.

=============  =========  ==========  ============  ==========  ==========  ============  ==========
Interface      Direction  SS setup,   SS credit     SS setup,   FF hold,    FF credit     FF hold,
                          block (ps)                model (ps)  block (ps)                model (ps)
=============  =========  ==========  ============  ==========  ==========  ============  ==========
dispatch       input      265.2       0             265.1       12.4        0             12.4
dispatch       output     138.9       14.3          123.9       102.0       8.4           93.5
index          input      273.6       0             273.5       6.5         0             6.4
index          output     142.0       14.3          127.6       70.8        8.4           62.1
store data     input      280.6       0             280.5       15.0        0             15.0
store data     output     140.3       14.3          125.2       97.5        8.4           89.0
writeback      input      58.8        0             58.7        23.1        0             23.0
writeback      output     388.3       14.3          373.4       45.0        8.4           36.6
completion     input      148.7       0             148.6       45.2        0             45.2
completion     output     247.8       14.3          233.2       104.5       8.4           96.0
load pipe 0    input      70.3        0             70.2        13.1        0             13.1
load pipe 0    output     387.5       14.3          373.0       46.7        8.4           38.1
load pipe 1    input      100.2       0             100.2       11.6        0             11.6
load pipe 1    output     309.1       14.3          294.6       57.0        8.4           48.5
store pipe     input      56.5        0             56.4        12.8        0             12.8
store pipe     output     302.9       14.3          288.0       36.6        8.4           28.3
fill           input      429.8       0             429.7       14.2        0             14.2
APB            input      4,609.1     0             4,609.0     10.0        0             9.9
APB            output     3,808.3     0             3,808.0     55.6        3.6           52.1
=============  =========  ==========  ============  ==========  ==========  ============  ==========

Inputs agree within 0.3 ps. Outputs read up to 20 ps worse through the
models than in the block at SS, and 3 to 12 ps worse at FF. Once the credit
is taken off the block's figure, every port agrees within 0.84 ps. The
credit arises because the budgets count from a register inside the block,
whose clock shares the tree's trunk with the registers that drive the
outputs, and the block's own timing gives back the derate on that shared
part of the tree. A neighbour on the chip's tree shares only the path up to
the clock pin, so the model cannot give that credit, and the chip sees the
outputs that much later. The difference is on the safe side. On input paths
the block's timing gives no such credit. The results are from run record
"Hand-off views and the integration check".

Power and IR
------------

Power is taken at the typical corner from gate-level activity of the
testbench runs named in the table, on the routed netlist with extracted
parasitics. Full load is the sustained workload with eight contexts and both
load pipes and the store pipe busy. IR drop is the static drop of sign-off at
full-load power, with the bumps at the alignment that gives the highest drop.
The results are from the routed design at the RTL freeze (run record "Whole
sign-off run at the RTL freeze"). Macro figures rest on the macros'
typical-only Liberty view and are estimates.

================================  ===========  ====================================  ===================
Figure                            Run          Limit                                 Result
================================  ===========  ====================================  ===================
Full-load standard-cell power     workload                                           15.07 mW
Macro power at full load          workload     at least 1.5 mW a macro at one        21.9 mW (2.7 mW a
                                               access a cycle                        macro)
Idle standard-cell power          idle         15% of full load                      0.47 mW (3.1%)
Partial-load standard-cell power  partial      40% of full load (one context, load   3.84 mW (25.5%)
                                               pipe 1 disabled)
Static IR drop, VDD and VSS       sign-off ir  2.4% at full load (3% at 1.25 times   1.54% and 1.68%
                                               full load)
================================  ===========  ====================================  ===================

The full-load IR map is the sign-off run's voltage at every grid node of each rail, which ``make ir-map`` copies into the views after ``make signoff``. The 3% limit is the
block's share from the bumps to the cells. Drop in the package and bumps
comes on top of it.
