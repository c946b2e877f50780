Whole sign-off run at the RTL freeze
====================================

The layout was rebuilt from commit 2d952d6 with ``make final views`` (the
flow from synthesis to GDS took about 4 minutes), and the sign-off command
was run on it whole, in both modes, at the slow, typical and fast corners,
with ``--record``. The project's own checks ran on the same build with
``make own-checks``. The RTL is that of the freeze (commit aa11bcf); later
commits changed the macro simulation models, the outline setting (which
rebuilt the layout byte for byte) and documents.

The verdict, from the command's summary (46 minutes, most of it in the
constraint audit of the sdc, clocks, constrained and exceptions checks)::

  PASS  lock, size, structure, design, placement, grid, bench, macros,
        crossings, coverage, equiv, rtl, lvs, electrical, parasitics,
        corners, slack, gatesim, routing, drc, power, mutants, ir,
        exceptions, constrained, clocks, sdc, goals
  N/A   frozen, rebuilt, antenna, levels, faults, record
  SIGNOFF PASS celestite_gsu: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

=========================  ===============  ===============================
Figure                     Value            Limit or note
=========================  ===============  ===============================
setup slack                +54.8 ps         at least 0, every mode and corner
hold slack                 +6.2 ps          at least 0
clock latency              264 ps           own check: 302 ps at the latest sink
clock skew                 23.0 ps
port skew                  10.9 ps
clock slew                 34.8 ps          60 ps (typical corner)
power, full-load workload  36.8 mW          21.8 mW of it in the macros
static IR drop             1.68% (11.8 mV)  2.4%
utilization, final         57.9%            52.0% at the start
synthesized cells          47,384           96,000 ceiling
coverage                   99.8% / 99.4%    90% of lines and of branches
mutants                    28 of 30,        26 of 30 and 14 of 20
                           15 of 20
gather_issue_cycles        16               16
wb_latency_cycles          4                6
=========================  ===============  ===============================

The 22 main figures are in runs/signoff.csv, which the command wrote with
``--record``.

Own checks on the same build:

::

  check_floorplan: all passed
  scan_chains: 17 chains, 11420 of 11420 scan flops, lengths 60 to 710 PASS
  scan_shift: 17 chains, 11420 flops, each flushed with two chain lengths of pattern PASS
  four_state: rtl, 11 control outputs known over 2556 core and 314 apb cycles from reset PASS
  four_state: synth, 11 control outputs known over 2556 core and 314 apb cycles from reset PASS
  insertion_delay_ps func core_clk 302 limit 350 PASS
  insertion_delay_ps shift core_clk 302 limit 350 PASS
  insertion_delay_ps func apb_clk 63 limit 350 PASS
  slvt_share_pct 0.0 limit 32 PASS
  power typical workload 597.5 to 3097.5 ns: cells 15.074 mW, macros 21.932 mW
  power typical idle 862.5 to 1362.5 ns: cells 0.466 mW, macros 1.031 mW
  power typical partial 154.4 to 1972.5 ns: cells 3.837 mW, macros 5.654 mW
  power_ratio typical idle/full 3.1% limit 15% PASS
  power_ratio typical partial/full 25.5% limit 40% PASS
  idle_macros: 8 macros, enables low at all 400 edges of core_clk and clocks still PASS
  equivalence of the final netlist to the RTL: EQUIVALENT (exit 0)

Each own check also ran on its bad inputs and failed there, as it must: a
moved macro and a pin on the wrong edge, a broken chain and a scan enable
tied low, an output left unknown after reset, a database without a clock
tree, a netlist with half its cells SLVT, the workload's activity given as
idle, limits tightened below the measured ratios, and a macro enable or clock
in the idle window.

The power figures of the own check were taken before the macro models were
changed (commit 655b5f5), with the same routed netlist; the model change only
affects a read and a write of one row at one edge, which does not happen
after reset.

What this run leaves unchecked or rests on estimates:

- The macros have a typical-only timing view. Paths that touch them carry a
  10% derate, and their figures are estimates.
- The DRC deck ran on a sample of the die's windows (the tool reports 44 of
  216), and markers in the rules that stock blocks also break are not judged.
- ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device; the macros are black boxes taken as
  their LEF pins.
- ASAP7 has no antenna rules, so antenna is not applicable.
- Equivalence and the RTL comparison hold ``scan_en`` and ``test_mode`` at 0;
  shift mode is covered by the scan-shift simulation alone.
- Mutants: seven survivors remain, within the bars. Two only hold a clock
  gate open (``gsu_issue.sv`` line 162, ``gsu_merge.sv`` line 129), one makes
  the first load after a reset one cycle earlier (``gsu_issue.sv`` line 243),
  one sits on a branch that cannot be reached (``gsu_context.sv`` line 347),
  one needs ``psel`` to fall during an APB reset while ``pready`` is high
  (``gsu_apb_slave.sv`` line 107), one is in the APB event gate
  (``gsu_apb_regs.sv`` line 91), and one is the ``apb_clk`` reset bypass in
  test mode (``gsu_reset_sync.sv`` line 33), which no run drives yet. The
  last two want a better test.
