Celestite-GSU specification
===========================

Celestite-GSU (top module ``celestite_gsu``) is the gather/scatter element
sequencer of one long-vector core. It takes decoded indexed loads and stores
from vector dispatch, turns their 2,048-bit index vectors into element
addresses, issues one element per cycle to each of the two load pipes and to
the store pipe of the load-store unit, parks misses until their line is
filled, merges the returns into the vector and writes the gathered vector
back to the register file in eight 256-bit beats. Eight contexts can be in
progress at once. The block is flat, runs at 800 MHz on ``core_clk`` in
ASAP7, and holds about 54,000 standard cells and eight 1R1W SRAM macros.
APB on its own clock gives access to the enables, the fault status, the
event counters and the revision of the block.

What is seen at the ports and registers is defined in the Interface
specification, which this document follows and does not repeat. Here the
inside of the block is specified: units, pipeline, memories, rules, clocking,
test, floorplan and the budgets derived from them.

Units
-----

==================  ==========================================================  ======
Unit                Function                                                    Cells
==================  ==========================================================  ======
``gsu_intake``      Port registers, descriptor queue (two entries), descriptor  10,000
                    register per context, index-beat and store-data-beat
                    queues of five beats each, oldest eligible beat first
``gsu_addr_gen``    Four lanes of index select, sign extension, scale and       6,000
                    48-bit add to the base, with the page-crossing and
                    canonical checks. Writes the address banks.
``gsu_context``     Per-context state: active, issued, done and fault bitmaps,  9,000
                    fault element and code, requests in flight, lowest-fault
                    find
``gsu_issue``       Joint select for the two load pipes and the store pipe,     7,000
                    address-bank reads, store-data row buffer, request queues
``gsu_replay``      Replay queue: line-address CAM, age matrix, fill history    9,000
``gsu_merge``       Response decode, data-bank writes with the write mask,      4,000
                    bitmap updates, squash
``gsu_writeback``   Completion detect, data-bank reads, beats and byte          3,000
                    enables, completion reports
``gsu_apb``         APB slave, bridge to ``core_clk``, configuration, fault     3,000
                    register, counters and revision register
Wrappers            ``gsu_sram_addr``, ``gsu_sram_data``, ``gsu_clock_gate``,   2,000
                    ``gsu_sync``, ``gsu_reset_sync``, ``gsu_revision_tie``
==================  ==========================================================  ======

The cell counts are the plan's estimates. Every unit uses the synchronous
domain reset from ``gsu_reset_sync``. SRAMs, clock gates, synchronizers and
the tie cells of the revision are reached only through the wrappers.

Element pipeline
----------------

An element of a gather passes through address generation, issue, the
load-store unit, completion merge and writeback. The table follows one
64-bit element that hits. Cycle *s* is its select cycle and cycle *c* is the
cycle in which its response is at the port. A register named in the last
column is loaded at the end of the cycle.

=====================  ==================  ========================================  ======================
Cycle                  Unit                Work                                      Loaded at the end
=====================  ==================  ========================================  ======================
*a*                    address generation  Lane group taken from the beat, index     lane operand registers
                                           select, sign extension, shift by the
                                           scale
*a* + 1                address generation  48-bit add to the base, canonical and     address-bank write
                                           page checks                               registers, lane
                                                                                     results
*a* + 2                address bank,       Entry written into the macro. The         macro row, present bit
                       context             context marks the element's address
                                           present.
*s* ≥ *a* + 3          issue               Joint select. The issued bit is set.      bank read address and
                                                                                     enable
*s* + 1                address bank        Read                                      macro output
*s* + 2                issue               Request formed from the macro output      request register
*s* + 3                port                Request presented, taken at the end of
                                           the cycle (edge *T*)
*c* = *s* + 3 + *k*    port                Response, 1 ≤ *k* ≤ 8                     response input
                                                                                     register
*c* + 1                merge               Tag and status decode, fault-element      data-bank write
                                           compare                                   registers, done bit
*c* + 2                data bank,          Data written into the macro. Completion   read address register
                       writeback           detect and context select.
*c* + 3                data bank           Row read                                  macro output
*c* + 4                writeback           Beat formed with its byte enables         beat register
*c* + 5                port                First writeback beat presented
=====================  ==================  ========================================  ======================

A 32-bit element differs only in its bank mapping and in the write mask,
which selects the low or high half of its data word. A miss takes the same
path up to *c* + 1, where the return decode register holds the missed line,
and its replay entry is written at the end of *c* + 2. A retry clears the
issued bit at the end of *c* + 1. A store element takes the issue path with
its data from the store-data row buffer, and its response updates only the
bitmaps.

The element is eligible for select once its address is in the bank, so the
bank read at the end of *s* + 1 comes at least two edges after the write.
Each request port has a queue of four entries, the request register at its
head and three skid registers behind it. The ready input is registered, so
the select learns of a stall one cycle late, and two more requests are
already in the select and bank-read stages. The select for a pipe is
therefore made only while fewer than four of that pipe's requests are in the
queue or in those two stages, which is what full rate needs and what a stall
can absorb. A request is never dropped or reordered by back-pressure.

Bank mapping
------------

The data word of element *e* is *dw* = *e* for 64-bit elements and
*dw* = *e* / 2 for 32-bit elements. A 32-bit element is the low half of its
data word when *e* is even and the high half when *e* is odd.

=====================  =====================  ==============================  ===========================
Memory                 Bank                   Row                             Entry
=====================  =====================  ==============================  ===========================
Address bank, 64-bit   *e*\ [1:0]             {ctx, *e*\ [5:2]}               address [47:0], split [48],
                                                                              address fault [49], zero
                                                                              [63:50]
Address bank, 32-bit   {*e*\ [2], *e*\ [0]}   {ctx, *e*\ [5:3], *e*\ [1]}     as above
Data bank              *dw*\ [1:0]            {ctx, *dw*\ [4:2]}              one data word, 64 bits
=====================  =====================  ==============================  ===========================

Each address bank is a fakeregfile_128x64 (128 rows of one element each) and
each data bank a fakeregfile_64x64 (64 rows). A data-bank row across the four
banks is 256 bits, which is one writeback beat. Beat *b* of a context is row
{ctx, *b*} of all four banks. A store-data beat *k* fills rows 2\ *k* and
2\ *k* + 1 of its context.

