Celestite-GSU interface
=======================

Celestite-GSU (top module ``celestite_gsu``) is reached through nine
interfaces: four on the north edge towards vector dispatch and the register
file, four on the south edge towards the load-store unit, and APB on the west
edge. Every input other than a ready is registered at the boundary, and every
output comes from a register. A ready input reaches the output registers of
its interface through a few gates, so that a registered valid can transfer in
every cycle. A valid/ready transfer takes place at a rising edge of ``core_clk``
at which both valid and ready are high. Once valid is high it stays high, with
its payload unchanged, until the transfer. There are two exceptions. A load
or store request at or above a new fault element of its context is withdrawn
(see `Faults and restart`_), and every valid falls at the first edge of the
core domain's reset (see `Resets`_). Payload bits are undefined while valid is
low. Each ready is a register output gated by the domain reset.

Element numbers are 6 bits. A vector is 2,048 bits, so an op holds 32
elements of 64 bits or 64 elements of 32 bits. Addresses are 48-bit byte
addresses and a line address is bits 47:6 of an address.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Port
     - Width
     - Description
   * - ``core_clk``
     - 1
     - Core clock, 1.25 ns. Every port below except APB is on it.
   * - ``core_rst_n``
     - 1
     - Core reset, active low, asserted asynchronously.
   * - ``apb_clk``
     - 1
     - APB clock, 10 ns, asynchronous to ``core_clk``.
   * - ``apb_rst_n``
     - 1
     - APB reset, active low, asserted asynchronously.
   * - ``scan_en``
     - 1
     - Scan shift enable. Held at 0 in functional mode.
   * - ``test_mode``
     - 1
     - Bypasses the reset synchronizers. Held at 0 in functional mode.
   * - ``scan_in``
     - 17
     - Scan chain inputs. Chains 0 to 15 are on ``core_clk``, chain 16 on
       ``apb_clk``.
   * - ``scan_out``
     - 17
     - Scan chain outputs.

Each reset enters a synchronizer in its own domain (two stages with
asynchronous assertion) followed by two further flops without asynchronous
reset. The last flop gives the domain reset. It drives every synchronous
reset, the reset override of every clock gate and the gating of every ready,
so the neighbours see reset assertion and release only as clean synchronous
changes, two to four edges after the pin. With ``test_mode`` high, the domain
reset follows the pin directly.

Dispatch (``disp_``)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Width
     - Description
   * - ``disp_valid``
     - 1
     - Descriptor offered.
   * - ``disp_ready``
     - 1
     - Descriptor taken.
   * - ``disp_ctx``
     - 3
     - Context of the op.
   * - ``disp_store``
     - 1
     - 1 for a scatter (indexed store), 0 for a gather (indexed load).
   * - ``disp_wide``
     - 1
     - Element and index width: 1 for 64 bits, 0 for 32 bits.
   * - ``disp_scale``
     - 2
     - Index scale as a shift: 0, 1, 2 or 3 for 1, 2, 4 or 8.
   * - ``disp_base``
     - 48
     - Base byte address.
   * - ``disp_mask``
     - 64
     - Element mask. Bits 63:32 are ignored for 64-bit elements.
   * - ``disp_start``
     - 6
     - First element of the op (0, or the restart element after a fault).

Element *e* is active when ``disp_mask[e]`` is 1, *e* is at least
``disp_start`` and *e* is below the element count (32 or 64). Inactive
elements are never requested and are never written back.

A descriptor may be sent for a context only after the completion report of
that context's previous op has been accepted. Descriptors pass through a
two-entry intake queue into the context's descriptor register. The descriptor
must not be held back waiting for index or store-data beats to be taken.

Block enable (APB register ``CTRL``) gates ``disp_ready`` only. Index and
store-data beats of ops already taken are always accepted.

Index and store-data beats (``idx_``, ``sdat_``)
------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Width
     - Description
   * - ``idx_valid``, ``idx_ready``
     - 1, 1
     - Index beat handshake. ``idx_ready`` is registered.
   * - ``idx_ctx``
     - 3
     - Context of the beat.
   * - ``idx_data``
     - 512
     - Eight 64-bit or sixteen 32-bit signed indices, element 0 of the beat
       in the low bits.
   * - ``sdat_valid``, ``sdat_ready``
     - 1, 1
     - Store-data beat handshake. ``sdat_ready`` is registered.
   * - ``sdat_ctx``
     - 3
     - Context of the beat.
   * - ``sdat_data``
     - 512
     - Store data, in the same layout as ``idx_data``.

