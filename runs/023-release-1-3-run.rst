Release run of release 1.3
==========================

The release run of release 1.3 on commit 47bd106, which carries the record
renewed after the first release run (run record "Release 1.3") and the
IR-map and SPEF scripts that read the judged layout alone. Commit 47bd106
differs from commit 330b528 in runs/signoff.csv, ``scripts/ir_map.py``,
``scripts/signoff_parasitics.py`` and the documents; the RTL, testbench,
constraints, flow and sign-off configuration are the same.

Release run
-----------

The run was made alone on the machine, on a fresh clone of commit 47bd106
with an empty build folder and the locked limits beside it, by ``make
signoff SIGNOFF_FLAGS=--release``. It built release 1.2's layout from its
commit for the frozen check, then the flow from synthesis, the parasitics
run that the ECO reads, the ECO, GDS and the whole sign-off command with
the release bars, then the views, the own checks and the IR map. It started
at 10:08 and ended at 12:03 UTC, 115 minutes, and make returned 0. The
constraint audit was the sign-off command's longest check; its checks of
timing exceptions, clocks and constraints ended 4,690 to 4,696 s after the
command started. The sign-off report ended with::

    PASS  frozen       3 of 3 items passed, 405 s
    PASS  slack        39 of 39 items passed, 441 s
    PASS  mutants      2 of 2 items passed, 895 s
            note: survivor 25 (all): rtl/gsu_issue.sv:162: '|slot_pending' stuck at 1, in the logic of u_issue.store_busy
            note: survivor 103 (control): rtl/gsu_merge.sv:129: '!rst_n' inverted, in the logic of u_merge.g_response[2].u_gate.enable
    PASS  ir           2 of 2 items passed, 1109 s
    PASS  exceptions   3 of 3 items passed, 4690 s
    PASS  sdc          21 of 21 items passed, 4696 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 364 s
    PASS  record       29 of 29 items passed, 0 s
    SIGNOFF PASS celestite_gsu: 31 passed; not applicable: antenna, rebuilt, levels

The other checks passed as well: lock, placement, size, structure, grid,
design, bench, macros, crossings, coverage, equiv, parasitics, electrical,
corners, lvs, rtl, routing, gatesim, drc, power, clocks and constrained.
The frozen check found 0 pin, pin order and outline changes against release
1.2's final layout, and counted 7,500 cells added, 6,490 removed, 35,051
resized, 49,679 moved and 62,541 nets rerouted, the counts of run record
"Release 1.3". Every figure of the run equals the record (setup +52.494 ps,
hold +8.201 ps, 48,606 cells after synthesis, 8,892.5 µm\ :sup:`2` of
cells, 493,025 µm of wire, 37.749 mW at TT, 6,226 excepted and 47,929 timed
endpoints), so the build gives the sign-off figures of the build of commit
330b528. That build is no longer on the machine, so the two layouts were
not compared byte for byte; the layout picture of this build, made by
``make picture``, has the same pixels as the committed one of run record
"Release 1.3" (ImageMagick signature 040f9a52...), so runs/layout.png was
left as it is.

The ECO stage read sign-off's parasitics of ``6_final`` and found every FF
hold end above its target: 0 cells added, 0 resized, 0 nets rerouted. Its
hold matched sign-off's within 0.16 ps on the 50 worst ends (limit 1 ps),
and the copy shifted by 1.87 ps failed.

Own checks
----------

``make own-checks`` ran inside the release run and passed, each with its
bad input failing: scan chains (17 chains, 11,431 flops, lengths 60 to
711), scan shift, four-state, insertion delay (``core_clk`` 305 ps and
``apb_clk`` 65 ps in both modes, limit 350), SLVT share 0.0%, the revision
ties (bits 0 to 7, each read by its own register), power ratios at SS (idle
6.4%, partial 28.4%), idle macros (enables low at all 400 edges), the
floorplan, spare and kept-spare checks, the gate watch, and the view check
(every port within 1.06 ps, ``cmp_ready`` at SS). Equivalence of the final
netlist against the synthesized one passed. The IR map gave 11.62 mV on VDD
and 10.24 mV on VSS.

Hand-off
--------

``make handoff`` on the same clone (17 minutes, 12:03 to 12:20 UTC)
repeated the view check (1.06 ps; the moved pin and the changed arc
failed), compared the LEF with release 1.2's (``outline and every pin
unchanged``, 2,078 pins; the moved pin failed) and wrote build/handoff/
with its SHA-256 list. Some of the sums::

    8dcc6bbc72ec8ab4aaa4d50d00dcb3b08e66d755a420d49aad989dfcbb650029  celestite_gsu.gds
    ba25a57a87568d0b450d50b55788519f920d4058d9e21180ef46d3bd8b8d11d0  celestite_gsu.lef
    983c1777f565e4fe9dbf0ee6ed28b096fc077ea45558a24c4e5f67655aa7291d  celestite_gsu.v
    c503019523afee880a34903fcb8805312d2596655ed3af6f7dc6aae8534c9906  celestite_gsu_ss.lib
    1bef171fc20c3c3bebc698707b21d87c112a11c07327afe32fcee2170393de1b  celestite_gsu_ff.lib
    8c0c3f27ab70a1f2aab16b5ee958f1378c0b5c3cd16102c3b0f7130c70509709  celestite_gsu_ss.spef

