Protocol models
===============

The replay and completion protocol of Celestite-GSU is checked with two
Murphi models in ``model/``. The message model holds the transfers between
the block, the load-store unit and dispatch, one transfer per step, with no
notion of time. The pipeline model holds the issue and replay pipeline of one
load pipe cycle by cycle, with the registers and tables that read and write
the protocol state. Both are checked exhaustively by the rumur model checker.
Both hold the load interface of release 1.3 onwards, in which a load at or
above a new fault element is withdrawn from its port (Specification, Faults
and restart).

``make model`` (or ``make -C model``) installs rumur from the Debian packages
if it is missing, generates each checker, compiles it with ``-O3
-fwhole-program -mcx16`` and runs it with 4 threads. Generated
C, binaries and logs go to ``MODEL_DIR`` (default
``/var/cache/celestite/model``). ``make model`` runs in CI. It fails when
either model finds an error or leaves one of its cover properties unreached,
and when one of the variants listed under `Counterexamples`_ gives no
counterexample or one reported by a check other than its own.

Message model
-------------

The message model (``gsu_messages.m``) has two contexts of two elements
each, two lines and a replay queue of one entry. Each element has an address
that is one word of one line, so two elements on one line also meet on one
address. A context runs two ops, each a gather or a scatter, dispatched only
when the hold-back rule of the interface specification allows it. An op that
faulted is restarted from its fault element with the same kind and
addresses.

Every element is in one place at a time:

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Place
     - Meaning
   * - waiting
     - Eligible for a request (new, retried, or a miss that found the queue
       full).
   * - in flight
     - Request queued on the load pipe, offered on the store port or taken,
       and not yet answered.
   * - parked
     - In the replay queue on the line named by the miss answer, ready once
       that line has been filled.
   * - done
     - Hit or store done.
   * - squashed
     - At or above the fault element. A squashed element may still have a
       load queued, which is withdrawn, or an answer owed, which is dropped
       when it arrives.

Loads of both contexts share one load pipe, with a request register and one
skid register behind it. A selected load enters the request register when
both are empty, and the skid register otherwise. The load-store unit takes
the load in the request register at a step of its choice. A load in the
request register at or above its context's fault element is withdrawn. The
load that moves up from the skid register behind a taken or withdrawn load
is compared with its own context's fault element on the way, and a load at
or above it is withdrawn there without being presented. A load at or above
the fault in the skid register therefore waits, unpresented, behind a load
of the other context or one below the fault until the unit takes that load,
as in Design review row R13a. The model has no time, so a withdrawal can
come any number of steps after the fault and the unit can still take the
load before it, which covers the single edge of the design.

Each context counts its requests in flight. The count goes up at a load
select or a store offer and down at each answer and each withdrawal, and the
completion report waits for it to reach zero.

The load-store unit decides each answer when it takes a request: hit, miss on
either line, retry or fault for a load, done or fault for a store. A miss on
the line other than the element's own stands for a line-crossing element. A
miss obliges the unit to fill that line at some later step, and a fill is
offered only while one is owed. The store port is a valid register that the
unit takes at a step of its choice, so back-pressure is covered. Held stores
are kept per context in arrival order, discarded by a squash at and above its
element, and written to memory when the completion report is taken.

The fill history is reduced to its meaning at this level: a fill of the
named line that arrives while a load is in flight wakes the entry made by
its miss answer. The pipeline model shows that the 12-cycle window provides
this.

The model checks the following, together with the checks under `Faults and
withdrawal`_.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - ownership
     - An element in flight is pending, and a pending element is in flight
       or squashed. The replay queue never holds more than its depth. An
       answer for an element that is neither in flight nor squashed, and a
       second request for a tag in flight, are errors.
   * - data
     - At a gather's report every active element below the fault is done and
       holds the line's data as it is in memory, which the hold-back rule
       keeps unchanged since the hit. Elements at and above the fault are
       squashed, so the byte enables are exactly the done set.
   * - order
     - Scatter reports are taken in dispatch order. At each scatter report
       the held stores are in element order, none is at or above the fault,
       and memory then equals the value obtained by applying every reported
       scatter's done stores in dispatch order. No store at or above a
       squash is taken after that squash.
   * - deadlock
     - A parked entry that is not ready always has a fill owed for its line.
       Each context runs its ops to the end, and a state other than the end
       state in which no step changes the state is a deadlock.

