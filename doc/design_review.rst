Celestite-GSU design review
===========================

The plan was reviewed before any design work, from the requirements and the
plan alone, by reviewers who had no part in it. They worked concrete cases
through the plan, recomputed its budgets and reported only faults they could
show with a failing case. The plan was then fixed. A second review of the
fixed plan, again from the requirements and the plan alone, gave six further
cases, which are settled in the Interface specification. One more fault was
found while the interface was written.

Severity is high where the case gives a wrong result, loses a request or
hangs, and medium where it misses a budget or leaves a requirement that cannot
be tested. The last column names the testbench run, script, sign-off check or
model that covers the case.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - P1
     - A load held a replay entry from select to answer, about 12 cycles, so
       two pipes at full rate needed 24 entries. At a depth of 16 a
       32-element gather with all hits took 20 cycles instead of 16.
     - high
     - Loads reserve no entry. A miss answer that finds the queue full is
       handled as a retry.
     - throughput (``gather_issue_cycles`` ≤ 16), qfull
   * - P2
     - The load response carried only the tag. The element's address was
       only in its address bank, whose read port the select uses every
       cycle, and reading it back delayed allocation beyond the fill
       history.
     - high
     - The miss answer carries the missed line. The replay entry keeps the
       line and the tag, and the reissue reads the address bank through the
       select stage.
     - protocol models, fills
   * - P3
     - An 8-byte element at 0x...103C spans two lines. With the first line
       resident and the second missing, an entry keyed on the element's own
       line never matched the fill of the second, and the context hung.
     - high
     - The entry waits on the line named by the miss answer. A later miss
       on the other line parks the element again.
     - crossing
   * - P4
     - A miss answer and the fill of its line were registered at the same
       edge. The CAM held no entry yet and the 8-cycle history did not yet
       hold the fill. A fill at the request's own edge had already left an
       8-cycle window.
     - high
     - A 12-cycle fill history, which covers the request's round trip to
       allocation, and a compare with the fill registered in the allocation
       cycle.
     - protocol models, fills
   * - P5
     - A gather on context 0 and a scatter on context 1 both needed address
       bank 0 in one cycle, and the plan gave the banks' read ports to the
       load pipes only.
     - high
     - Joint select. The store pipe claims its bank a cycle ahead, and each
       load pipe takes the lowest eligible element in an unclaimed bank.
     - mixed, throughput
   * - P6
     - Each gather's writeback took all four data-bank read ports for 8 of
       every 16 cycles. At full load the store pipe ran at half rate, or
       writeback starved.
     - medium
     - Store data is read a row at a time into a two-row buffer, which
       takes the read ports one cycle in four (64-bit) or one in eight
       (32-bit).
     - workload (store-pipe use)
   * - P7
     - With 32-bit elements, lanes on elements 0 to 3 wrote address banks 0,
       1, 0, 1, so address generation gave two elements a cycle, below the
       three that full load takes.
     - medium
     - A fixed lane order per element width, with lane *i* writing bank *i*,
       and an assertion that the four banks of a cycle differ.
     - lane assertion, workload and throughput with 32-bit elements
   * - P8
     - Store 10 of a scatter faulted at cycle 21, when stores 11 to 22 had
       already been sent or answered done.
     - high
     - The load-store unit commits a context's stores only at its taken
       completion report and discards those at or above a squash. A store
       at or above the fault that has not been taken is withdrawn, and the
       squash goes in order with the requests.
     - faults (the load-store model checks memory after completion)
   * - P9
     - ``core_rst_n`` fell just before an edge. The registered
       ``disp_ready`` stayed high, dispatch counted the op as taken, and the
       descriptor register was reset at the same edge.
     - medium
     - Every ready, and ``apb_pready``, is gated by its domain reset.
     - core_reset, apb_reset
   * - P10
     - Trunk, unit gate, bank gate and a register-level gate with their
       buffers came to about 390 ps at the slow corner with RVT clock cells,
       over the 350 ps cap.
     - medium
     - At most two gates from the clock port to any sink, LVT clock cells,
       and a stage budget of 335 ps.
     - insertion-delay script, both modes
   * - P11
     - VDD and VSS were each placed on a 50 µm grid, offset by 25 µm. A
       50 µm array shared by both rails has half as many bumps per rail,
       which roughly doubles the drop.
     - high
     - A 50 µm checkerboard, analysed at the alignment with the highest
       drop, and macro power of at least 1.5 mW at one access a cycle.
     - sign-off ir
   * - P12
     - With the load pipe fixed by element number, a gather on one context
       with load pipe 1 idle never completed. A mask stand-in ran the
       per-op units at full-load rate instead.
     - medium
     - Per-pipe enables in ``CTRL``. With one load pipe enabled, every load
       goes to it.
     - partial, power-ratio script
   * - P13
     - The floorplan put output registers in the macro channels, which made
       the last return to the first writeback beat six cycles, with no
       margin.
     - medium
     - Only input registers in the channels. Macro outputs go straight to
       the beat and request registers, which gives five stages.
     - throughput (``wb_latency_cycles`` ≤ 6)