Every op takes exactly four index beats and every scatter exactly four
store-data beats, in order within a context. Beat *k* holds elements 8k to
8k+7 for 64-bit elements and 16k to 16k+15 for 32-bit elements. Beats of
different contexts may interleave in any order. A beat belongs to the latest
op of its context, so it must not be offered before that op's descriptor is
offered. A beat may be offered together with its op's descriptor, and may be
taken before it. Each kind of beat passes through a five-entry queue. A beat
that waits on its descriptor stays there while beats of other contexts pass
it, so an op's beats are taken while the next op's descriptor waits on
``disp_``, also with the block disabled. One op at a time can have beats that
wait on their descriptor, at most four of each kind.

An op is not complete, and its context is not free, until its four index
beats and, for a scatter, its four store-data beats have been taken. This
holds also when every active element completes or faults earlier.

Writeback and completion (``wb_``, ``cmp_``)
--------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Width
     - Description
   * - ``wb_valid``, ``wb_ready``
     - 1, 1
     - Writeback beat handshake.
   * - ``wb_ctx``
     - 3
     - Context.
   * - ``wb_beat``
     - 3
     - Beat number, 0 to 7 in order.
   * - ``wb_data``
     - 256
     - Bytes 32b to 32b+31 of the gathered vector for beat *b*.
   * - ``wb_be``
     - 32
     - Byte enables. A byte is enabled when its element is active, below the
       fault element and completed. Disabled bytes carry zero.
   * - ``cmp_valid``, ``cmp_ready``
     - 1, 1
     - Completion report handshake.
   * - ``cmp_ctx``
     - 3
     - Context.
   * - ``cmp_fault``
     - 1
     - 1 when some element faulted.
   * - ``cmp_elem``
     - 6
     - The lowest faulting element. 0 without a fault.
   * - ``cmp_code``
     - 4
     - Its fault code. 0 without a fault.

A gather is complete when every active element below its fault element is
done, every request it issued has been answered and its four index beats
have been taken; a scatter also needs its four store-data beats. A gather
then sends eight beats, 0 to 7, even where none of a beat's bytes is
enabled, and then its completion report. No other op's beat comes between
them, and the report is presented only after beat 7 has been taken. With
writeback idle, beat 0 can first be taken at the fifth edge after the edge
that takes the hit completing the gather. A 32-bit element *e* occupies bytes
4e to 4e+3 and a 64-bit element bytes 8e to 8e+7. A scatter sends only a
completion report. Completion reports of scatters leave in the order in which
the scatters' descriptors were taken. Reports of gathers, and a gather's
report against a scatter's, leave in any order. Completed ops are served
round-robin by context, starting above the context served last (after a core
reset, from context 0), so a completed gather waits for at most seven other
ops.

A context is free for its next descriptor when its report has been taken.

Load pipes (``ld0_``, ``ld1_``)
-------------------------------

The two load pipes have the same ports. ``ldN`` stands for ``ld0`` or
``ld1``.

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Width
     - Description
   * - ``ldN_req_valid``, ``ldN_req_ready``
     - 1, 1
     - Load request handshake.
   * - ``ldN_req_addr``
     - 48
     - Byte address of the element.
   * - ``ldN_req_wide``
     - 1
     - 1 for an 8-byte element, 0 for a 4-byte element.
   * - ``ldN_req_split``
     - 1
     - The element's bytes lie in two 4 KiB pages.
   * - ``ldN_req_ctx``, ``ldN_req_elem``
     - 3, 6
     - Tag: context and element.
   * - ``ldN_rsp_valid``
     - 1
     - Response. Never back-pressured.
   * - ``ldN_rsp_ctx``, ``ldN_rsp_elem``
     - 3, 6
     - Tag of the request answered.
   * - ``ldN_rsp_status``
     - 2
     - 0 hit, 1 miss, 2 retry, 3 fault.
   * - ``ldN_rsp_data``
     - 64
     - Hit: the element's bytes, 4-byte elements in bits 31:0. Miss: bits
       41:0 hold the line address that missed. Other bits are ignored.
   * - ``ldN_rsp_code``
     - 4
     - Fault code, 1 to 14, with status 3.

A load request at or above a new fault element of its context is withdrawn
without a transfer, as `Faults and restart`_ describes. Every other load
request stays valid until it is taken or until the first edge of the core
domain's reset.

With both load pipes enabled, pipe *p* serves the elements whose data word
has bit 1 equal to *p*. The data word is the element number for 64-bit
elements and the element number divided by two for 32-bit elements. With one
load pipe enabled, every load goes to it.