The model leaves out index and store-data beats, writeback beats (the report
is one step), masks (every element from the start element on is active),
core reset, pipe enables, element widths, address faults, the second load
pipe, and fills that no miss asked for. The load pipe has one skid register
where the design has three, which is enough for a load to wait behind the
request register. A parked element at or above a new fault leaves the replay
queue at the fault, where the design frees its entry only when its line has
been filled (the pipeline model holds that rule). A store at or above a new
fault stays valid until taken (see `Findings`_), so the withdrawal of stores
is not modelled. To keep the run short, store data is the context number
rather than the element, so element order inside a scatter is checked on the
held stores and not on memory, and the first element of a new op is always
on line 0 (its second element on either line). A restart keeps its lines.

Pipeline model
--------------

The pipeline model (``gsu_pipeline.m``) has one context of three elements,
one load pipe with a request register and two skid registers, a replay queue
of two entries, two lines and answers 1 or 2 cycles after the request edge.
The context runs two ops. One step is one ``core_clk`` edge, at which the
environment chooses a fill (of an owed line or none), ``ldN_req_ready``,
which request in flight is answered (the one at the longest latency must be),
and the answer for the request taken at that edge.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage or table
     - Model
   * - select
     - The oldest ready replay entry goes first and its entry is freed at
       the select edge. An entry at or above the fault is freed in the same
       way without a request, and a new select can take its place.
       Otherwise the lowest eligible element is taken and its issued bit set
       at the select edge. The select reads the issued bits one cycle late
       and masks the element in the select register (the issued-bit bypass).
       A select needs credit, that is fewer than three requests in the
       select, request and skid registers before the edge.
   * - bank read
     - The select register. Its request enters the request register at the
       next edge when that register is free and the skid is empty, and is
       compared with the fault element on the way. Otherwise it is written
       into the skid without the compare.
   * - request
     - The request register, presented on ``ldN_req``. It is taken at an
       edge with ready high. A request at or above the fault is withdrawn at
       the edge after the fault element is set, unless the pipe takes it at
       that edge.
   * - skid
     - Two registers. The oldest moves into the request register at an edge
       at which that register is empty, taken or withdrawn, and is compared
       with the fault element as it moves, so a request at or above it is
       withdrawn without being presented.
   * - response
     - The input register. Allocation, retry, done and fault are written at
       the edge after it. Every answer releases the count of requests in
       flight, which goes up at the select.
   * - replay queue
     - Entries with valid, line, tag, ready and an age matrix. A miss that
       finds no free entry becomes a retry. An entry at or above the fault
       stays until its line is filled and it is the oldest ready entry.
   * - fill
     - The fill input register, compared at the next edge with every valid
       entry, and then shifted into the fill history.
   * - fill history
     - Compared at allocation together with the fill input register.

The design has two stages between the select and the request register, a
registered credit and three skid registers, which keeps the select at full
rate with ready high and absorbs a stall. The model has one stage, so two
skid registers and the same registered credit keep its select at full rate.

The history length follows from the timing. A request taken at edge *T* may
be answered at edge *T + k* (1 <= *k* <= *L*), and its fill may arrive at any
edge from *T* on. At allocation the response register holds the answer, the
fill input register holds a fill of edge *T + k*, and each history entry one
earlier edge. The history must reach back to edge *T*, so it needs *k*
entries, *L* at most, plus one for each cycle that the design places between
the response register and the allocation compare. The model allocates in the
response register cycle, so 2 entries cover its 2-cycle answers. The design
has 12 entries for 8-cycle answers, which leaves 4 cycles for stages between
the response register and allocation (a fill input stage counts too). The
reduction keeps the hazard: one entry fewer loses the fill that was taken at
the request edge when the answer comes at the longest latency.

The model checks that every element is in at most one place (select
register, request register, skid registers, load-store unit, response
register, replay entry), and in exactly one while it is issued, not done and
below the fault, so no entry or element is requested twice. It checks that a
parked entry that is not ready has a fill owed or in the fill input register,
so no wakeup is lost, and that the age matrix orders the valid entries as
they were allocated and the select never passes over an older ready entry.
Deadlock is checked as in the message model, and the checks under `Faults
and withdrawal`_ apply as well.

The model leaves out the second load pipe, the store pipe and the joint
select with its bank claims, a second context (so the case of Design review
row R13a, with another context's load ahead, is checked in the message model
only), address generation and address faults. Answers are 1 or 2 cycles
instead of 1 to 8, with the history scaled as above, and the skid has two
registers instead of three, with the credit scaled to one stage.

Faults and withdrawal
---------------------

Both models check the properties below. A check is an invariant, tested in
every state, unless it is named as an assertion or an error, which is tested
at the step named. Two ghost variables with no hardware behind them support
the checks: the lowest element answered with a fault in the current op,
dropped answers included, and for each element whether its load has been
withdrawn since it was last selected.