Lesser points were also taken into the plan:

- The APB bridge uses a four-phase handshake with each side resetting to
  idle, because a toggle handshake turned an APB reset alone into a phantom
  write.
- Functional clock gates are enabled in reset.
- A replay entry is freed when it is reissued.
- The power ratios are taken at the typical corner.
- The macros' hold is 55 ps after the derate.

Points that the review left to the design are settled as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Point
     - Settled in
   * - Pin layers for the dense north-east edge
     - M5 and M7, 55% full (the Specification, section Pins against the
       edges)
   * - M5 straps over the macro band against north-south nets
     - Straps at the pitch the IR budget needs (the Specification, section
       Floorplan)
   * - Skid buffers behind registered readies
     - A four-entry request queue per pipe (the Specification, section
       Element pipeline)
   * - Two squashes due in one cycle
     - The lower context first, the other in the next cycle (the Interface
       specification, section Store pipe)
   * - Core height on a whole number of rows
     - 408 rows, 110.16 µm (the Specification, section Floorplan)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - S1
     - A gather whose only active element hit at once completed while its
       last index beats still waited in the intake FIFO. Dispatch sent the
       context's next op, and the old beats were taken as the new op's.
     - high
     - An op completes, and its context is free, only after its four index
       beats and, for a scatter, its four store-data beats have been taken.
     - faults, protocol models
   * - S2
     - Scatter A on context 0 completed with a fault and its report waited
       behind a gather's writeback. The store pipe went on to scatter B on
       context 1, which overlapped A, and B's report was taken first. The
       load-store unit then made A's stores visible last, so at a shared
       address A's value, not the later B's, was final.
     - high
     - Scatter completion reports leave in scatter dispatch order, and
       stores become visible at the taken report.
     - mixed, protocol models
   * - S3
     - A core reset in mid-scatter left the load-store unit holding that
       scatter's stores, and the context's next report committed them. A
       response to a request from before the reset arrived after a new op
       had started on its context and marked a new element done.
     - high
     - After release the block squashes element 0 of all eight contexts and
       holds its intake readies low for 16 cycles.
     - core_reset
   * - S4
     - With both load pipes disabled, a gather stayed active waiting for a
       pipe. Enabling one was deferred until no context was active, which
       never came.
     - medium
     - A change takes effect when no context is active, or at once for a
       kind (load, store) with no pipe enabled in effect.
     - registers, partial
   * - S5
     - A gather on context 2 and a scatter on context 3 met on one address.
       The load could be answered before or after the store became visible,
       and the plan gave no rule, so no test could check the loaded value.
     - medium
     - None in the block. The order is free by specification, and dispatch
       must hold back an op that may overlap an active op of the other
       kind.
     - mixed (its dispatch model holds back overlapping ops)
   * - S6
     - The plan did not say which synchronizer stage drives the resets,
       the clock-gate overrides and the ready gating. Driven from an
       asynchronously asserted stage, a ready fell between edges while the
       state it guarded ran on for a cycle.
     - medium
     - Two stages with asynchronous assertion, then two plain flops. The
       last flop drives the synchronous resets, the clock-gate overrides and
       the ready gating, so neighbours see only synchronous changes two to
       four edges after the pin.
     - core_reset, apb_reset