Address generation takes four elements a cycle, one per lane, and lane *i*
writes address bank *i*. The lane order below makes the four elements of a
cycle fall into four different banks. An assertion holds this.

=================  =================  ==============================================================
Width              Cycle of beat *k*  Elements on lanes 0, 1, 2, 3
=================  =================  ==============================================================
64-bit             *j* = 0, 1         8\ *k* + 4\ *j* + 0, 1, 2, 3
32-bit, *j* even   *j* = 0, 2         8\ *g* + 0, 8\ *g* + 1, 8\ *g* + 4, 8\ *g* + 5, with
                                      *g* = 2\ *k* + *j*/2
32-bit, *j* odd    *j* = 1, 3         8\ *g* + 2, 8\ *g* + 3, 8\ *g* + 6, 8\ *g* + 7
=================  =================  ==============================================================

A 64-bit beat takes two cycles and a 32-bit beat four, and the next beat can
follow without a bubble. With both load pipes enabled, pipe *p* serves the
elements with *dw*\ [1] = *p*. Pipe 0 then reads address banks 0 and 1 and
writes data banks 0 and 1, and pipe 1 uses banks 2 and 3, so the two pipes
never meet on a bank port. With one load pipe enabled, all loads go to it.

The macros' ports are used as follows. A row is never read at the edge at
which it is written.

====================  ==================================  ===================================
Port                  Users, in priority order            Load at full rate
====================  ==================================  ===================================
Address bank write    address generation                  up to one entry a cycle per bank
Address bank read     store pipe, then each load pipe's   up to three of the four banks a
                      replay entry or new select          cycle
Data bank write       returns, then store-data rows bank  returns about one cycle in two per
                      by bank                             bank
Data bank read        store-data row reads, then          stores one cycle in four (64-bit)
                      writeback                           or eight (32-bit), writeback eight
                                                          rows a gather
====================  ==================================  ===================================

Every macro input is driven straight from a register placed in the macro's
channel, and every macro output goes straight to the register that uses it.
No macro has its read or write enable high in an idle cycle.

Issue
-----

Issue is pipelined as select, bank read and request register. The select is
joint for the three pipes. The store pipe, whose next element is known a
cycle ahead, claims its address bank first. Each load pipe then takes its
oldest ready replay entry if that entry's bank is unclaimed, and otherwise
the lowest eligible element of its chosen context in an unclaimed bank. The
context is chosen round-robin among the active gathers that have an eligible
element for the pipe. An element is eligible when it is active, its address
is present, it is not issued, done or faulted, and it lies below its
context's fault element. An element with an address fault is marked faulted
by address generation and is never eligible.

A context whose miss answer finds the replay queue full gives way in the
context choice until a replay entry is freed. While some context that has not
given way has an eligible element for a pipe, the round-robin passes over the
contexts that gave way, and a context that gave way is never kept from one
cycle to the next. Without this rule the retried misses of a few contexts
take every load slot while the queue is full, and a gather that would hit
waits for the first fill.

The select registers the bank read address and enable, which drive the macro
pins with no logic between, and the bank's read clock gate takes its enable
from the same register. The issued bit is set in the select cycle and
bypassed into the next select, so a context can issue on consecutive cycles.

The store pipe serves one scatter at a time, in the order in which the
scatter descriptors were taken, and its elements in ascending order. Its next
element waits until both its address and its data row are present. Store
data is read a row at a time, all four data banks at once, into a two-row
buffer. A row holds four 64-bit or eight 32-bit elements, so the store pipe
takes the data-bank read ports one cycle in four or one in eight.

Replay queue
------------

A miss answer allocates an entry that holds the missed line (42 bits), the
tag (context and element), the pipe and a row of the age matrix. The depth is
``REPLAY_DEPTH``, 32 planned and 16 to 48 allowed. Two misses can be
allocated in one cycle, pipe 0 first.

Wakeup. The fill port's register is compared against the line of every valid
entry in the cycle after the fill is registered, and matching entries become
ready at the end of that cycle. The oldest ready entry of each pipe goes
ahead of a new select on that pipe and is freed when it is selected. Entries
waiting on one line therefore leave one per cycle per pipe, oldest first. A
fill registered at the end of cycle *f* puts the oldest waiting request at
the port in cycle *f* + 5. The reissue reads its address bank again through
the select stage. If it misses again it is allocated again.

Age matrix. Entry *i* holds one bit per other entry, set when that entry is
older. An allocated entry is younger than every valid entry. The oldest
ready entry of a pipe is the ready entry with no older ready entry on the
same pipe.

Fill history. A fill can arrive before, with or after the miss answer. The
allocation compares the missed line with the fill register and with a
history of the twelve fills registered before it, and writes the entry as
ready on a match. A fill that is registered at the edge at which the entry is
written is seen by the wakeup compare in the next cycle. No fill from the
request's own edge onwards is therefore missed (see `Sizes and margins`_). A
fill older than the request can wake an entry early. Its reissue then
misses again and parks again, which costs one request but loses none.

Full queue. Loads reserve no entry. A miss answer that finds no free entry is
handled as a retry. The issued bit is cleared and the element is selected
again later, after the contexts that can issue (see `Issue`_). Hit
throughput is therefore independent of the depth, and only throughput under
misses follows from it.

An entry whose element is at or above its context's fault element is freed
without a request when it next becomes ready, that is, after the fill of its
line. The context's report waits until then. Dropping such entries at once
would need a compare of every entry against its context's fault element, about
1,900 cells at 16 entries. The message and
pipeline rules of this section are model-checked. The models, their sizes and
what they leave out are described in the Protocol models document.

Completion merge
----------------

Responses are registered at the port and decoded in the next cycle. A response
whose tag names no element in flight is dropped. This is the case for an
element of an idle context, an element not issued, and an element at or above
its context's fault element. Every response of an active context, dropped or
not, counts down that context's requests in flight. The count goes up when a
load or store is selected for its pipe, before the request reaches the port,
so that a request withdrawn before it is taken can be released from the count.

===========  ==================================================================
Status       Action
===========  ==================================================================
hit          Data is written to its data bank with the write mask of its half
             (32-bit) or the whole word (64-bit). The done bit is set.
miss         A replay entry is allocated, or the response is handled as a
             retry when the queue is full.
retry        The issued bit is cleared.
fault        The fault bit is set and the fault element and code are updated
             (see `Faults and restart`_).
store done   The done bit is set.
===========  ==================================================================