.. list-table::
   :header-rows: 1
   :widths: 22 50 28

   * - Property
     - Check
     - Name
   * - No element completes twice or is lost
     - Message model: an element is pending exactly while one request for
       it is queued, at the load-store unit or on the store port, and an
       active element below the fault is waiting, parked, done or in flight
       with its request. Pipeline model: every element is in at most one
       place, and in exactly one while it is issued, not done and below the
       fault. Both: a hit or store done for an element already done is an
       error.
     - "element never lost or requested twice", "element in at most one
       place", "issued element below the fault is in the pipe", error
       "element completes twice"
   * - The report names the lowest fault
     - The fault element of an active op equals the lowest element answered
       with a fault in it. The report is checked again when it is taken.
     - "fault element is the lowest faulting element", assertion "report
       names a fault other than the lowest"
   * - A withdrawn load is issued again or squashed
     - While its op is active, a withdrawn load is at or above the fault
       element and not done. After the report, its context has a restart
       due from an element at or below it. In the restarted op it waits
       until it is selected again, unless a new fault at or below it
       squashes it again.
     - "withdrawn load squashed until issued again"
   * - The count of requests in flight returns to zero
     - The count equals the requests of the op between select and answer.
       These are its pending elements in the message model, and the
       requests in the select, request and skid registers, at the
       load-store unit and in the response register in the pipeline model.
       The report waits for a count of zero, and no request may be left
       when it is taken.
     - "count of requests in flight matches the requests", assertion
       "report with a request in flight"
   * - No load at or above the fault is presented after the edge after it
       is set (pipeline model)
     - A request in the request register after an edge is below the fault
       element as it stood before that edge.
     - assertion "load presented at or above a fault of an earlier edge"

Each run must also reach the following cases, given as cover properties.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Cover
     - Model
   * - "load at or above the fault held behind another context's load"
     - message (Design review row R13a)
   * - "load at or above the fault held behind a request below it"
     - pipeline
   * - "load presented at or above a new fault"
     - both
   * - "withdrawn load restarted"
     - both
   * - "replay entry at the fault waits for its fill"
     - pipeline

Results
-------

The runs below used 4 threads. Times are wall clock. Runs before load
withdrawal compiled with ``-O2``.

.. list-table::
   :header-rows: 1
   :widths: 46 18 12 24

   * - Run
     - States
     - Time
     - Result
   * - Message model, first form: ops repeated forever, store data per
       element, liveness property
     - over 45,000,000
     - 600 s
     - stopped, no error
   * - Message model, data per context, liveness property
     - 13,200,000
     - over 240 s
     - safety done, liveness stopped
   * - Message model, two ops per context, deadlock as above
     - over 16,500,000
     - 275 s
     - stopped, no error
   * - Message model, release 1.2 load interface
     - 4,166,766
     - 69 s
     - pass
   * - Pipeline model, release 1.2 load interface
     - 1,347,775
     - 23 s
     - pass
   * - Message model as committed, with load withdrawal
     - 6,578,446
     - 90 s
     - pass
   * - Pipeline model as committed, with load withdrawal
     - 1,483,309
     - 27 s
     - pass

The liveness check of rumur proved about a thousand states a second, so it
was replaced by the deadlock check described above. The limit on line
choices brought the message model under five minutes. Load withdrawal adds
the load queue, the counts and the ghost variables, and no configuration was
reduced for it. The message model grows by three fifths in states and its
checks cost more per state, so with ``-O2`` it took 120 s. The checkers are
therefore compiled with ``-O3 -fwhole-program``, which gives 90 s. The
pipeline model grows by a tenth. Each counterexample variant stops within a
second, and its checker is compiled with ``-O1`` to save build time. The
whole of ``make model`` took 194 s, against 165 s for the release 1.2 models
on the same machine.

Decisions
---------

The specifications leave the following open, or state them in two ways.
The models hold them as stated here.

* The completion report waits until every request of the op has been
  answered or withdrawn, including those of elements at or above the fault
  whose answers are dropped. The specification implies this only in its
  table of requests that meet on one resource (a context reused after
  completion).
* The count of requests in flight goes up at the select, as in the design.
  The Specification, section Completion merge, has it go up at each request
  taken at a port. A withdrawn load is never taken, so only the count at the
  select can release it at its withdrawal, as Faults and restart requires.
* The completion report of a scatter that faulted is presented only after
  its squash has been sent. Because a squash can be delayed a cycle by a
  squash of a lower context, the report must check for it.
