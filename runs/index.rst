Runs
====

Each row is a run that decided something. Timing is at the slow corner
(SS, 0.63 V, 100 C) with 5% derates and 40 ps setup uncertainty; hold is at
the fast corner once a clock tree exists. Area is the synthesized cell area
without macros. A dash means the run did not reach the stage that gives the
figure.

.. list-table::
   :header-rows: 1
   :widths: 6 12 14 9 9 9 9 9 9 14

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Area (µm\ :sup:`2`)
   * - 001
     - 8c3bab3
     - synthesis, depths 16 to 32
     - --
     - --
     - --
     - --
     - --
     - 47,266 to 56,698
     - 6,929 to 8,063
   * - 002a
     - 8c3bab3
     - placement, depth 32
     - 0 (+48.2)
     - 0
     - -5.8
     - --
     - --
     - 56,698
     - 8,063
   * - 002b
     - e5b2508
     - placement, depth 16
     - 0 (+72.9)
     - 0
     - -5.8
     - --
     - --
     - 47,266
     - 6,929
   * - 003
     - ec06e70
     - detailed route, fill, GDS
     - 0 (+30.5)
     - 0
     - +5.6
     - 0 over real capacity
     - 0
     - 47,979
     - --
   * - 004
     - 7205ac8
     - power on the first routed design
     - --
     - --
     - --
     - --
     - --
     - 47,200
     - --
   * - 005
     - cb21500
     - static IR over 25 bump alignments
     - 0 (+44.1)
     - 0
     - +8.4
     - 23 edges over derated capacity
     - 0
     - 47,392
     - --
   * - 006
     - ec06e70
     - power after clock gating
     - --
     - --
     - --
     - --
     - --
     - 47,979
     - --
   * - 007
     - ec06e70
     - first whole sign-off run
     - 0 (+30.5)
     - 0
     - +5.6
     - 0 over real capacity
     - 0
     - 47,979
     - --
   * - 008
     - 2d952d6
     - whole sign-off run, own checks
     - 0 (+54.8)
     - 0
     - +6.2
     - 23 edges over derated capacity
     - 0
     - 47,392
     - 6,944
   * - 009
     - 0a00319
     - power ratios at SS and typical
     - --
     - --
     - --
     - --
     - --
     - 47,392
     - --
   * - 010
     - 650fe48
     - hand-off views, integration check
     - 0 (+54.8)
     - 0
     - +6.2
     - --
     - --
     - 47,392
     - --
   * - 011
     - a9a105c
     - function checks, mutants 29/30 and 19/20
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - 012
     - bd23fe3
     - delay cells for hold repair
     - 0 (+65.0)
     - 0
     - +7.8
     - --
     - 0
     - 47,392
     - 6,944
   * - 013
     - ae152ed
     - scan enable tree
     - 0 (+56.6)
     - 0
     - +0.5
     - --
     - 0
     - 47,392
     - 6,944
   * - 014
     - 44e269c
     - release run from a fresh clone, make handoff
     - 0 (+56.6)
     - 0
     - +0.5
     - --
     - 0
     - 47,392
     - --
   * - 015
     - 44e269c
     - ECO stage on the routed layout of 014
     - 0 (+56.6)
     - 0
     - +10.1
     - --
     - 0
     - 47,392 + 74
     - --
   * - 016
     - 362865c
     - release 1.1 from a fresh clone: flow, ECO, sign-off, make handoff
     - 0 (+53.9)
     - 0
     - +10.1
     - --
     - 0
     - 47,373
     - --
   * - 017
     - 7eb579e
     - view check on a trial ECO layout and on release 1.1
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - 018
     - 30edef1 (1.1 margins)
     - scan chains in clock-tree order, flow to the change stage
     - 0 (+53.9)
     - 0
     - +12.2
     - --
     - 0
     - --
     - --
   * - 019
     - a95bcac
     - release 1.2 from a fresh clone: flow, ECO (no change), sign-off, make handoff
     - 0 (+61.2)
     - 0
     - +7.5
     - --
     - 0
     - 47,373
     - --
   * - 020
     - e8d758c RTL, 6d01469 bench
     - testbench on release 1.2's RTL with the fault checks (fails), then on release 1.3's RTL (passes)
     - --
     - --
     - --
     - --
     - --
     - --
     - --
   * - 021
     - 4_cts of 019 and 016
     - global-route stage alone, reference register picked before and after the wires
     - 0 (+59.6)
     - 0
     - +8.3
     - --
     - --
     - --
     - --
   * - 022a
     - a532728 RTL, 5870bdc flow
     - release 1.3 trial, flow to the change stage; frozen pins and pin order, scan check and floorplan checks failed
     - 0 (+56.0)
     - 0
     - +9.1
     - --
     - 0
     - 48,614
     - 9,137
   * - 022b
     - d3e303d
     - release 1.3 trial with release 1.2's pins, sign-off without the audit, own checks, record
     - 0 (+52.5)
     - 0
     - +8.2
     - --
     - 0
     - 48,606
     - 9,137
   * - 022
     - 330b528
     - release 1.3 from a fresh clone: flow, ECO (no change), sign-off (fails the record check only), own checks, make handoff, record run
     - 0 (+52.5)
     - 0
     - +8.2
     - --
     - 0
     - 48,606
     - 9,137
   * - 023
     - 47bd106
     - release 1.3 from a fresh clone: flow, ECO (no change), sign-off with the release bars (SIGNOFF PASS, 31 passed), own checks, make handoff, reference arrivals, correlation
     - 0 (+52.5)
     - 0
     - +8.2
     - --
     - 0
     - 48,606
     - 9,137
   * - 024
     - 1a7f49f
     - release 1.4 build (threshold recovery, 45 ps tree, 43 ps margin): flow, ECO (no change), whole sign-off with --record (SIGNOFF PASS, 30 passed), power check, census, correlation; eight trials before it
     - 0 (+51.2)
     - 0
     - +7.0
     - --
     - 0
     - 48,606
     - 9,137
   * - 025
     - 2732b43
     - release 1.4 from a fresh clone: flow, ECO (no change), sign-off with the release bars (SIGNOFF PASS, 31 passed), own checks, make handoff, census, vt-origin, reference arrivals, correlation
     - 0 (+51.2)
     - 0
     - +7.0
     - --
     - 0
     - 48,606
     - 9,137
   * - 026
     - f428516
     - release 1.5 (test_mode rule, failing runs exit 1, four-state bench runs, protocol models at the current load interface): the release 1.4 build, whole sign-off with --record (29 passed, frozen refused its start, record written unchanged), frozen alone on the new start (pass), CI 7 of 7
     - 0 (+51.2)
     - 0
     - +7.0
     - --
     - 0
     - 48,606
     - 9,137
   * - 027
     - bea3dfc
     - release 1.5 from a fresh clone: flow (layout byte for byte release 1.4's), ECO (no change), sign-off with the release bars (SIGNOFF PASS, 31 passed; frozen against release 1.4's routed layout before fill), own checks with the four-state bench runs, make handoff
     - 0 (+51.2)
     - 0
     - +7.0
     - --
     - 0
     - 48,606
     - 9,137
   * - 028a
     - 50c2f6e
     - release 1.6, first layout of logic revision 1.3 (five-entry beat queues, context choice): flow to the ECO, which repaired setup on sign-off's parasitics (186 buffers), whole sign-off with --record stopped after ir failed (2.83% VDD, 2.89% VSS against 2.4%, at the context clock gates in a macro channel without a strap)
     - 0 (+42.4)
     - 0
     - +6.4
     - --
     - 0
     - 54,314
     - 10,414
   * - 028
     - 36ffbf8
     - release 1.6 candidate: channel straps in the grid, flow (no ECO change), whole sign-off with --record (SIGNOFF PASS, 30 passed; record written), own checks (check-spares fails on the spare share), make compare-lef against release 1.5, CI 7 of 7
     - 0 (+52.4)
     - 0
     - +7.7
     - --
     - 0
     - 54,314
     - 10,414
   * - 028b
     - a486193
     - release 1.6 from a fresh clone: flow (layout byte for byte run 028's), ECO (no change), sign-off with the release bars (SIGNOFF PASS, 31 passed; frozen against release 1.5's final layout, record 29 of 29), own checks
     - 0 (+52.4)
     - 0
     - +7.7
     - --
     - 0
     - 54,314
     - 10,414
   * - 029a
     - 0381d02
     - release 1.7, first layout with the five added spare islands (563 spares, 0.85%): flow (no ECO change), make signoff with --record stopped after ir failed (2.42% VDD, 2.70% VSS against 2.4%, at the context clock gates' root buffers at the east edge of the channel between address banks 2 and 3); slack from the ECO's start on sign-off's parasitics
     - 0 (+46.4)
     - 0
     - +7.9
     - --
     - 0
     - 54,314
     - 10,414
   * - 029
     - 47ecd96
     - release 1.7 candidate: strap pairs at both edges of every macro channel, flow (no ECO change), make signoff with --record (SIGNOFF PASS, 30 passed; record written; 17 of 17 steps, every own check), make census, make compare-lef against release 1.6, CI 7 of 7 (on 0381d02)
     - 0 (+55.9)
     - 0
     - +8.1
     - --
     - 0
     - 54,314
     - 10,414
   * - 029b
     - 9730908
     - release 1.7 from a fresh clone: flow (layout byte for byte run 029's), ECO (no change), make signoff with the release bars (SIGNOFF PASS, 31 passed; frozen against release 1.6's final layout, record 29 of 29; 17 of 17 steps, every own check), CI 7 of 7
     - 0 (+55.9)
     - 0
     - +8.1
     - --
     - 0
     - 54,314
     - 10,414