Interface
---------

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - I1
     - The plan's load request carried no element size. A 4-byte element at
       0x...103C lies in one line and an 8-byte element there spans two, so a
       load pipe could not tell which bytes to return or whether a second
       line was needed.
     - high
     - ``ldN_req_wide`` gives the element size with every load request.
     - crossing, workload with 32-bit elements

Protocol models
---------------

M1 was found by the message model against the Interface specification as it
was first written. M2 to M4 are rules that the specification had left
unstated. The models with each rule switched off give the failing case shown,
and the Protocol models document gives the traces.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - M1
     - A scatter on context 0 has elements 0 and 1 on one address. The store
       of element 0 is taken, element 1 is offered while ``st_req_ready`` is
       low, and element 0 is then answered with a fault. The handshake rule
       kept element 1 valid until taken, which sent a store above the fault
       element after its squash.
     - high
     - A store request at or above a new fault element is withdrawn, as a
       stated exception to the handshake rule, and the squash follows.
     - faults (``store_offer_at_fault``). The message model holds the other
       order, a store kept valid until taken (Protocol models, Findings),
       so it does not cover the withdrawal of stores.
   * - M2
     - A faulted scatter's squash slipped a cycle behind a lower context's
       squash, while its completion report was already due. The report
       reached the load-store unit before the squash and committed a store
       above the fault element.
     - high
     - A faulted scatter's report is presented only after its squash has
       been sent.
     - faults (``squash_before_report``), message model
   * - M3
     - A context faulted below a load that was still in flight, reported,
       and was restarted. The answer of the old load then arrived and marked
       an element of the new op done.
     - high
     - The report waits for every answer of the op, including the answers
       that are dropped.
     - faults (``fault_below_inflight_load``), message model
   * - M4
     - A fill arrived at the edge of the request and its miss answer came
       eight cycles later. A history shorter than the answer time plus the
       stages up to allocation had already lost the fill, and the entry
       never woke.
     - high
     - Twelve entries of history plus the fill registered in the allocation
       cycle, against at most ten edges from the request to allocation.
     - fills (``fill_at_request_edge``), pipeline model

Verification and sign-off
-------------------------

These faults were found after the RTL was written, by the testbench and by
the sign-off checks. Each changed a rule of the specification or the design,
and the same table records them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - V1
     - Six contexts gathered with misses while the replay queue was full.
       Their misses came back as retries and their elements were at once
       eligible again, so they took every load slot, and an all-hit gather
       on context 6 waited about 700 cycles for the first fill. Hit
       throughput then depended on the queue after all.
     - high
     - A context whose miss finds the queue full gives way in the context
       choice until an entry is freed.
     - qfull
   * - V2
     - A scatter on context 1 sent the store data of the previous scatter on
       that context, because a row of the store-data buffer matched on
       context and row alone and was never emptied.
     - high
     - The buffer is cleared whenever the store pipe has no next element.
     - workload (seed 7 in the sweep), mixed
   * - V3
     - Under the sustained workload the store pipe carried only 0.63
       requests a cycle, because store-data rows were read only while
       writeback was idle and the two-row buffer ran dry in every gather's
       eight beats.
     - medium
     - Store-data rows go ahead of writeback's later reads on the data-bank
       read ports, and a read is made only when the writeback row on the
       macro output can move on.
     - workload (store rate printed)
   * - V4
     - Synthesis built the ``test_mode`` bypass of each reset synchronizer
       with a consensus term, so the raw reset pin reached every synchronous
       reset with ``test_mode`` held low (2,991 unlisted crossings).
     - high
     - The bypass is an inverter and an AND-OR cell kept as written.
     - sign-off crossings
   * - V5
     - The first routed design spent 16.1% of full-load power at idle and
       64.7% at partial load, mostly in flop clock pins of units that had no
       gate or a gate that opened for any active context.
     - medium
     - Gates at unit and bank level where flops have nothing to load, never
       more than two in series.
     - own power check
   * - V6
     - At many alignments of the bump checkerboard a rail's M9 straps, 25 µm
       apart, lay outside every 16 µm pad of that rail, and the worst drop
       was 6.5% at full load.
     - high
     - M7, M8 and M9 straps of each rail at 6.25 µm.
     - own IR sweep, sign-off ir