* A load at or above a new fault is withdrawn from the request register
  and from the skid as the Specification, Faults and restart, gives it. A
  load that the pipe takes before its withdrawal is answered and its answer
  dropped.
* A store offered on ``st_req`` at or above a new fault stays valid until
  taken, and the squash is sent at that edge or later (see `Findings`_).
* In the pipeline model, as in the design, a replay entry at or above the
  fault is freed without a request when it is the oldest ready entry. The
  message model frees it at the fault.
* A miss answer that arrives when the only free entry is being freed at the
  same edge finds the queue full and is handled as a retry.
* A fill owed for a miss is owed from that request's edge, even when an
  earlier request that missed on the same line has already been filled.
* A fill older than the request but still in the history wakes the entry
  at once. The reissue then hits or misses again and waits for its own
  fill, which costs one replay and loses nothing.
* A restarted op counts as a new dispatch for the order between scatters.
  Where a later scatter to the same address was dispatched before the
  restart, the restarted scatter is the final value. Dispatch must hold such
  a scatter back if the older one is to win.

Findings
--------

One fault was found in the interface specification as first written. Its
general rule said that a valid stays high with its payload unchanged until
the transfer, while Faults and restart said that a store at or above the
fault element that has not yet been taken is withdrawn. The message model
reaches this as follows: a scatter on context 0 stores elements 0 and 1 to
one address. The store of element 0 is taken. The store of element 1 is then
presented on ``st_req`` with ``st_req_ready`` low. Element 0 is answered with
a fault, and the block must withdraw the valid store of element 1, which
breaks the handshake rule for a load-store unit that relies on it. Keeping
the store valid instead breaks the other sentence, that no store of the
context at or above the element is sent after the squash, unless the squash
waits for the store to be taken. The models use that order: the store stays
valid, is taken, and the squash that follows at the same edge or later
discards it.

The design took the other order (Design review, row M1). The Interface
specification now names the withdrawal of a load or store at or above a new
fault as an exception to the handshake rule, and the squash follows the
withdrawal. The message model still holds the order above, so its store
checks cover a load-store unit that relies on the handshake rule but not the
withdrawal of stores, and the variant ``store_withdrawn`` flags the
withdrawal that the design makes.

The other counterexamples came from variants that leave out one rule of the
protocol. Each shows that the rule is needed and gives a test.

Counterexamples
---------------

Each variant sets one switch in a model, which plants one fault, and must be
reported by the check named.

.. list-table::
   :header-rows: 1
   :widths: 22 10 36 32

   * - Variant
     - Model
     - Planted fault
     - Reported by
   * - ``store_withdrawn``
     - message
     - A valid store offer is dropped at a fault.
     - error "store request withdrawn while valid"
   * - ``early_report``
     - message
     - Report before dropped answers have arrived.
     - assertion "report with a request in flight"
   * - ``report_before_squash``
     - message
     - Report while the squash is due.
     - assertion "store at the fault made visible"
   * - ``no_fill_history``
     - message
     - A fill before the miss answer is forgotten.
     - "parked entry has a fill coming"
   * - ``withdraw_any_context``
     - message
     - The withdrawal compare takes the fault of any context.
     - "element never lost or requested twice"
   * - ``lower_fault_ignored``
     - message
     - A later, lower fault keeps the first fault element.
     - "fault element is the lowest faulting element"
   * - ``withdrawn_not_reissued``
     - message
     - The restart leaves out the withdrawn loads.
     - "withdrawn load squashed until issued again"
   * - ``withdraw_keeps_count``
     - message
     - A withdrawal does not release its count of requests in flight.
     - "count of requests in flight matches the requests"
   * - ``short_history``
     - pipeline
     - History one entry short.
     - "parked entry has a fill coming"
   * - ``no_same_cycle_fill``
     - pipeline
     - Allocation ignores the fill registered with it.
     - "parked entry has a fill coming"
   * - ``no_issued_bypass``
     - pipeline
     - Select ignores the element it took last cycle.
     - "element in at most one place"
   * - ``late_entry_free``
     - pipeline
     - A reissued entry is freed one edge late.
     - "element in at most one place"
   * - ``early_report``
     - pipeline
     - Report before dropped answers have arrived.
     - assertion "report with a request in flight"
   * - ``skid_not_compared``
     - pipeline
     - A skid entry enters the request register without the compare.
     - assertion "load presented at or above a fault of an earlier edge"
   * - ``kill_counted_once``
     - pipeline
     - Two withdrawals at one edge release one count.
     - "count of requests in flight matches the requests"