The first load of a gather has a fixed latency when the gather finds the block
idle, that is, when no context is active, every request has been answered and
no change of the pipe enables is pending. If its descriptor and its index beat
0 are taken at the same edge *E*, its lowest active element has a canonical
address and is among the first four elements that the block takes from beat 0
(elements 0 to 3 of a 64-bit op, elements 0, 1, 4 and 5 of a 32-bit op), and a
load pipe is enabled, then that element's request is presented so that it can
be taken at edge *E* + 10. This holds after a core reset as well as in normal
operation.

The load-store unit answers every request exactly once, 1 to 8 cycles after
the edge at which the request was taken. A miss answer names the line that
missed, which for an element that spans two lines is the line not present.
The fill of that line arrives on ``fill_`` at some edge from the request's
own edge onwards: before, with or after the miss answer.

A response is handled as follows.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Status
     - Outcome
   * - hit
     - The data is written to the element's data bank and the element is
       done.
   * - miss
     - The element waits in the replay queue on the line named. It is
       requested again, on the same pipe, once that line has been filled. A
       miss that finds the queue full is handled as a retry.
   * - retry
     - The element becomes eligible again and is requested later.
   * - fault
     - The element faults. See `Faults and restart`_.

A response whose tag names no element in flight is dropped. This happens
after a core reset and for elements at or above a context's fault element.

Store pipe (``st_``)
--------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 68

   * - Port
     - Width
     - Description
   * - ``st_req_valid``, ``st_req_ready``
     - 1, 1
     - Store request handshake.
   * - ``st_req_addr``
     - 48
     - Byte address of the element.
   * - ``st_req_data``
     - 64
     - Store data, 4-byte elements in bits 31:0.
   * - ``st_req_be``
     - 8
     - Byte enables: ``0x0f`` for 4-byte and ``0xff`` for 8-byte elements.
   * - ``st_req_split``
     - 1
     - The element's bytes lie in two 4 KiB pages.
   * - ``st_req_ctx``, ``st_req_elem``
     - 3, 6
     - Tag.
   * - ``st_rsp_valid``
     - 1
     - Response. Never back-pressured.
   * - ``st_rsp_ctx``, ``st_rsp_elem``
     - 3, 6
     - Tag of the store answered.
   * - ``st_rsp_status``
     - 1
     - 0 done, 1 fault.
   * - ``st_rsp_code``
     - 4
     - Fault code, 1 to 14, with status 1.
   * - ``st_squash_valid``
     - 1
     - Squash, one cycle, never back-pressured.
   * - ``st_squash_ctx``, ``st_squash_elem``
     - 3, 6
     - Context and the first element whose stores are discarded.

The store pipe serves one scatter at a time, in the order in which the
scatters' descriptors were taken, and its elements in ascending order. Two
stores of one scatter to one address therefore leave in element order, and
the higher element is the final value. Two scatters to one address leave in
dispatch order, and the later scatter is the final value.

The store pipe moves to the next scatter once the last store of the current
one has been taken, without waiting for its answers or its report. When every
index and store-data beat of the next scatter was taken at least 22 edges
before the last store of a scatter that ends without a fault, the block is
enabled and ``st_req_ready`` stays high, the next scatter's first store is taken at most
eight edges after that last store. This holds whatever ``wb_ready`` does,
because the register file's back-pressure does not hold the store pipe. Load
hits answered after those beats were taken can delay it further, since
returns are written to the data banks ahead of store data.

The load-store unit holds a context's stores until that context's completion
report is taken on ``cmp_``, and only then makes them visible. A squash
discards the held stores of its context at and above its element, including
a store taken at the same edge as the squash. The block sends no store of that
context at or above the element after the squash. One squash is sent per
cycle. Where two are due in one cycle, the lower context goes first and the
other follows in the next cycle.

Fill (``fill_``)
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Width
     - Description
   * - ``fill_valid``
     - 1
     - A line has been filled.
   * - ``fill_line``
     - 42
     - Its line address.

A fill wakes every replay entry waiting on its line, provided that the fill
arrives at or after the edge at which the missed request was taken. Where several entries
are ready, the oldest is requested first. Entries waiting on one line leave
one per cycle per pipe.

Faults and restart
------------------

An element faults on a fault response, or in address generation when its
address is not canonical: base plus the scaled, sign-extended index is
negative, or its last byte lies at or above 2\ :sup:`48`. An address fault
has code 15 and the element is never requested.