Returns write the data-bank write ports ahead of store-data rows. A
store-data beat is written as two rows, each bank taking its quarter of a row
in a cycle in which no return writes that bank. Returns from the two load
pipes write disjoint bank pairs, so two returns never contend.

Completion and writeback
------------------------

An op completes when all of the following hold:

- its four index beats have been taken and their lane results recorded,
  and for a scatter its four store-data beats have been written into the
  data banks,
- every active element below the fault element is done,
- the context has no request in flight and no replay entry,
- for a scatter, the completion reports of all earlier scatters have been
  taken.

The first condition holds even when every active element has completed or
faulted earlier, because a beat taken after the op's completion would
otherwise be counted to the context's next op. The third condition makes a
context's tags unique, since a response for the old op cannot arrive once
the context is free. The fourth keeps scatter reports in dispatch order, since
the load-store unit makes a scatter's stores visible at its report.

Writeback serves one completed op at a time, chosen round-robin among the
contexts that have completed: the first completed context above the one
served last, else the lowest completed one. A scatter takes part only when
its report is next in dispatch order. Each context keeps a completion flag,
set one cycle after its last element below the fault element is done, so
that the 64-bit test stays out of the pick. The fault element only falls,
so the flag is never early. For a gather it reads one row of all four data
banks per cycle and sends beats 0 to 7, with a byte enabled when its element
is active, below the fault element and done, and a disabled byte driven to
zero. The completion report follows the last beat. A scatter sends only its
report. The read data of a macro holds until its next read, which gives the
beat register a second stage when ``wb_ready`` is low. A store-data row read
does not wait for that row to move, so ``wb_ready`` never holds the store
pipe. A writeback row that the store row read pushes off the macro output
is read again. The context returns to
idle when its report is taken, and the fault register and ``CNT_OPS`` are
updated at the same edge.

Faults and restart
------------------

Each context keeps a fault element (64 when no element has faulted) and a
fault code. A fault response, or an address fault (code 15) from address
generation, lowers the fault element to the faulting element when it is
lower and takes its code. From the cycle the fault element is set, elements
below it still issue and complete, and elements at or above it are no longer
selected, their replay entries are freed when they next become ready, and
their responses are dropped.

A request at or above its context's fault element is withdrawn from its
pipe's queue whatever the pipe's ready does, and is released from the
context's count of requests in flight at the edge at which it is withdrawn.
The fault compare is made only on the request register and on the entry that
is about to enter it, which is the oldest skid entry or, with the skid
registers empty, a request just formed from the address-bank output. A
request formed while the request register is held or skid entries wait is
written into the skid registers without the compare. Where a request waits
decides when it is withdrawn.

======================  ===================================================
Request waits in        Withdrawn at
======================  ===================================================
request register        the edge after the fault element is set, unless
                        the pipe takes it at that edge
skid registers          the edge at which it would move into the request
                        register, without being presented
======================  ===================================================

Skid entries move one an edge, and only while the request register is
empty, taken or withdrawn. From the edge after the fault element is set, no
request at or above it is presented. By the design a load is therefore
offered at most up to the second edge after the fault response, against the
seventh that the Interface specification allows and the testbench checks.

A load in the skid registers behind a request that is below the fault or of
another context stays there, unpresented, until the pipe has taken the
requests ahead of it. The context's count of requests in flight waits with
it, and so do the context's completion, writeback and report. Take the case
in which ld0 holds a context 1 load in its request register and context 0's
elements 8, 9 and 12 in its skid registers, with ``ld0_req_ready`` low, when
ld1 answers context 0's element 2 with a fault. None of elements 8, 9 and
12 is ever presented. They are withdrawn at the edge at which ld0 takes the
context 1 load and at the two edges after it, and context 0 completes at the
earliest in the cycle after the last of them.

Stores do not wait in this way. They enter the store queue in element
order, and all stores of one scatter enter before those of the next. A
scatter faults either on the answer to a store already taken, which leaves
only its higher stores in the queue, or on an address fault, which lies
above every store that it has issued. A store at or above a fault therefore
never waits behind one that is not, and such stores are withdrawn without
waiting for ``st_req_ready``.

For a scatter, a squash with the context and the fault element is also
sent. A later, lower fault sends another squash. One squash leaves per
cycle, the lower context first.

The completion report carries the fault element and its code, and dispatch
restarts the op from that element. A fault on element 0 of a gather still
sends the eight beats, all with byte enables low.

Ordering rules
--------------

The block keeps the following orders. The Interface specification, section
Ordering between ops, gives the outcomes seen at the ports.

- Stores of one scatter leave in ascending element order, and scatters in
  the order their descriptors were taken.
- Scatter completion reports leave in dispatch order.
- Gathers are not ordered against scatters or against each other. Dispatch
  holds back an op that may overlap an active op of the other kind.
- The store pipe's address-bank claim goes ahead of both load pipes.
- A ready replay entry goes ahead of a new select on its pipe, oldest first.
- A return goes ahead of a store-data row on a data-bank write port.
- A store-data row read goes ahead of a writeback read on the data-bank
  read ports, except the read of row 0 of a newly selected op, which goes
  first so that the writeback latency holds. A writeback read is made only
  when the writeback row on the macro output can move to the beat or skid
  register at that edge. A store-data row read is made at once, and a
  writeback row that it overwrites is read again. Neither result depends on
  this order.
- A row is written at least one edge before it is read. This holds for an
  address and its element's select, a return and the writeback read of its
  row, and a store-data row and the store pipe's row read.
- A squash is sent in order with the store requests. It applies to every
  store of its context taken at or before its own edge.

Pipe enables
------------

``CTRL`` holds the requested enables, and ``gsu_apb`` holds the enables in
effect, which steer the select. The requested enables are copied into the
enables in effect in any cycle in which no context is active. In addition,
when neither load pipe is enabled in effect the load enables are copied at
once, and when the store pipe is not enabled in effect the store enable is
copied at once. With both load pipes in effect, the element-to-pipe rule of
`Bank mapping`_ applies. With one, every load goes to that pipe. An op whose
kind has no pipe in effect stays active and waits.

Resets
------

Each domain has a reset synchronizer made of two stages with asynchronous
assertion and synchronous release, followed by two plain flops. The last
flop is the domain reset. It drives every synchronous reset, the reset
override of every clock gate and the gating of every ready, so that reset
assertion and release reach the logic and the neighbours as synchronous
changes two to four edges after the pin. Functional flops have synchronous
reset only, because no ASAP7 scan flop has an asynchronous reset. Wide data
registers have no reset. With ``test_mode`` high the domain reset follows the
pin.