Each row below is a test of the testbench that covers one or more variants.
Edges are counted from the request edge *T*, or from the edge *F* at which
the fault answer is taken, and times for the design use its 1 to 8 cycle
answers.

.. list-table::
   :header-rows: 1
   :widths: 20 10 40 30

   * - Case
     - Run
     - Sequence
     - Expected outcome
   * - ``fill_at_request_edge``
     - fills
     - Gather element misses. The fill of its line is taken at edge *T*,
       the miss answer at *T* + 8, and no other fill of that line follows.
       Model variant: history one entry short.
     - The entry is woken at allocation, the element is requested again on
       the same pipe and completes. No hang.
   * - ``fill_with_miss_answer``
     - fills
     - Miss answer and the fill of its line taken at one edge, for answers
       at *T* + 1 and *T* + 8. Variant: allocation ignores the fill in the
       same cycle.
     - As above.
   * - ``fill_before_miss_answer``
     - fills
     - Fill taken between the request edge and the miss answer, with no
       later fill. Variant: no history.
     - As above.
   * - ``back_to_back_select``
     - fills
     - One context, all hits, elements selected in consecutive cycles.
       Variant: no issued-bit bypass.
     - Every element is requested exactly once. ``CNT_LD0`` plus
       ``CNT_LD1`` equals the active element count.
   * - ``replay_entry_freed``
     - fills
     - Miss with the fill at the same edge, so the entry is ready at
       allocation and reissued at once. Variant: entry freed one edge late.
     - The element is requested exactly twice. ``CNT_REPLAY`` is 1.
   * - ``fault_below_inflight_load``
     - faults
     - Gather, elements 0, 1, 2 requested at consecutive edges. Element 0
       answered with a fault at *T* + 1, elements 1 and 2 answered later
       (hit). Restart from element 0 at once. Variant: report before the
       dropped answers.
     - Report (fault, element 0) only after both later answers have
       arrived. The restarted op's elements are answered only by their own
       requests, and its data is the restarted hits.
   * - ``fault_below_taken_store``
     - faults
     - Scatter, element 0 store taken (fault), element 1 store taken
       (done, answered after the fault). Variant: report before the dropped
       answer.
     - Squash from element 0. Report only after element 1's answer. Memory
       unchanged after the report.
   * - ``squash_before_report``
     - faults
     - Scatter, elements 0 and 1 to one address, both taken, element 1
       done, element 0 fault. Repeat with two scatters on contexts 0 and 1
       faulting at one edge, so that context 1's squash is sent a cycle
       later. Variant: report while the squash is due.
     - Each squash is sent before its context's report is taken. Memory
       keeps the value from before both scatters.
   * - ``store_offer_at_fault``
     - faults
     - Scatter, elements 0 and 1 to one address. Element 0's store taken,
       element 1's store presented while ``st_req_ready`` is low, then
       element 0 answered with a fault. Variant: store withdrawn.
     - The design withdraws element 1's store and then sends the squash
       from element 0 (Design review, row M1). Memory is unchanged after
       the report. The message model holds the store valid instead.
   * - ``fault_behind_stalled_load``
     - faults
     - 64-bit gather on context 0 with both load pipes. ld0 holds elements
       8, 9, 12 and 13 in its request and skid registers with
       ``ld0_req_ready`` low, ld1 answers element 2 with a fault at edge
       *F*, and ``ld0_req_ready`` stays low to *F* + 12. Variants: skid
       entry not compared, withdrawal keeps its count, two withdrawals at
       one edge counted once, restart leaves out the withdrawn loads.
     - Elements 8 and 9 are withdrawn at *F* + 2 and elements 12 and 13 at
       the next two edges, and none is presented after *F* + 2. The op
       reports element 2, restarts from it and requests elements 8 to 13
       again.
   * - Later, lower fault
     - faults
     - Gather on context 2 in which element 20 is answered with a fault
       before element 5 is. Variant: a later, lower fault keeps the first
       fault element.
     - The report names element 5 and its code, and the restart begins
       there.
   * - Fault behind another context's load
     - none
     - ld0 holds a context 1 load in its request register and context 0's
       elements 8, 9 and 12 in its skid registers, with ``ld0_req_ready``
       low, and ld1 answers context 0's element 2 with a fault. Variant:
       the withdrawal compare takes the fault of any context.
     - The context 1 load stays presented until taken and is answered.
       Context 0's three loads are withdrawn without being presented at the
       edge at which ld0 takes it and at the two edges after, and context 0
       reports only after the last of them. No testbench run holds another
       context's load ahead (Design review, row R13a).
