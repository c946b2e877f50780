Interface faults of release 1.2
===============================

A read of release 1.2's RTL against the Interface specification found four
faults at the ports. Each gets a check in the testbench that fails on that
RTL, before any fix:

- F1 (Faults and restart): a load at or above a known fault may be sent only
  up to the seventh edge after the fault response. The load queues never
  withdrew a load, so a load held by a low ``ldN_req_ready`` left whenever
  the pipe took it.
- F2 (Store pipe): the next scatter's first store must follow the last store
  of the scatter before within eight edges. A store-data row read waited for
  room behind a writeback row held by ``wb_ready``, so the register file's
  back-pressure held the store pipe without bound.
- F3 (APB): ``CNT_FAULT`` counts the address faults of every active element.
  Elements above an earlier fault left the count one cycle after the fault
  was set, so the count depended on timing.
- F4 (Writeback and completion): completed ops are written back round-robin.
  The RTL took the lowest finished context, so a high context could wait
  without bound.

Checks added
------------

==========  ==========  =====================================================
Fault       Run         Check
==========  ==========  =====================================================
F1          faults      The reference model judges every load offered after a
                        fault, taken or not, against the seventh edge after
                        each fault response that lies at or below it. The
                        load-store model holds the load pipes' ready low for
                        stretches around the faults, and the directed case
                        ``fault_behind_stalled_load`` stalls ld0 with elements
                        8, 9, 12 and 13 queued while ld1 answers element 2
                        with a fault.
F2          throughput  ``scatter_chain_beside_writeback``: two scatters beside
                        a gather's writeback with ``wb_ready`` low 28 edges in
                        32, eight rounds; every step between stores is held to
                        eight edges (``FIGURE store_gap_cycles``).
F3          faults      ``address_fault_count``: address faults at elements 3
                        and 20, 3 and 8, 3 and 4 (64-bit) and 3 and 40 (32-bit)
                        must each count 2; every group of the faults run checks
                        all eight counters against the reference model.
F4          throughput  ``writeback_rotation``: a steady stream of short
                        gathers finishing on all eight contexts; no finished
                        gather waits more than 88 cycles for beat 0 (seven
                        other contexts of 12 cycles each, plus the 4 cycles
                        of an idle block), and no other context is written
                        back twice meanwhile (``FIGURE
                        writeback_wait_cycles``).
ID          registers,  ``ID`` reads 0x47530102, the next logic revision.
            resets
==========  ==========  =====================================================

Release 1.2's RTL
-----------------

``signoff run signoff/celestite_gsu.toml --only design,bench`` on commit
e8d758c's RTL with the new testbench: bench FAIL, 11 of 16 items, with the
throughput, faults, registers, core_reset and apb_reset runs failing. Lines
from the logs::

  faults: ld0 offers ctx 0 elem 8 at edge 1539, 8 edges after the fault answer of elem 2 at edge 1531 (last edge 1538)
  faults: ld0 offers ctx 0 elem 13 at edge 1547, 16 edges after the fault answer of elem 2 at edge 1531 (last edge 1538)
  faults: ld1 offers ctx 3 elem 10 at edge 10096, 14 edges after the fault answer of elem 0 at edge 10082 (last edge 10089)
  faults: address_fault_count: 64-bit gather with address faults at elements 3 and 20, CNT_FAULT 1, expected 2
  faults: address_fault_count: 64-bit gather with address faults at elements 3 and 8, CNT_FAULT 1, expected 2
  faults: address_fault_count: 32-bit gather with address faults at elements 3 and 40, CNT_FAULT 1, expected 2
  faults: faults, directed cases CNT_FAULT: register 02c reads 00000015, expected 00000016 (mask ffffffff)
  faults: BENCH FAIL: stopped after 25 errors
  throughput: scatter chain beside writeback: 4 first stores came more than 8 edges after the scatter before, longest 31
  throughput: scatter chain beside writeback: 8 steps inside a scatter longer than 8 edges, longest 25
  throughput: writeback rotation: 5 gathers waited more than 88 cycles from their last answer to beat 0, longest 1522 on ctx 7
  throughput: writeback rotation: 18 times another context was written back twice while a finished gather waited
  registers: ID reset: register 00c reads 47530101, expected 47530102 (mask ffffffff)

The case with elements 3 and 4 counts 2 on this RTL too, because both
faults come in one cycle.