Core reset alone
~~~~~~~~~~~~~~~~

While the core domain is in reset, every ready on ``core_clk`` is held low
by the domain reset, and the valid registers of all outputs clear at the
first edge of reset. The reset clears the contexts, the intake queues and
FIFOs, the replay queue and fill history, the writeback state, the
configuration registers, the enables in effect and the counters. The
contents of the macros are kept but are not used again. After release the
block sends a squash from element 0 for each of the eight contexts, one per
cycle in context order, and holds ``disp_ready``, ``idx_ready`` and
``sdat_ready`` low for 16 cycles. The squashes discard stores that the
load-store unit holds from before the reset. The 16 cycles cover the eight
squashes and the 8-cycle answer bound of the last request taken before the
reset, so every such response arrives while no context is active and is
dropped. An APB access during the core reset ends with ``apb_pslverr``.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset returns the APB side of the bridge to idle and clears
``apb_pready``. The core side, the configuration and the counters are kept.
The bridge uses a four-phase request and acknowledge, and the APB side raises
a new request only after it has seen the acknowledge low, so a core side
caught in mid-handshake finishes its handshake and no phantom access
follows. A write in progress at the APB reset may or may not take effect.

Clocking
--------

``core_clk`` enters at the middle of the west edge and ``apb_clk`` beside it.
In shift mode both run at 100 MHz. The ``core_clk`` tree is balanced to the
registers and the macro clock pins, with LVT clock cells, and its insertion
delay at the slow corner is at most 350 ps in both modes, to balance with the
register file and the load-store unit. The tree is budgeted as follows.

==========================================  ===========
Stage                                       Slow corner
==========================================  ===========
Trunk from the west edge to the unit roots  100 ps
Unit clock gate                             70 ps
Buffers below the unit gate                 110 ps
Bank clock gate                             55 ps
Total, against 350 ps                       335 ps
==========================================  ===========

The leaves of the tree aim at a clock slew of 45 ps at the register pins at
the slow corner, the largest that release 1.2's tree reached. Left to its
own aim, the tree builder sharpens it while the placement misses setup
(35.7 ps behind release 1.3's placement, 37.5 ps behind release 1.2's) and
builds the tree from larger buffers. Release 1.3's tree had 112 BUFx16f and
197 BUFx12f where release 1.2's had 64 and 112, for 0.23 mW more clock power
at full load.

No register or macro pin is more than two gates from the clock port. A third
gate in series, as a register-level gate below a bank gate, would take the
path to about 390 ps, so synthesis infers register-level gates only where no
bank gate lies above.

The macro clock pins hang on the register tree, not on a tree of their own,
and are tapped early enough that the macros' hold of 55 ps (50 ps in their
typical-only model, with the 10% derate) is met by skew from their input
registers, with no delay cells. The target is about 75 ps ahead of the mean
register arrival at the slow corner. The LVT buffers' delay at the fast corner
is about 0.58 of that at the slow corner, so the macros are about 44 ps
early there, or about 36 ps after 5% OCV on the unshared part of the tree. With an input
register clock-to-output of at least about 35 ps at the fast corner (SDFHx1),
the hold check at the macro pin (55 ps plus 8 ps uncertainty) passes by about
8 ps. The early clock also gives the read data 75 ps more for its path to the
beat and request registers. These figures rest on the typical-only macro
model and are estimates.

Clock gating
------------

Clock gates are ICG cells behind ``gsu_clock_gate``. The test enable of
every register gate is ``scan_en`` (the macro-port gates are described under
`Test`_), and every functional gate is enabled while its
domain is in reset (the enable is ORed with the inverted domain reset).

- Unit gates sit at each unit's root and are enabled while the unit has
  work.
- Bank gates sit below them, one per context in ``gsu_context``, one per
  group of eight entries in ``gsu_replay``, and one per macro port inside the
  SRAM wrappers. A macro port's gate is enabled by the registered enable of
  that port, so an idle macro port draws no clock.
- Synthesis infers register-level gates where no bank gate lies above.
- Port registers load only with their valid, so idle wide inputs do not
  toggle them.

Idle power then consists of the trunk, the unit roots and the few registers
that are never gated (synchronizers, enables of the gates). In an idle cycle
every clock gate is closed. The partial load, gathers of one context on load
pipe 0 that hit, clocks the unit gates, that context's gates, load pipe 0's
request and response gates and the macro ports that its accesses use. A
single load pipe reads every address bank and writes every data bank, so all
macro ports are clocked in turn. The gates of the other contexts, of load
pipe 1, of the store pipe and store-data intake, and of the replay queue stay
closed.

The idle and partial-load ratios are judged at the slow corner (SS, 0.63 V,
100 C), on the routed netlist's gate-level activity, and the typical corner is
given beside them. Leakage at SS is about twelve times that at typical and
makes up about a third of the idle power there, so the idle ratio is higher
at SS than at typical.

Test
----

The block has full scan with SDFH flops, in sixteen chains on ``core_clk``
and one on ``apb_clk``. With about 12,100 flops on ``core_clk`` (estimate,
see below), a chain holds about 760 flops and a shift load takes about
7.6 µs at 100 MHz. ``scan_en``
is the shift enable and the test enable of every register clock gate, so
those gates pass the clock during shift. The reset synchronizers are bypassed by
``test_mode``, which gives the tester direct control of both domain resets.
The asynchronous stages of the reset synchronizers are not scan flops and
are left off the chains. The spare flops (see `Spare cells`_) are left off
the chains too, with data, shift input and shift enable held low by their
island's tie cell.

The chains follow the clock trees, so that the two flops of a shift path share
as much of their clock path as possible. A shift path from QN to the next SI
has no logic, and its hold is met by the flop's clock to output alone where
both flops hang on one leaf net. Where they hang on different branches, the 5%
derate on the part of the tree that they do not share, their skew, the 8 ps
uncertainty and the flow's hold margin (see `Repair margins`_) add up to more,
and each such path takes a hold buffer. Chains stitched by location alone,
through horizontal bands, put 2,602 hold buffers on shift paths for this
reason.

