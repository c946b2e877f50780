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

Release 1.3's RTL
-----------------

The fixes are in commit a532728 (specification, Faults and restart,
Completion and writeback and Ordering rules; design review, rows F1 to F4).
The same command on that commit's RTL with the same testbench passed: bench
16 of 16 items, every run ending in BENCH PASS. Lines from the logs::

  faults: scenario fault_behind_stalled_load: pass (fault answer at edge 1547, ld0 head elem 8, ld0 ready from edge 1560)
  faults: scenario address_fault_count: pass (64-bit, elements 3 and 20, CNT_FAULT 2)
  faults: scenario address_fault_count: pass (32-bit, elements 3 and 40, CNT_FAULT 2)
  throughput: store gaps under writeback back-pressure: 433 steps judged, longest 1 inside a scatter and 6 between scatters
  throughput: writeback rotation: 129 gathers, longest wait 87 cycles on ctx 4, bound 88, shortest step between first beats 12
  throughput: FIGURE store_gap_cycles 6
  throughput: FIGURE writeback_wait_cycles 87

The throughput run was also run with 19 seeds outside sign-off: every one
passed, with the longest writeback wait between 65 and 87 cycles against
the bound of 88. The 87 comes when all eight contexts finish at once at the
start, the case the bound is derived from.

Faults planted in the changed logic
-----------------------------------

Eight deliberate bugs, one patch each in tests/faults/, are listed under
``[[fault]]`` in the sign-off configuration, and the bench must catch each
one: a load at or above its fault kept at the head of its queue, a
withdrawn load not released from its context's count, the store row read
waiting for room again, a displaced writeback row not read again, address
faults counted only below the fault element, writeback picking the lowest
context, a round-robin pointer that never moves, and the old minor
revision. ``signoff run --only design,bench,coverage,mutants,faults`` on
commit fec4b8e::

  PASS  bench        16 of 16 items passed, 81 s
  PASS  coverage     3 of 3 items passed, 131 s
  PASS  mutants      2 of 2 items passed, 266 s
          note: survivor 19 (all): rtl/gsu_issue.sv:214: bit 2 of 'fault_elem[rctx]' stuck at 1, in the logic of u_issue.replay_drop (Yosys's $bmux, pin Y, bit 2 of 6)
          note: survivor 25 (all): rtl/gsu_issue.sv:162: '|slot_pending' stuck at 1, in the logic of u_issue.store_busy
          note: survivor 103 (control): rtl/gsu_merge.sv:129: '!rst_n' inverted, in the logic of u_merge.g_response[2].u_gate.enable
  PASS  faults       8 of 8 items passed, 202 s

Coverage was 99.8% of lines and 99.4% of branches, and 28 of 30 and 19 of
20 mutants were caught. Survivor 19 is new with the changed RTL. With it, a
replay entry just above its fault sends a request into the load queue,
where the queue's own fault check withdraws it, so no load reaches the port.
What shows is that the entry then waits for load-queue credit, so the
faulted gather's writeback waits for a stalled load pipe, where entries
above the fault are freed without a request. The scenario
``parked_above_fault`` of the faults run (commit 2fefe52) checks that: with
both load pipes stalled 150 edges past the fill of the parked line, the
gather's first beat must come before the pipes resume. It came 7 edges
after the fill on the fixed RTL and 159 edges after it with the mutant put
in by hand, where the run failed with::

  parked_above_fault: ctx 3 with fault 2, fill at edge 4964, first beat at edge 5123, load pipes stalled to edge 5114

Survivors 25 and 103 are the two gate mutants of run record "Surviving
mutants and throughput under misses", caught by ``make check-gates``.