Each context keeps its fault element, the lowest element that has faulted,
and its code. A fault below the current fault element replaces both. Elements
below the fault element still complete. Elements at or above it are no
longer selected and have later responses dropped. A load of such an element
that was already selected or queued for its port may still be sent, up to the
seventh edge after the fault response. No load at or above an address fault
is sent, since the fault element is set before any such load reaches its
port. A pending load request at or above a known fault may also be
withdrawn. This release withdraws a presented load
at or above the fault at the edge after it sets the fault element, whether
``ldN_req_ready`` is high or low, and presents none after that edge. A load
at or above the fault that is queued behind a presented load of another
context or below the fault is withdrawn without being presented once the
port takes the load ahead of it. Until then the faulting context's
completion report waits. Replay entries of such elements are freed without a
request when they next become ready.
A store at or above it that has not yet been taken is withdrawn, and a squash
from the fault element is sent for a scatter. The completion report gives the
fault element and code, and dispatch restarts the op with ``disp_start`` set
to that element.

Ordering between ops
--------------------

Dispatch decides the order of ops that touch one address. The block keeps
store-to-store order between scatters (above). The order between a gather and
a scatter is free: a gather's load may be answered before or after a store of
a scatter on another context, whichever was dispatched first. Dispatch must
hold back an op that may overlap an active op of the other kind until that
op's completion report has been taken.

Requests that meet on one resource inside the block have the outcomes below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two stores of one scatter on one address
     - Element order; the higher element is final.
   * - Two scatters on one address
     - Dispatch order; the later scatter is final.
   * - Gather and scatter on one address
     - Free order.
   * - Two replay entries on one line
     - Both wake on one fill; the older is requested first.
   * - A return and a store-data beat on one data bank
     - The return is written first; the beat waits.
   * - The store and a load pipe on one address bank
     - The store takes the bank; the load pipe takes another element.
   * - Writeback and a store-data row read on the data banks
     - Either order; neither result changes.
   * - A context reused after completion
     - Responses for the old op cannot arrive, since the context was free
       only once every request had been answered.
   * - A squash racing returns of the same context
     - Returns at or above the squash element are dropped; those below
       complete.

Pipe enables
------------

The ``CTRL`` register holds an enable for each pipe. A change of the load
pipe enables, or of the store pipe enable, takes effect in the first cycle in
which no context is active. Where no pipe of a kind (load or store) is enabled
in effect, a change to that kind's enables takes effect at once, since no
request of that kind can be in flight. An op whose kind has no enabled pipe
waits, active, until one is enabled.

Resets
------

A core reset alone clears every context, the intake queues, the replay queue,
the configuration registers and the counters. Every ready on ``core_clk`` is
low while the core domain is in reset, and every valid falls at the first edge
of it, so a transfer can still take place at that edge. A request taken then
is answered and its answer dropped, a store taken then is discarded by the
squashes after the release, and a report taken then completes its op. After
release, the block sends a squash from element 0 for each of the eight
contexts, in ascending order of context, one per cycle, and keeps
``disp_ready``, ``idx_ready`` and ``sdat_ready`` low for 16 cycles, so that
stores held from before the reset are discarded and every response to a
request from before the reset has arrived (and been dropped) before a new op
can start. An op that was in progress at a core reset is lost, with no
writeback or report, and dispatch must send it again. An APB access while
the core domain is in reset ends with ``apb_pslverr`` high. An access that
starts within a few ``apb_clk`` cycles of the release may end either way.

An APB reset alone returns the APB side of the bridge to idle, and
``apb_pready`` is low while the APB domain is in reset (with ``test_mode``
high, from the pin itself). The configuration and the counters, which are on
``core_clk``, are kept. A write in progress at the APB reset may or may not
take effect. With ``test_mode`` low, the slave is unaffected by the pin until
the domain reset takes effect, so an ``apb_pready`` that is already high stays
high, also when ``apb_psel`` and ``apb_penable`` fall with the reset, and
falls with the domain reset two to four edges of ``apb_clk`` after the pin.

A reset pin that is asserted again within four edges of its release can
release its domain for one cycle, because the two plain flops after the
synchronizer have no asynchronous reset. The domain then enters reset again
two edges after the pin, and after the final release the squash sequence
starts again from context 0.