Placement stitches the chains through bands after the first global
placement, because the placement checks read the placed design and need
chains. The clock-tree stage stitches them again right after the tree and
the macro clock spine are built, before the port budgets are read and
before repair. The scan flops of a clock are listed depth first from its
port through buffers and clock gates, so the flops below one branch stay
together. The flops on one net of the tree follow a walk to the nearest
flop, starting from the flop listed before them, and the branches below
that net come next, the branch whose flops lie nearest on average first.
The list is then cut into the clock's chains in turn, with lengths that
differ by one at most. Consecutive flops therefore share their leaf net
except where the list passes from one leaf net to the next, and there they
share the tree from the port down to the branch that both leaves hang on.
Taking the later-arriving branch first, so that the capture clock is no
later than the launch clock, was tried and made no difference to the hold
buffers, while the order by location keeps the shift wiring shorter.

``scan_en`` has a buffer tree of its own, built again each time the chains
are stitched: a buffer beside the pin, a root amid the chain buffers, a buffer
for each chain and a leaf for each run of 48 flops along a chain, all
BUFx12f and each at the middle of its loads. Every SE pin is therefore four
buffers from the pin, at most about 375 ps at the slow corner. The clock
gates' test enables join the nearest leaf. Repair leaves the tree's
buffers as built.

A chain never ends on the first stage of a synchronizer, because that flop
must drive nothing but the second stage. The macro-port gates inside the
SRAM wrappers are the exception to the rule above: their test enable is tied
low and ``scan_en`` closes them, so the macro clocks stop during shift. The
enable registers hold shifted data then, and an open gate would read and
write the macros at random, including a read and a write of one row at one
edge.

Floorplan
---------