The SS, TT and FF SPEF files have one sum, since the platform has one set
of extraction rules. ``7_eco.def`` of this build has the SHA-256
30ebb7a2855e70c8e0f89b6202cbf6ae852d45c534adccf9d9c4a6f5b9ccf63b.

Reference arrivals
------------------

After the hand-off, the target and script of ``make reference-arrivals``
(commits 3d3b8a8 and beb5ece, which change no stage's inputs) were copied
into the clone and run on its build (21 s). The measurement reads each
clock's reference register from the hand-off constraints of the functional
mode and reports its rising clock arrival on the hand-off SPEF, one corner
a session, with the Liberty view's clock insertion::

    reference_arrival SS core_clk early 242.5 late 290.0 ps at u_merge.g_write[1].data[0]$_DFFE_PP_/CLK
    reference_arrival SS apb_clk early 52.2 late 63.9 ps at u_apb.u_slave.prdata[11]$_DFFE_PP_/CLK
    liberty_insertion SS core_clk min 142.6 max 273.0 ps
    liberty_insertion SS apb_clk min 39.0 max 42.8 ps
    reference_arrival FF core_clk early 150.1 late 177.6 ps at u_merge.g_write[1].data[0]$_DFFE_PP_/CLK
    reference_arrival FF apb_clk early 30.2 late 36.0 ps at u_apb.u_slave.prdata[11]$_DFFE_PP_/CLK
    liberty_insertion FF core_clk min 89.1 max 171.4 ps
    liberty_insertion FF apb_clk min 24.3 max 27.0 ps
    no_reference: reference_arrival SS: no reference pin for core_clk in .../no_reference.sdc FAIL

The constraints with the reference pins taken out failed, as they must. On
the release 1.1 build the integration notes' table read 234 to 281 ps for
``core_clk`` at SS; it now gives these figures.

Correlation
-----------

``make correlation`` on the same build (32 s) compares each repair stage's
own timing with sign-off's extraction of the routed layout, end by end
(signoff minus flow, ps):

======  =====  ===============  =====  =====  =====  =====  =====  =====
Check   Stage  Flow slack (ps)  Ends   p1     p10    p50    p90    p99
======  =====  ===============  =====  =====  =====  =====  =====  =====
hold    tree   under 12         56     -1.2   -0.7   +19.8  +39.2  +43.4
hold    tree   12 to 15         119    -1.3   +0.3   +18.6  +35.6  +40.3
hold    tree   15 to 20         718    -1.7   +0.1   +15.8  +22.2  +30.5
hold    grt    under 12         18     -1.1   -1.0   +0.1   +1.0   +2.1
hold    grt    12 to 15         12     -2.2   -1.2   +0.0   +0.4   +1.6
hold    grt    15 to 20         122    -3.2   -0.9   -0.1   +1.1   +4.7
setup   tree   under 40         83     +29.0  +34.1  +52.9  +59.9  +74.1
setup   tree   40 to 60         99     +0.0   +7.2   +32.9  +46.2  +72.4
setup   tree   60 to 80         120    -0.4   +6.4   +24.6  +36.6  +56.9
setup   grt    40 to 60         66     +3.2   +7.3   +12.8  +19.6  +20.5
setup   grt    60 to 80         171    +6.7   +10.5  +14.5  +21.0  +23.0
======  =====  ===============  =====  =====  =====  =====  =====  =====

No end sat under 40 ps of setup slack at global route. The copy with an
unreadable line failed. At global route, hold ends under 15 ps read at most
2.2 ps better than sign-off (3.2 ps on ends of 15 to 20 ps), against the
2 ps that the hold margin counts, and near-critical setup ends read at least
3.2 ps worse, as on release 1.2. The setup margin of 34 ps was derived from
6 ps on release 1.1 (specification, Repair margins); with 3.2 ps an end
repaired to exactly 34 ps could read about 37 ps at sign-off. The margins
were not changed for this measurement: no end was that near, and sign-off
read +52.5 ps.

Failed or unchecked
-------------------

- Nothing failed in this run.
- ``make census`` and ``make change-count`` were not run on this build;
  their figures in run record "Release 1.3" come from the second trial's
  build and from the syntheses.
- The layouts of this build and of commit 330b528's build were compared
  through their sign-off figures, the frozen check's counts and the layout
  picture, not byte for byte.
- The open items of run record "Release 1.3" stand: full-load power and
  leakage above release 1.2's, the kept spare islands 5.2 to 11.0 µm from
  their port registers, the load withdrawal's second edge as the design's
  figure, the typical-only macro views, no LVS deck or antenna rules (DRC
  on 44 of 216 windows), the two gate mutants, one set of extraction rules,
  and functional-mode equivalence only.