``test_mode`` may change only while both ``core_rst_n`` and ``apb_rst_n`` are
low. The change must come at least two rising edges of each clock after both
pins are low, and both pins must stay low for at least two rising edges of
each clock after it. Each domain reset is taken from the pin in test mode and
from the last synchronizer flop otherwise, and a change switches between the
two. During a release the two differ, so the domain reset would end off the
clock edge. For example, ``test_mode`` rising one edge after a core release
with ``test_mode`` low ends the core domain reset at once, and the readies
rise two or three cycles earlier than after a synchronized release. Two edges
after the pin falls, the last synchronizer flop is low as well, so a change in
reset leaves the domain reset low. The two edges before the release cover the
``test_mode`` path, which the constraints bound to one 10 ns shift period. In
test mode the domain resets follow the pins, and the tester times their
release against the clocks.

APB (``apb_p*``)
----------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - Port
     - Width
     - Description
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - 1, 1, 1
     - APB control.
   * - ``apb_paddr``
     - 12
     - Byte address; bits 1:0 are ignored.
   * - ``apb_pwdata``, ``apb_prdata``
     - 32, 32
     - Write and read data.
   * - ``apb_pready``
     - 1
     - Access complete. Every access has at least two wait cycles, while the
       request crosses to ``core_clk`` and back, except one that a core reset
       cuts short, which may end with ``apb_pslverr`` after one.
   * - ``apb_pslverr``
     - 1
     - Error, with ``apb_pready``: unmapped address, or core domain in reset.

.. list-table:: Registers
   :header-rows: 1
   :widths: 10 14 10 14 52

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - RW
     - 0x0000000F
     - [0] block enable, [1] load pipe 0 enable, [2] load pipe 1 enable,
       [3] store pipe enable. Bits 31:4 read as 0.
   * - 0x004
     - ``STATUS``
     - RO
     - 0x0000000E
     - [0] some context active, [1] load pipe 0, [2] load pipe 1 and [3]
       store pipe enabled in effect, [15:8] active contexts. The enables in
       effect are 0 in the first cycle after reset and follow ``CTRL`` from
       the next.
   * - 0x008
     - ``FAULT``
     - RO, W1C
     - 0x00000000
     - [0] valid, [3:1] context, [9:4] element, [13:10] code of the first
       faulting completion report taken since the register was cleared. A
       write with bit 0 set clears it.
   * - 0x00C
     - ``ID``
     - RO
     - 0x47530103
     - [7:0] minor revision, [15:8] major revision, [31:16] block identifier
       0x4753. This release reads 1.3.
   * - 0x010
     - ``CNT_OPS``
     - RC
     - 0
     - Completion reports taken
   * - 0x014
     - ``CNT_LD0``
     - RC
     - 0
     - Requests taken on load pipe 0
   * - 0x018
     - ``CNT_LD1``
     - RC
     - 0
     - Requests taken on load pipe 1
   * - 0x01C
     - ``CNT_ST``
     - RC
     - 0
     - Requests taken on the store pipe
   * - 0x020
     - ``CNT_MISS``
     - RC
     - 0
     - Miss responses
   * - 0x024
     - ``CNT_RETRY``
     - RC
     - 0
     - Retry responses, and misses handled as retries
   * - 0x028
     - ``CNT_REPLAY``
     - RC
     - 0
     - Requests from the replay queue taken on either load pipe
   * - 0x02C
     - ``CNT_FAULT``
     - RC
     - 0
     - Fault responses and address faults

Counters are 32 bits and wrap. RC means that a read returns the count and a
write of any value clears it. Events are counted one cycle after they happen,
and an event at the edge of a clearing write is kept. ``CNT_MISS`` counts
every miss response, also one that is dropped or handled as a retry.
``CNT_RETRY`` counts every retry response, also one that is dropped, and every
miss handled as a retry. A response that arrives after a core reset's release
to a request from before it is counted like any other.
``CNT_FAULT`` counts every fault response and the address fault of every
active element, once each, those above an earlier fault of the op included.
A write to ``STATUS`` or ``ID`` is ignored and ends with
``apb_pslverr`` low. Any other offset ends with ``apb_pslverr`` high, and a
read there returns 0.

Each bit of the minor revision in ``ID`` is driven by a tie cell of its own,
with a spare tie cell of the other value placed beside it. A metal-only change
can then set the minor revision without new base layers. The major revision
and the block identifier are fixed in the logic.

The revision identifies the logic, not the layout. A release that lays out
the same logic again keeps the revision of the release whose logic it
carries, so release 1.2 reads 1.1 (0x47530101). Release 1.3 carries new
logic and reads 1.2 (0x47530102), and release 1.6 reads 1.3 (0x47530103).
The minor revision changes with the logic
only, by an RTL change or a metal-only change to the ties.
