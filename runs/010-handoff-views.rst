Hand-off views and the integration check
========================================

The views for chip integration were rebuilt from a fresh clone of commit
650fe48 with ``make THREADS=4 ROUTE_THREADS=4 handoff``, its ``build/``
linked to a folder that already held a sign-off run of the same layout. That
run had been made on the build of commit 1accf54 (same RTL, constraints and
flow) with the sign-off command and ``--only power,ir,slack``, and took 21
minutes. The clean build gave the same DEF byte for byte (its SHA-256 equals
the one the run recorded), so ``make ir-map`` accepted the run.

From synthesis to the last copy, ``make handoff`` took 12 minutes 27 seconds
on 4 threads: about 5 minutes to the GDS, 1 minute of views, 20 seconds of
view check, and the rest in the gate-level runs and power analyses of
``make check-power``, which were redone because the netlist file was new.

Contents of build/handoff
-------------------------

=================================  ============  =================================
File                               Size (bytes)  Made by
=================================  ============  =================================
``celestite_gsu.odb``              183,855,677   ``make finish``
``celestite_gsu.gds``              102,412,110   ``make gds``
``celestite_gsu.lef``              332,211       ``make lef``
``celestite_gsu_ss.lib``           5,573,379     ``make lib``
``celestite_gsu_ff.lib``           5,645,909     ``make lib``
``celestite_gsu.v``                7,981,002     ``make netlist``
``celestite_gsu_slow.spef``        82,093,682    ``make spef``
``celestite_gsu_fast.spef``        82,093,730    ``make spef``
``celestite_gsu_func.sdc``         1,012,905     ``make sdc``
``celestite_gsu_shift.sdc``        1,014,131     ``make sdc``
``celestite_gsu_power.rpt``        4,743         ``make check-power``
``celestite_gsu_ir.rpt``           1,913         ``make ir-map``
``celestite_gsu_ir_VDD.png``       41,302        ``make ir-map``
``celestite_gsu_ir_VSS.png``       40,494        ``make ir-map``
``celestite_gsu_views_check.rpt``  4,645         ``make check-views``
``SHA256SUMS``                     1,322         ``make handoff``
=================================  ============  =================================

The GDS holds 63,506 cells, 260,855 fill cells and 8 macros as instances of
176 masters (``scripts/gds_cells.py``). The LEF has 2,076 signal pins, 45
strap pins for each supply (27 on M9, 18 on M8) and obstructions on M1 to
M7. The two SPEF files come from the platform's single set of extraction
rules, and 598 of their 3,042,694 lines differ, each in the last digit of a
coupling capacitance.

Power and IR
------------

From ``celestite_gsu_power.rpt`` (``make check-power``), standard cells
apart from the macros::

  power slow workload 597.5 to 3097.5 ns: cells 12.077 mW (internal 7.306, switching 4.609, leakage 0.163), macros 21.930 mW
  power typical workload 597.5 to 3097.5 ns: cells 15.074 mW (internal 9.169, switching 5.891, leakage 0.014), macros 21.932 mW
  power slow idle 862.5 to 1362.5 ns: cells 0.570 mW (internal 0.230, switching 0.129, leakage 0.211), macros 1.031 mW
  power typical idle 862.5 to 1362.5 ns: cells 0.466 mW (internal 0.283, switching 0.165, leakage 0.018), macros 1.031 mW
  power slow partial 154.4 to 1972.5 ns: cells 3.219 mW (internal 1.780, switching 1.248, leakage 0.190), macros 5.653 mW
  power typical partial 154.4 to 1972.5 ns: cells 3.837 mW (internal 2.224, switching 1.597, leakage 0.016), macros 5.654 mW

From ``celestite_gsu_ir.rpt`` (``make ir-map``), at the sign-off run's
typical-corner power of 36.8 mW and the 36 source points of each rail::

  VDD: 324369 supply pins, worst drop 10.75 mV (1.54%) at (151.79, 71.01) um on PHY_EDGE_ROW_255_8_Right_1723 M1
  VDD: mean 4.30 mV, 99th percentile 7.63 mV, 36 source points
  VSS: 324369 supply pins, worst drop 11.78 mV (1.68%) at (86.43, 80.46) um on _067449_ M1
  VSS: mean 5.12 mV, 99th percentile 8.23 mV, 36 source points

Both rails stay below 15.1 mV, which is 2.4% of 0.63 V. The picture below is
``celestite_gsu_ir_VSS.png`` from ``make ir-map``, scaled down to 348 pixels
with ImageMagick. Blue is no drop and red the worst, 11.78 mV. The white dots
are the source points, and the grey bands are the macros, which have one
supply pin each.

.. image:: ir_map_vss.png

Integration check
-----------------