The core was planned at about 165 x 110 µm (3:2), with the north and south
edges long, sized from the synthesized netlist so that cells (counted at
their scan twins' size), taps and macros fill 52% of it. It was fixed at RTL
freeze from the netlist of that commit, which has 47,392 cells and
7,818.9 µm\ :sup:`2` of cells at scan size with 2,059.9 µm\ :sup:`2` of
macros.

==================  ====================================================
Outline             Figure
==================  ====================================================
Core                169.398 x 113.400 µm (3,137 sites of 0.054 µm by 420
                    rows of 0.27 µm), aspect 1.494
Die                 173.718 x 117.720 µm, a 2.16 µm margin all round
Start utilization   52.0% (cells at scan size, 3,766 taps and the macros)
==================  ====================================================

The core stands larger than planned because the cells measured 7,819
against about 7,670 µm\ :sup:`2` estimated, and the rows through the macro
band need taps and end caps of their own.

Later releases keep this outline with new logic (see `Engineering
changes`_). Release 1.3's logic filled 52.7% of the core at the start, and
logic revision 1.3, whose beat queues have five entries, fills 60.5%. The
floorplan stage and the floorplan check allow a start utilization from one
point below to nine above the 52% at which the outline was sized. The pins are kept too. Every signal
pin's layer and shape are generated from release 1.2's layout into the block
setting ``pin_places.tcl``, and the floorplan places the pins from it in
place of the pin placer, which would move them with the new netlist.

.. code-block:: text

    north:  disp  idx (517)           |   sdat (517)   wb (296)   cmp (16)
    +---------------------------------------------------------------------+
    |       intake, address generation    |   store-data intake, writeback |
    | apb   [A0]ch[A1]   [A2]ch[A3]        |   [D0]ch[D1]   [D2]ch[D3]      |
    | clk   context table, issue, replay queue, completion merge           |
    | scan                                                                 |
    +---------------------------------------------------------------------+
    south:  ld0 req/rsp        fill          ld1 req/rsp    st req/rsp/squash

The eight macros form a band across the core, the address banks in the west
half and the data banks in the east half. Each macro has all its pins on one
long edge (M4), so the macros stand upright in facing pairs. The west macro
of a pair is mirrored about the vertical axis, and the pin edges face each
other across a channel of about 10 µm. The channel holds the banks' input
registers and their clock gates. A pair with its channel is 26.7 µm wide,
and the four pairs take 107 µm of the 165 µm width. The remaining 58 µm forms
the gaps between the pairs and towards the edges.

North of the band lie intake, address generation and writeback, about a
third of the cell area. South of it lie the context table, issue, the replay
queue and completion merge, about three fifths. The band is therefore placed
above the middle, with its lower edge about 50 µm above the south edge and
its upper edge about 26 µm below the north edge, which gives the two regions
about the same density. APB, the clock entry and the
scan ports lie at the west edge.

Ports lie on the edges given by the Interface specification. On the north
edge, descriptors and index beats lie on the west half, and store data,
writeback and completion on the east half. On the south edge, load pipe 0
lies on the west half, the fill port in the middle, and load pipe 1 and the
store pipe on the east half. APB, clocks, resets and scan lie on the west
edge. North and south pins are on M5 and M7, west pins on M4 and M6.

North-south nets pass over the macros on M5 and M7, since the macros block
only M1 to M4, and through the gaps between the pairs. A data-bank pair
carries about 580 such nets (write data and addresses from intake and merge,
read data to writeback and to the store row buffer), against about 975 M5 and
M7 tracks over the pair's width, so the M5 straps over the band are kept to
the pitch that the IR budget needs. An address-bank pair carries about 230.

Signal routing uses M1 to M7. M8 and M9 carry power only.

Spare cells
~~~~~~~~~~~

Spare cells in islands of one mix let a metal-only change fix small logic
faults. They are added by placement after the scan chains are stitched,
left off the chains when the clock-tree stage stitches them again,
legalized with the other cells, and then fixed and kept from repair, so the
clock tree, repair and routing leave them where and as they are. Every input
of an island is tied to the island's TIELOx1 and every output is left open,
except the clock of the spare flop, which is on ``core_clk``. The timer
reports a flop whose clock is held by a tie as an unclocked register, which
the flow's constraint check stops on. A spare flop on the tree also needs no
clock wiring when a change takes it.
The cells are named ``spare_<island>_<kind><n>`` and the tie net
``spare_<island>_low``.

=========  ===================  =====  ===================
Kind       Cell                 Count  Area (µm\ :sup:`2`)
=========  ===================  =====  ===================
``inv``    INVx1_ASAP7_75t_R    2      0.087
``nand``   NAND2x1_ASAP7_75t_R  2      0.175
``nor``    NOR2x1_ASAP7_75t_R   2      0.175
``aoi``    AOI21x1_ASAP7_75t_R  2      0.233
``oai``    OAI21x1_ASAP7_75t_R  2      0.233
``xor``    XOR2x1_ASAP7_75t_R   1      0.175
``buf``    BUFx2_ASAP7_75t_R    1      0.073
``flop``   SDFHx1_ASAP7_75t_R   1      0.365
``tiehi``  TIEHIx1_ASAP7_75t_R  1      0.044
``tielo``  TIELOx1_ASAP7_75t_R  1      0.044
Island                          15     1.604
=========  ===================  =====  ===================

One island is placed at the mean location of the port registers of each
interface (``disp_``, ``idx_``, ``sdat_``, ``wb_``, ``cmp_``, ``ld0_``,
``fill_``, ``ld1_``, ``st_`` and APB), one amid the ``apb_clk`` registers
and one at the south mouth of each macro channel. A target less than 2.5 µm
from an earlier one shares its island, which is the case for the APB ports
and the ``apb_clk`` registers. The core is then cut into 6 x 4 bins. Each
bin is given one island per 1,800 placed cells, rounded, less the islands
already in it, and these go to the middle of equal slices of the bin's cells
by x. A layout that keeps an earlier release's islands (below) takes them in
place of the islands at the targets, and the grid then gives each bin what
its quota asks beyond the kept islands in it, so the islands grow with the
logic. Every island is kept clear of the macros and their halos. Beside each
of the eight tie cells of the minor revision in ``ID``, a tie cell of the
other value (``spare_revision_<N>``) is placed, so that a metal-only change
can flip the bit.

===============================  ==============================================
Spare cells                      Figure
===============================  ==============================================
Islands                          37: 32 kept from release 1.2 (14 at targets,
                                 18 on the grid), 5 added on the grid
Cells                            555 in islands and 8 revision ties, 563 in all
Area                             59.7 µm\ :sup:`2`
Share of the placed cells        0.92% of 60,895 at placement, 0.86% of
                                 65,345 in the routed layout
===============================  ==============================================

The figures are from the build of release 1.7 (run record "Release 1.7").
Release 1.2 placed 32 islands for its 53,211 cells at placement. Logic
revision 1.3 has 60,895 there in the same core, and the grid adds an island
in each of the five bins whose quota grew: ``grid18`` to ``grid22``.

The floorplan check requires the spare cells to be 0.8% to 1.2% of the
placed cells, every island to hold the whole mix within 3 µm of its middle,
an island within 5 µm of each target, and each revision spare within 2 µm of
its tie. Where the islands are kept from an earlier release, the distance to
each target is reported and not judged, because the port registers move
with the new placement. In the final layout every spare must stand where placement fixed
it, as the same cell, tied and open.

From release 1.3 on, a new layout keeps release 1.2's spares. Their places
are written from release 1.3's layout, which holds them where release 1.2
put them, into the block setting ``spare_places.tcl`` (``make
kept-places``), and placement puts every island cell, each revision tie and
its spare there, fixed, before legalization, so the other cells are
legalized around them. Islands that the grid adds are legalized with the
logic. ``make check-spares-kept`` holds the final layout to the previous
release's: each of that layout's spares in its place as its cell, where a
revision spare may be the tie of the other value when its bit changed, and
no cell added to one of its islands. An island that the previous layout has
no cell of is reported as new; the check against placement judges it.

Engineering changes
~~~~~~~~~~~~~~~~~~~

A change of the logic after a release is either patched into the release's
routed database, with the changed cones copied in from the new synthesis,
or laid out anew on the same floorplan. Release 1.3 fixes four faults at the
ports (Design review, Release 1.2 RTL read). Both RTLs were synthesized alike
and compared register by register (``make change-count``):

===================================  ============  ============
Figure                               Release 1.2   Release 1.3
===================================  ============  ============
Cells                                47,381        48,614
Cell area (µm\ :sup:`2`)             9,004.8       9,137.3
Registers                            11,428        11,439
Registers and outputs that differ    --            1,381
Points resting on new registers      --            121
===================================  ============  ============

Synthesized unit by unit, ``gsu_context`` grows by 947 cells and
``gsu_issue`` by 708, for the fault cut of the remaining elements and the
load withdrawal, ``gsu_merge`` by 260 and ``gsu_writeback`` by 44. A patch
of about 1,200 cells across four units is more than twice the 480 cells of
the spare islands, and would put new cells among the most critical paths of
a routed core at 57% utilization. The 11 new registers would also join the
clock tree and the scan chains, which the frozen clock tree of a patch does
not allow. Release 1.3 is therefore a new layout of the new netlist on
release 1.2's floorplan. Sign-off's ``[frozen]`` table compares it with
release 1.2's final layout, rebuilt from its commit (``make
previous-release``), and keeps the pins, their order and the outline. The
new registers are scan flops on the 17 chains in clock-tree order, and
release 1.2's spare cells keep their places. The change uses none of them.

Logic revision 1.3 (release 1.6) adds about 3,100 registers to the beat
queues and changes the load pipes' context choice, on one of the block's
critical paths, so it too is a new layout on the same floorplan, compared
with release 1.5's final layout by ``[frozen]``. Synthesized alike, it has
54,314 cells against 48,614. Release 1.7 lays out the same logic anew, with
the added spare islands and the channel straps, and ``[frozen]`` compares it
with release 1.6's final layout.

Power grid
----------

The grid has M1 and M2 rails on the standard-cell rows, M5 and M6 straps,
denser over the macro band, and an M7, M8 and M9 mesh fed from bumps on M9.
Each channel between two facing macros gets an M5 strap pair at each edge
and one in its middle, less those that a regular strap inside the channel
stands near, so that no rail across a channel is fed from one end alone or
runs more than about 2 µm to a strap (18 pairs in the seven channels). The
clock gates of the contexts and the root buffers of their trees, the
block's densest switching current, gather in the channel between address
banks 2 and 3.
The bump array has a 50 µm pitch, with VDD and VSS alternating in a
checkerboard, so each rail has one bump per 5,000 µm\ :sup:`2`. A 165 x 110 µm
core holds between three by two and four by three bump sites, depending on
where the array falls, which is three to six bumps per rail. The block is
analysed at the alignment that gives the highest drop, which is the one with
three bumps per rail.