Release 1.0 review
------------------

The release 1.0 review of the block raised one case, which release 1.1 fixes.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Release 1.0 has no revision register. After a metal-only change,
       software cannot tell which revision of the block it runs on.
     - medium
     - ``ID`` at 0x00C. Each minor revision bit comes from a separate tie
       cell, with a spare tie of the other value placed beside it.
     - registers, spare ties of the layout flow

Release 1.2 RTL read
--------------------

A read of release 1.2's RTL against the Interface specification found four
faults at the ports, which release 1.3 fixes in the logic. Each case failed
in the testbench before its fix (run record "Interface faults of release
1.2"), and the faults planted in the fixed logic are caught by the same runs.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - F1
     - A 64-bit gather on context 0 with both load pipes. ld0 holds elements
       8, 9, 12 and 13 in its request and skid registers with
       ``ld0_req_ready`` low, ld1 answers element 2 with a fault at edge F,
       and ``ld0_req_ready`` stays low to F+12. Elements 8 to 13 are sent at
       F+13 to F+16, past the seventh edge that the interface allows.
     - high
     - Loads at or above a known fault are withdrawn from the load queues,
       whatever the ready does, and released from the context's count of
       requests in flight. Selection stops from the cycle the fault element
       is set.
     - faults (every load offered after a fault, stalled load pipes,
       ``fault_behind_stalled_load``); both protocol models (Protocol
       models, Faults and withdrawal)
   * - F2
     - A gather on context 0 completes and ``wb_ready`` is held low for four
       or more cycles, while scatters on contexts 1 and 2 have all their
       beats in and ``st_req_ready`` is high. Context 2's first store waits
       for ``wb_ready`` (31 edges in the test), and stores inside a scatter
       stop at each row boundary.
     - medium
     - A store-data row read no longer waits for room behind a held
       writeback row. The writeback row that it pushes off the macro output
       is read again.
     - throughput (``scatter_chain_beside_writeback``,
       ``store_gap_cycles``)
   * - F3
     - A 64-bit gather with mask all ones, start 0, base 0 and index elements
       3 and 20 both -8. ``CNT_FAULT`` reads 1, where both address faults
       count. Elements 3 and 4 count 2, and 3 and 8 count 1, so the count
       depends on timing.
     - medium
     - Address faults count against the op's elements not yet done, which
       the fault element does not cut, so every active element's address
       fault counts once.
     - faults (``address_fault_count``, every counter after each group)
   * - F4
     - Gathers keep finishing on low contexts while context 7 has
       completed. Writeback picks the lowest completed context, so context 7
       waited 1,522 cycles in the test.
     - medium
     - Round-robin pick, from the context above the one served last.
       Scatters still take part only in dispatch order.
     - throughput (``writeback_rotation``, ``writeback_wait_cycles``)

Release 1.3 logic read
----------------------

A read of the logic that release 1.3 changed (rows F1 to F4) found three
further points. None of them changes the synthesized logic. Two correct the
documents to the logic as built, and one replaces an assertion that could
not fire.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R13a
     - ld0 holds a context 1 load in its request register and context 0's
       elements 8, 9 and 12 in its skid registers, with ``ld0_req_ready``
       low, and ld1 answers context 0's element 2 with a fault. The
       Specification withdrew every load at or above the fault in the
       request and skid registers at the next edge, but a skid entry is
       compared only as it moves into the request register. None of the
       three is offered, yet context 0's report waits until ld0 takes the
       context 1 load.
     - medium
     - None in the logic. The Specification (Faults and restart) and the
       integration notes describe the withdrawal as built and give this
       case. A skid entry at or above the fault is withdrawn, never
       presented, at the edge at which it would enter the request register,
       and the context's report waits for it.
     - No testbench run holds another context's load ahead of the
       withdrawn ones. faults (``fault_behind_stalled_load``) covers a
       request register at or above the fault. The message model reaches
       the case as a cover property (Protocol models, Faults and
       withdrawal).
   * - R13b
     - The writeback assertion "writeback skid overrun" looks for a skid
       load into a full skid that does not empty at the same edge. A skid
       load now requires a skid that is free or empties at that edge, so
       the assertion cannot fire. A writeback read that lands while the
       beat, the skid and the macro output all hold rows and none moves on
       goes unchecked, and that read would lose a row.
     - medium
     - The assertion "writeback read onto a held row" fires when a
       writeback read lands while all three hold rows and the beat is not
       taken. It adds no logic.
     - faults (``writeback_read_no_room``, a read made with no room, fails
       the workload, throughput and core_reset runs on this assertion)
   * - R13c
     - The Interface specification's opening paragraph gave a store's
       withdrawal as the only exception to valid stability besides reset,
       while the Specification (Faults and restart) withdraws loads too. A
       check of valid stability on ``ldN_req`` written from that paragraph
       fails at every withdrawn load.
     - medium
     - The opening paragraph names the withdrawal of a load or a store at
       or above a new fault element, the section Load pipes states it for
       loads, and the section Faults and restart gives it as built.
     - Documents only

Release 1.4 read
----------------

A read of release 1.4's verification and flow found the points below. None
of them changes the synthesized logic. R14c and R14d came from the core_reset
run in the four-state simulator, which failed where the sign-off simulator
passed, and R14e from the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R14a
     - The threshold recovery (``flow/recover.tcl``) keeps a swap of a
       low-threshold cell for its regular-threshold twin on total and worst
       negative setup slack alone. The twin drives more weakly, so its
       output slew and load are judged only by later stages and by
       sign-off, and a swap could leave a pin violated or close to its
       limit.
     - medium
     - None in the flow. On the release 1.4 build the outputs of the
       recovered cells were measured at each stage (run record "Release
       1.5"). None is violated or within 10% of its slew or load limit. The
       closest are port buffers, at 17.1% of the 320 ps slew limit after the
       tree stage, and every load slack is at least 49% of its limit. The
       recovery would have had to reject a swap in either case, and has no
       such case to reject.
     - ``make recovered-limits`` on a finished build (a build without its
       stage databases fails)
   * - R14b
     - Three makes started at once in one build folder, for the
       measurements of release 1.4, each rewrote the stage stamps. Two
       stopped and one ran synthesis again. It gave the same netlist, but
       a stage can be built from inputs that another make is rewriting.
     - medium
     - A make started by hand takes a lock in its build folder that names
       its process, under ``flock`` so that two makes cannot both take it.
       A second make in the same folder stops with a message that names
       the first. The makes that the first one starts share the folder, a
       make in another folder is unaffected, and a lock left by a make
       that has ended is taken over.
     - Shown once in run record "Release 1.5": a second make in the folder
       stopped, and a make in another folder ran.
   * - R14c
     - The core_reset run releases the core reset with ``test_mode`` low
       (``apb_cut_by_core_reset``), and the next scenario
       (``test_mode_resets``) raises ``test_mode`` two edges later, while
       the release is still in the synchronizer. The bypass ends the
       domain reset at that edge, off the synchronized release, and the
       readies rise 17 cycles after the pin, inside the window that the
       testbench allows for a release with ``test_mode`` low. The four-state
       simulator updated the domain reset before the flops took that edge
       and failed. The sign-off simulator took the edge first, its readies
       rose a cycle later, and it passed.
     - medium
     - None in the logic. The Interface specification (Resets) and the
       integration notes allow ``test_mode`` to change only while both
       reset pins are low, two edges of each clock after they fell and two
       before either is released. Within that rule both inputs of every
       bypass select, the pin and the last synchronizer flop, are low
       across the change, so no domain reset moves. This holds for the
       three synchronizers (core, APB, and the core reset in the APB
       slave), which share one module. The testbench enters and leaves test
       mode with both resets held, and raises an error on a change outside
       the window.
     - core_reset (``test_mode_resets``) in both simulators; faults
       (``test_mode_outside_reset``, release 1.4's entry to test mode, fails
       core_reset on the rule); ``make check-bench-runs``
   * - R14d
     - With the scenario of R14c fixed, the core reset pin falls three
       edges after the release of ``apb_cut_by_core_reset``. The two plain
       flops after the synchronizer have no asynchronous reset and carry
       the release on, so the core domain leaves reset for one cycle and
       enters it again two edges after the pin. The testbench's check that
       every context is squashed from element 0 after a release then
       failed, because the squash sequence had started and was cut.
     - medium
     - None in the logic, because the domain release is a clean
       synchronous change and the block starts again from the second
       reset. The Interface specification (Resets) describes the case. The
       testbench cancels the squash check when a core reset begins.
     - core_reset (``test_mode_resets``), in which the pulse occurs in both
       simulators
   * - R14e
     - The Specification (Completion merge) had a context's count of
       requests in flight go up at each request taken at a port. A load
       withdrawn at a fault is never taken, so a count kept that way could
       not be released at the withdrawal, as Faults and restart requires.
       The logic counts at the select. The protocol models, brought to the
       current load interface, showed the difference.
     - medium
     - The Specification now counts a request when it is selected for its
       pipe, as built.
     - Both protocol models (count of requests in flight); faults
       (``load_kill_lost``)

Release 1.5 logic read
----------------------

A read of release 1.5's logic (logic revision 1.2) found the three faults
below, which release 1.6 repairs in logic revision 1.3. The five-entry beat
queues take the block from 48,606 to 54,306 cells and its start utilization
in the fixed outline from 52.0% to 60.5%. A read of the changed logic against
the Interface specification found no further fault.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 29 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R15a
     - Op A on context 0 has index beats 0 to 2 taken, ``CTRL`` is written
       to 0x0000000E, and op B's descriptor on context 1 is offered with its
       beat 0. With the block disabled, B's descriptor is not taken, and its
       beat filled the two-entry beat queue that all contexts shared, so A's
       last beat was never accepted and ``STATUS[0]`` stayed 1.
     - high
     - Each kind of beat has a five-entry queue that presents the oldest
       beat whose context takes beats. Only the op whose descriptor waits on
       ``disp_`` can have beats that wait on their descriptor, at most four
       of each kind, because a descriptor in the intake queue enters its
       context once that context's previous report has been taken.
     - registers (``index_while_disabled`` with 1, 2 and 4 beats ahead,
       ``store_data_while_disabled`` with 1 and 4)
   * - R15b
     - Sustained gathers with L1 hits on eight contexts issued 1.882 loads
       a cycle with 64-bit elements and 1.939 with 32-bit elements, because
       each load pipe idled one cycle at every change of context.
     - medium
     - A load pipe keeps its context only while an eligible element remains
       after the cycle's pick.
     - throughput (``gather_issue_cycles`` on the sustained stream, at
       most 16)
   * - R15c
     - The hand-off Liberty models were written with ``scan_en`` and
       ``test_mode`` free, and carried 24 arcs from ``core_rst_n``,
       ``apb_rst_n`` and ``test_mode``.
     - medium
     - The models are written in the functional mode.
     - ``make check-views``, with its planted models
       (``reset_to_ready``, ``test_mode_to_ready``)
