Protocol models
===============

The replay and completion protocol of Celestite-GSU is checked with two
Murphi models in ``model/``. The message model holds the transfers between
the block, the load-store unit and dispatch, one transfer per step, with no
notion of time. The pipeline model holds the issue and replay pipeline of one
load pipe cycle by cycle, with the registers and tables that read and write
the protocol state. Both are checked exhaustively by the rumur model checker.

``make model`` (or ``make -C model``) installs rumur from the Debian packages
if it is missing, generates each checker, compiles it with ``-O2 -mcx16``
and runs it with 4 threads. Generated C, binaries and logs go to
``MODEL_DIR`` (default ``/var/cache/celestite/model``). The run is outside
CI. It fails when either model finds an error, and also when one of the
variants listed under `Counterexamples`_ no longer finds its counterexample.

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
     - Request offered or taken and not yet answered.
   * - parked
     - In the replay queue on the line named by the miss answer, ready once
       that line has been filled.
   * - done
     - Hit or store done.
   * - squashed
     - At or above the fault element. A squashed element may still have an
       answer owed, which is dropped when it arrives.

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

The model checks the following.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Property
     - Check
   * - ownership
     - An element has an owed answer exactly while it is in flight or
       squashed, and exactly one request exists for it. The queue never
       holds more than its depth. An answer for an element that is neither
       in flight nor squashed, and a second request for a tag in flight, are
       errors.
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
core reset, pipe enables, element widths, and fills that no miss asked for.
To keep the run short, store data is the context number rather than the
element, so element order inside a scatter is checked on the held stores and
not on memory, and the first element of a new op is always on line 0 (its
second element on either line). A restart keeps its lines.

Pipeline model
--------------

The pipeline model (``gsu_pipeline.m``) has one context of three elements,
one load pipe, a replay queue of two entries, two lines and answers 1 or 2
cycles after the request edge. The context runs two ops. One step is one
``core_clk`` edge, at which the environment chooses a fill (of an owed line
or none), which request in flight is answered (the one at the longest
latency must be), and the answer for the request taken at that edge.
``ldN_req_ready`` is held high.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage or table
     - Model
   * - select
     - The oldest ready replay entry goes first and its entry is freed at
       the select edge. Otherwise the lowest eligible element is taken and
       its issued bit set at the select edge. The select reads the issued
       bits one cycle late and masks the element in the select register
       (the issued-bit bypass).
   * - bank read
     - The select register. An element at or above the fault is killed
       here.
   * - request
     - The request register, taken at the next edge. A request in it stays
       valid even when its element is at or above a new fault, and its
       answer is dropped.
   * - response
     - The input register. Allocation, retry, done and fault are written at
       the edge after it.
   * - replay queue
     - Entries with valid, line, tag, ready and an age matrix. A miss that
       finds no free entry becomes a retry. A fault drops its entries.
   * - fill
     - The fill input register, compared at the next edge with every valid
       entry, and then shifted into the fill history.
   * - fill history
     - Compared at allocation together with the fill input register.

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
register, request register, load-store unit, response register, replay
entry), and in exactly one while it is issued, not done and below the fault,
so no entry or element is requested twice. It checks that a parked entry
that is not ready has a fill owed or in the fill input register, so no
wakeup is lost, and that the age matrix orders the valid entries as they
were allocated and the select never passes over an older ready entry.
Deadlock is checked as in the message model.

The model leaves out the second load pipe, the store pipe and the joint
select with its bank claims, a second context, back-pressure on the request
port (no stall is specified for it), and address generation. Answers
are 1 or 2 cycles instead of 1 to 8, with the history scaled as above.

Results
-------

The runs below used 4 threads. Times are wall clock.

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
   * - Message model as committed
     - 4,166,766
     - 69 s
     - pass
   * - Pipeline model as committed
     - 1,347,775
     - 23 s
     - pass

The liveness check of rumur proved about a thousand states a second, so it
was replaced by the deadlock check described above. The limit on line
choices brought the message model under five minutes. Each
counterexample variant stops within a few seconds. The whole of
``make model`` took 140 s.

Decisions
---------

The interface specification leaves the following open. The models hold them
as stated here.

* The completion report waits until every request of the op has been
  answered, including those of elements at or above the fault whose answers
  are dropped. The specification implies this only in its table of requests
  that meet on one resource (a context reused after completion).
* The completion report of a scatter that faulted is presented only after
  its squash has been sent. Because a squash can be delayed a cycle by a
  squash of a lower context, the report must check for it.
* A load request already in the request register at a fault stays valid
  until taken and its answer is dropped. Loads in the select and bank-read
  stages at or above the fault are killed. This is the interface of release
  1.2. Since release 1.3 the block withdraws such a load at the edge after
  the fault element is set (Specification, Faults and restart), which the
  models do not cover.
* A store offered on ``st_req`` at or above a new fault stays valid until
  taken, and the squash is sent at that edge or later (see `Findings`_).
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

One fault was found in the interface specification as written. Its general
rule says that a valid stays high with its payload unchanged until the
transfer, while Faults and restart says that a store at or above the fault
element that has not yet been taken is withdrawn. The message model reaches
this as follows: a scatter on context 0 stores elements 0 and 1 to one
address. The store of element 0 is taken. The store of element 1 is then
presented on ``st_req`` with ``st_req_ready`` low. Element 0 is answered with
a fault, and the block must withdraw the valid store of element 1, which
breaks the handshake rule for a load-store unit that relies on it. Keeping
the store valid instead breaks the other sentence, that no store of the
context at or above the element is sent after the squash, unless the squash
waits for the store to be taken. The models use that order: the store stays
valid, is taken, and the squash that follows at the same edge or later
discards it. The specification should state one of the two, either the
exception to the handshake rule or the squash order.

The other counterexamples came from variants that leave out one rule of the
protocol. Each shows that the rule is needed and gives a test.

Counterexamples
---------------

Each row is one variant that ``make model`` runs, and the test that covers
it. Edges are counted from the request edge *T*, and times for the design
use its 1 to 8 cycle answers.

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
       element 0 answered with a fault. Variant: store withdrawn, as the
       specification words it.
     - Depends on how the specification is settled. With the order used
       here, ``st_req_valid`` stays high with its payload until taken, the
       squash from element 0 comes at or after that edge, and memory is
       unchanged after the report.