The static drop limit is 3% per rail at 1.25 times full-load power. Static
drop scales with current, so the limit at the full-load workload's power is
3% / 1.25 = 2.4%, which is the figure that sign-off checks. At 0.63 V this
is 15.1 mV. Sign-off takes the drop at the typical corner's power and gives
it as a share of that corner's 0.70 V supply. The typical corner draws more
current than SS, so its drop in millivolts is the larger one, and that drop
is compared with the 15.1 mV. The block is flat, so the whole on-die share of
the drop is the block's.

For IR each macro must be taken at 1.5 mW or more at one access per cycle.
The macros' Liberty gives 1.345 pJ per clock edge at a port, which is
2.15 mW per clocked port at 800 MHz, so the power that sign-off computes from
the full-load activity covers the requirement. At full load each macro port
is clocked in about three cycles of four, which puts the eight macros at
about 26 mW together. This figure rests on the typical-only macro model and
is an estimate.

Sizes and margins
-----------------

Cells and area
~~~~~~~~~~~~~~

Flops are counted from the register widths that the units need, with 32
replay entries. Area takes 0.365 µm\ :sup:`2` for a scan flop (SDFHx1) and
0.09 µm\ :sup:`2` for any other cell, which is the mean of a logic mix of
NAND, AOI, XOR, inverter and buffer cells of one to two drive. The figures are
estimates until the first synthesis.

=================  ======  ======  ===================
Unit               Cells   Flops   Area (µm\ :sup:`2`)
=================  ======  ======  ===================
``gsu_intake``     10,000  5,900   2,520
``gsu_addr_gen``   6,000   1,190   870
``gsu_context``    9,000   2,300   1,440
``gsu_issue``      7,000   1,670   1,090
``gsu_replay``     9,000   2,780   1,570
``gsu_merge``      4,000   670     540
``gsu_writeback``  3,000   360     370
``gsu_apb``        3,000   460     400
Wrappers           2,000   10      180
Total              53,000  15,330  8,980
=================  ======  ======  ===================

The macros take 4 x 8.36 x 33.6 + 4 x 8.36 x 28.0 = 2,060 µm\ :sup:`2` and
the tap cells about 100 µm\ :sup:`2`. Cells, taps and macros come to about
9,830 µm\ :sup:`2`, which at 52% needs 18,900 µm\ :sup:`2`, or 168 x 112 µm
at 3:2. The planned 165 x 110 µm core is 4% smaller and would start at 54%.
The request queues of the issue unit (about 750 flops) were the main addition
to the plan's count at RTL freeze. The five-entry beat queues of logic
revision 1.3 add about 3,100 flops to the intake, whose row now holds them,
so the block is about 54,000 cells against the plan's 48,000 (see
`Floorplan`_). The free area left by the start utilization takes the
buffers, hold cells and clock tree that placement and repair add.

Pins against the edges
~~~~~~~~~~~~~~~~~~~~~~

======  ========================================================  =====  =========
Edge    Interfaces                                                Pins   Layers
======  ========================================================  =====  =========
North   ``disp_`` 127, ``idx_`` 517, ``sdat_`` 517,               1,473  M5 and M7
        ``wb_`` 296, ``cmp_`` 16
South   ``ld0_`` 141, ``ld1_`` 141, ``st_`` 157, ``fill_`` 43     482    M5
West    APB 81, clocks, resets, scan and test 40                  121    M4 and M6
======  ========================================================  =====  =========

Pins are placed on every second track, which is 0.096 µm on M5, 0.128 µm on
M7 and 0.096 µm on M4. The north edge is the dense one. Its east half
(82.5 µm) holds 829 pins, which on M5 alone would fill 97% of its 859 places.
With M5 and M7 together the east half has 1,504 places and is 55% full, and
the west half (644 pins) is 43% full. The whole north edge is 49% full on the
two layers, and its pins take about 81 µm if packed. The south edge fills 28%
of M5, and the west edge 11% of M4. M3 is left to the cells' own routing.

Port timing
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the block's registers.
What is left inside the block is the period less the budget outside and the
40 ps setup uncertainty.

=============================================  ========  =======  =====================================
Ports                                          Outside   Inside   Inside path at the slow corner
=============================================  ========  =======  =====================================
``disp_``, ``idx_``, ``sdat_``, ``wb_``,       500 ps    710 ps   Input: about 35 ps of setup leaves
``cmp_``                                                          about 675 ps for wire and buffers.
                                                                  Output: about 100 ps clock-to-output
                                                                  leaves about 610 ps.
``ld0_``, ``ld1_``, ``st_``, ``fill_``         560 ps    650 ps   Input about 615 ps, output about
                                                                  550 ps
APB                                            5 ns      4.96 ns  on the 10 ns ``apb_clk``
=============================================  ========  =======  =====================================

Every input goes to a register and every output comes from one, and a ready
passes one AND gate with the domain reset. A buffered wire across the whole
core stays well inside these figures, so the port registers can sit at their
unit rather than at the edge. The hold side sets their clock. With a minimum
input delay of zero, a port register's clock must not arrive much later than
the mean, and port registers are balanced with the rest of the tree to
within 20 ps. At the fast corner a data input still misses hold by 12 to
35 ps before repair, 26 ps of it from the 5% derates on a tree of about
160 ps. Hold repair gives such an input one of the kit's delay cells (HB2 to
HB4), which are barred from every other step.

Writeback latency
~~~~~~~~~~~~~~~~~