``make check-views`` printed the following for the abstract, and then the
table (slack in ps; credit is the clock reconvergence credit of the block's
worst path at that interface)::

  check_views: pins north 1473, south 482, west 121, each on its edge on M4 to M7 PASS
  check_views: VDD pins, 45 straps on M8, M9 PASS
  check_views: VSS pins, 45 straps on M8, M9 PASS
  check_views: obstructions on M1, M2, M3, M4, M5, M6, M7 PASS

  corner check  interface   dir     ports  worst port                    block     credit      model difference
  slow   setup  apb         input      17  apb_psel                     4609.1        0.0     4609.0       -0.1
  slow   setup  apb         output     34  apb_pready                   3808.3        0.0     3808.0       -0.3
  slow   setup  completion  input       1  cmp_ready                     148.7        0.0      148.6       -0.1
  slow   setup  completion  output     15  cmp_ctx[1]                    247.8       14.3      233.2       -0.8
  slow   setup  dispatch    input     126  disp_valid                    265.2        0.0      265.1       -0.2
  slow   setup  dispatch    output      1  disp_ready                    138.9       14.3      123.9       -0.7
  slow   setup  fill        input      43  fill_line[37]                 429.8        0.0      429.7       -0.1
  slow   setup  index       input     516  idx_valid                     273.6        0.0      273.5       -0.2
  slow   setup  index       output      1  idx_ready                     142.0       14.3      127.6       -0.2
  slow   setup  load0       input      81  ld0_req_ready                  70.3        0.0       70.2       -0.1
  slow   setup  load0       output     60  ld0_req_valid                 387.5       14.3      373.0       -0.3
  slow   setup  load1       input      81  ld1_req_ready                 100.2        0.0      100.2       -0.1
  slow   setup  load1       output     60  ld1_req_addr[3]               309.1       14.3      294.6       -0.6
  slow   setup  store       input      16  st_req_ready                   56.5        0.0       56.4       -0.1
  slow   setup  store       output    137  st_req_elem[2]                302.9       14.3      288.0       -0.6
  slow   setup  store_data  input     516  sdat_valid                    280.6        0.0      280.5       -0.3
  slow   setup  store_data  output      1  sdat_ready                    140.3       14.3      125.2       -0.8
  slow   setup  writeback   input       1  wb_ready                       58.8        0.0       58.7       -0.1
  slow   setup  writeback   output    295  wb_ctx[0]                     388.3       14.3      373.4       -0.7
  fast   hold   apb         input      17  apb_paddr[5]                   10.0        0.0        9.9       -0.1
  fast   hold   apb         output     34  apb_prdata[26]                 55.6        3.6       52.1       +0.1
  fast   hold   completion  input       1  cmp_ready                      45.2        0.0       45.2       -0.0
  fast   hold   completion  output     15  cmp_valid                     104.5        8.4       96.0       -0.4
  fast   hold   dispatch    input     126  disp_mask[20]                  12.4        0.0       12.4       -0.1
  fast   hold   dispatch    output      1  disp_ready                    102.0        8.4       93.5       -0.1
  fast   hold   fill        input      43  fill_line[35]                  14.2        0.0       14.2       -0.0
  fast   hold   index       input     516  idx_data[288]                   6.5        0.0        6.4       +0.2
  fast   hold   index       output      1  idx_ready                      70.8        8.4       62.1       -0.3
  fast   hold   load0       input      81  ld0_rsp_elem[4]                13.1        0.0       13.1       -0.1
  fast   hold   load0       output     60  ld0_req_ctx[2]                 46.7        8.4       38.1       -0.3
  fast   hold   load1       input      81  ld1_rsp_data[28]               11.6        0.0       11.6       -0.1
  fast   hold   load1       output     60  ld1_req_addr[24]               57.0        8.4       48.5       -0.3
  fast   hold   store       input      16  st_rsp_code[3]                 12.8        0.0       12.8       -0.1
  fast   hold   store       output    137  st_req_data[3]                 36.6        8.4       28.3       -0.3
  fast   hold   store_data  input     516  sdat_data[355]                 15.0        0.0       15.0       +0.2
  fast   hold   store_data  output      1  sdat_ready                     97.5        8.4       89.0       -0.1
  fast   hold   writeback   input       1  wb_ready                       23.1        0.0       23.0       -0.0
  fast   hold   writeback   output    295  wb_be[25]                      45.0        8.4       36.6       -0.2
  views_timing: largest difference through the models -0.84 ps (sdat_ready at slow), limit 2 ps, 0 ports over PASS

The difference column is the largest over the interface's ports, of the
model's slack less the block's slack without the credit. Over all ports,
the model's output slack was 0.3 to 20.0 ps below the block's own at SS and
3.5 to 12.2 ps below at FF, and the inputs agreed within 0.3 ps.

Two effects showed while the top was set up. With the top's 5% derates
left off the model, outputs read 10 to 24 ps better through the model than
in the block, because the model's clock-to-output arcs carry no derate while
its setup and hold arcs do. With the derates on it and the block's own
figure taken with its credit, outputs read up to 20 ps worse, which is the
credit of a shared trunk that no neighbour gets. The check therefore derates
the model like any cell and compares against the block without the credit.
The integration notes give both rules.

Bad inputs, each of which failed as it must::

  pin_moved: check_views: 1 pins off their edge: {disp_valid on south, not north} FAIL
  arc_changed: views_timing: largest difference through the models -30.09 ps (idx_valid at slow), limit 2 ps, 1 ports over FAIL

``make ir-map`` stopped on a folder without a sign-off run, and on a DEF other
than the one the run judged::

  ir_map: no sign-off run in .../no_signoff: run make signoff, or signoff with --only power,ir, on this layout first FAIL
  ir_map: the sign-off run in .../signoff/celestite_gsu judged another 2_2_pdn.def: run it again on this layout FAIL

Not checked here
----------------

- The clock pins' insertion-delay arcs in the Liberty views are written but
  not compared with the block by the check. At SS the ``core_clk`` figures
  at zero input slew are 141 ps (earliest, a macro clock pin) to 272 ps,
  while the block's own report gives 147 to 302 ps with the port driver and
  the derates.
- Only the functional mode's port timing is compared. Scan ports, resets and
  the shift mode's constraints are in the top but not in the table.
- The GDS was checked for its instances only. DRC and the trace of the GDS
  are those of run 008 on the same layout.
- The sign-off run used for the IR map ran power, ir and slack only, and the
  slack figures (setup +54.8 ps, hold +6.2 ps) equal run 008's.
