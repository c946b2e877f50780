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

All views are built from the routed database by ``make views``. Each view
also has its own target.

==================  ================  ============================================
View                Target            Contents
==================  ================  ============================================
Routed database     ``make finish``   Placed, routed and filled design
GDS                 ``make gds``      Merged layout with the standard cells and
                                      macros
LEF abstract        ``make lef``      Outline, signal pins on M4 to M7, supply
                                      pins on M9, blockages on M1 to M9
Liberty, SS and FF  ``make lib``      Timing model of the ports, one per corner,
                                      written from the routed design
Netlist             ``make netlist``  Routed Verilog netlist with the scan chains
SPEF                ``make spef``     Extracted parasitics
SDC                 ``make sdc``      Constraints of the functional and shift
                                      modes
==================  ================  ============================================

The macros have a typical-only Liberty view with a 10% derate, so the arcs
that pass through them in the block's Liberty views are estimates. The
Liberty views are written from the constraints without the input driving
cell, and they leave out the bounds on the paths between ``apb_clk`` and
``core_clk``, which stay inside the block.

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