Beat 0 of a gather can first be taken at the fifth edge after the edge that
takes its last element's return, with writeback idle (see `Element
pipeline`_). The stages are the response input register, the data-bank write
registers with the done bit, completion detect with the read address register,
the bank read and the beat register. The testbench figure wb_latency_cycles
counts to the edge that raises ``wb_valid``, one before, and reads 4 against
its goal of six. The data reaches the macro one edge before the read.

Fill history depth
~~~~~~~~~~~~~~~~~~

The answer to a request comes at most 8 cycles after the edge *T* at which
the request was taken. It is registered at the port, decoded at the next
edge, and its replay entry is written at the edge after that, at most
*T* + 10. The allocation compare sees the fill register and the twelve fills
before it, that is every fill registered from 13 edges before the entry is
written. A fill registered at *T* or later is therefore seen, with three
cycles to spare for a further register stage in the return path. A fill
registered at the write edge or later is seen by the wakeup compare.

Throughput
~~~~~~~~~~

With both load pipes enabled and L1 hits, each pipe issues one element a
cycle, also across ops: a pipe keeps its context only while the context has
an eligible element for it after the cycle's pick, so it takes the next
context in the cycle after issuing the last one. A stream of 32-element
gathers on eight contexts therefore issues each in 16 cycles (64 elements of
32 bits in 32). Address generation supplies four elements a cycle, ahead of the three
that full load takes (two loads and one store). At full load the data-bank
read ports carry the store-data rows one cycle in four (64-bit) or one in
eight (32-bit), and writeback eight rows per 16 cycles of gather issue, so
the read ports are busy at most three cycles in four. Misses do not lower hit
throughput, because a full replay queue turns a miss into a retry.

Throughput under misses is measured with eight contexts of 64-bit gathers on
both load pipes, every element on a line of its own, 10% of the lines missing
and the fill of a missed line arriving 40 cycles after the missed request.
Hits are answered after two cycles. With ``REPLAY_DEPTH`` at 16, a 32-element
gather then takes 17.5 cycles on average (1.83 elements a cycle), against 16
with hits. The replay queue is rarely full at this load, so fewer than one
miss in a hundred is handled as a retry.

Insertion delay
~~~~~~~~~~~~~~~

The stack of `Clocking`_ sums to 335 ps against 350 ps, which leaves 15 ps.
The macro clock pins arrive about 75 ps earlier than the registers.

Repair margins
~~~~~~~~~~~~~~

The clock-tree and global-route stages repair timing on their own wire
estimates, and the engineering change repairs setup and hold on sign-off's
extraction of the routed layout. The margins of the first two come from the difference
between their estimates and sign-off's extraction, end by end, which
``make correlation`` measures on a routed build. On the release 1.1 layout
the global-route estimate read the hold ends that it had repaired at most
2 ps better than sign-off did (99% within 1.75 ps) and the setup ends within
60 ps of the worst at least 6 ps worse, which gave a setup margin of 34 ps.
On releases 1.2 and 1.3 the setup ends at 40 to 60 ps read at least 3.2 ps
worse (first percentile). The threshold recovery of release 1.4 leaves many
more ends near the margin, and the estimate then reads some of them faster
than sign-off does: on the trial build with a margin of 41 ps, the first
percentile of the 359 ends at 40 to 60 ps read 3.0 ps better at global route
than at sign-off (the lowest 10.8 ps, on ``u_issue.chosen_ctx``). The setup
margin is therefore 43 ps. On release 1.4's own build, made with it, the
first percentile of the 127 such ends reads 1.6 ps better (the lowest 3.4
ps), so an end repaired to exactly 43 ps reads at least 41.4 ps at the first
percentile (run record "Release 1.4"). Detailed routing of logic revision 1.3
at 66% utilization took more from the worst paths than before, so that two
ends read under 40 ps on sign-off's extraction, and the engineering change
repairs setup too. On the release 1.5 layout the change's own timing on
sign-off's extraction read the worst setup end 0.1 ps worse than sign-off,
and on the first layout of revision 1.3 its 50 worst hold ends at FF lay
within 1.05 ps of sign-off's.

=======  ======  ======================================================
Check    Margin  Derivation
=======  ======  ======================================================
Setup    43 ps   The 40 ps that sign-off must show at SS, plus the 3 ps
                 by which the estimate reads near-critical ends faster
                 (first percentile)
Hold     7 ps    The engineering change's 5 ps at FF, plus the 2 ps by
                 which the estimate reads repaired ends faster
ECO      41 ps   40 ps, plus 1 ps for the difference between the change's
setup            own timing on sign-off's parasitics and sign-off's
ECO      6.5 ps  5 ps, plus the 1.5 ps that the change accepts between its
hold             own timing and sign-off's before it starts
=======  ======  ======================================================

The placement estimate of the tree stage scatters more widely than the
global-route one, so the tree stage takes the same margins and the
global-route stage repairs what it leaves.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Registers, logic and repair cells are regular-threshold (RVT) cells unless a
path needs the faster low-threshold (LVT) twin, and the clock tree and clock
gates are LVT. At the slow corner an LVT cell leaks several times as much as
its RVT twin, so every LVT cell outside the clock network must be paid for
by an end that needs it. Synthesis maps to both thresholds, and the timed
placement and the port buffers add LVT cells. A repair that sizes all cells
together for slack and area leaves LVT cells on paths with slack to spare,
because an LVT twin costs no area.

The setup repair of the tree stage therefore sizes, buffers and rebuilds
logic but swaps no threshold. Every LVT cell outside the clock network is
then tried on its RVT twin, from the most slack down, and keeps the twin
where no end falls below the setup margin and no end already below it loses
time. The global-route stage repairs hold first, because a setup repair that
starts from ends that miss hold is taken back whole, then repairs setup with
threshold swaps allowed, and tries the cells that this repair moved to LVT
in the same way. Cells are tried in groups where the slack is ample and one
by one near the margin. On release 1.3's logic the tree stage returns 8,689
cells and the global-route stage 6,862 to RVT, and the final netlist holds
3,929 LVT cells outside the clock network, against 12,787 in release 1.3
(run record "Release 1.4").

Replay depth
~~~~~~~~~~~~

The depth sets the logic size most. The plan took a replay entry at about
220 cells. The trial syntheses at the slow corner, with every register kept,
measured about 590 cells an entry: the 42-bit line compare, the entry's row
and column of the age matrix, its share of the oldest-ready select and the
allocation compare against the fill history.

=====  ======  =====================
Depth  Cells   Area (µm\ :sup:`2`)
=====  ======  =====================
16     47,266  8,989
17     47,376  9,036
18     49,101  9,173
24     52,333  9,574
32     56,698  10,123
=====  ======  =====================

The depth is kept to whole groups of eight entries, one clock gate each. Of
those, 16 brings the block nearest 48,000 cells, so ``REPLAY_DEPTH`` is 16.
A depth of 17 would come 110 cells nearer at the cost of a group gate for a
single entry. Hit throughput does not depend on the depth, because loads
reserve no entry. The unit estimates of `Units`_ are the plan's, and the
measured split is recorded with the runs.

Verification
------------

The testbench is self-checking and written from this specification and the
Interface specification, with a SystemVerilog reference model and a
load-store model that gives hits, misses, retries, faults, fills before,
with and after the miss answer, and back-pressure. The replay and completion
rules are model-checked before their RTL, as described in the Protocol
models document. Each counterexample of the models becomes a testbench case.
