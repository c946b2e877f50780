Hold cells for the input ports
==============================

On the layout of commit 1accf54, hold repair after the clock tree added
5,389 buffers and repair at global route 914 more. Traced back through
buffers, 4,465 of the 6,303 start at an input port, 1,831 at a register
(almost all on shift paths from QN to the next SI) and 7 at other logic.
Every one was a BUFx2 or a BUFx4, because the dont-use list bars the kit's
HB delay cells along with the other ``*xp*`` cells.

Cause
-----

An input has a minimum delay of 0 from the mean clock arrival, so at the
fast corner its data leaves at the early arrival of the reference register
and is caught at the late arrival of the port register. The table gives the
terms for a sample of ports on the tree before any repair (``4_1_tree.odb``,
estimated wires, FF, ps). The mean register arrival is 161.6 ps. The derate
column is the early derate on the reference register plus the late derate
on the capture clock, about 13 ps each. The offset is the port register's
own arrival against the mean, and the data path is the outside driver, the
port buffer, the wire and any logic.

====================  ======  ======  =====  ===========  =========  =====
Port                  Derate  Offset  Hold   Uncertainty  Data path  Slack
====================  ======  ======  =====  ===========  =========  =====
``disp_base[10]``     26.7    +7.8    2.2    8            30.7       -14.2
``disp_mask[40]``     26.5    +3.3    5.7    8            17.5       -26.2
``idx_data[5]``       26.5    -0.1    4.7    8            21.3       -17.9
``idx_data[300]``     26.5    -0.8    5.7    8            19.5       -20.0
``sdat_data[3]``      26.5    +3.9    7.4    8            17.2       -28.7
``sdat_data[400]``    26.5    +3.7    7.7    8            16.4       -29.5
``wb_ready``          26.0    +1.8    7.4    8            55.5       +12.1
``cmp_ready``         26.0    +5.1    7.1    8            80.7       +34.4
``ld0_rsp_data[7]``   27.6    +7.5    7.9    8            16.5       -34.6
``ld0_rsp_elem[2]``   27.3    +7.4    2.1    8            30.5       -14.4
``ld1_rsp_data[40]``  27.2    +4.2    8.2    8            14.8       -32.9
``st_rsp_valid``      26.2    +3.6    3.0    8            36.9       -4.0
``st_rsp_code[1]``    26.5    -2.2    0.2    8            20.5       -12.1
``fill_valid``        26.2    +5.1    4.7    8            33.7       -10.3
``fill_line[20]``     26.3    +4.6    4.9    8            15.5       -28.4
``apb_pwdata[2]``     6.0     0.0     1.6    8            23.8       +8.1
``apb_paddr[5]``      6.0     -0.1    1.6    8            23.4       +8.0
====================  ======  ======  =====  ===========  =========  =====

A data bit goes from the port buffer straight into its register, so it
needs 12 to 35 ps more. The derates alone take 26 ps, the port registers of
the load, store and fill pipes sit 4 to 8 ps after the mean, and the hold
time of the SDFH flop adds up to 8 ps. Valid and ready inputs pass logic
first and need little or nothing. The APB ports meet hold unaided, because
the ``apb_clk`` tree is only about 33 ps long at FF. The worst slack before
repair was -29 ps on ``disp_``, -27 on ``idx_``, -32 on ``sdat_``, -37 on
``ld0_``, -34 on ``ld1_``, -12 on ``st_`` and -29 on ``fill_``.

At FF, with a sharp input and a light load, the Liberty gives a BUFx2 about
13 ps, and the delay cells about 18 (HB2), 26 (HB3) and 34 ps (HB4), each
before the 5% early derate. A data bit therefore took two to four buffers,
where one delay cell covers it.

Fix
---

The layout settings name HB2 to HB4 (RVT) as hold cells. The clock-tree and
global-route stages lift the bar on them just before ``repair_timing -hold``
and set it again right after, so synthesis, design repair and setup repair
still cannot choose them. HB1 stays barred. With it, the repair took HB1
where a BUFx2 would do, and global route ended with 4,169 buffers instead
of 3,889.

Moving the port registers' clock ahead of the mean was not tried. Sign-off's
``clocks`` check bounds how far a register on a port path may arrive from
the mean, the early derate of a shorter branch is smaller, and every
register that follows a port register on its scan chain would then need a
hold cell of its own.

Results
-------

Both layouts were built from synthesis in their own folder with 6 threads
(``make final``), and sign-off ran on each with ``--only
slack,clocks,electrical,routing,placement``. Buffers are counted on the
layout by name (the repair's ``hold`` prefix) and traced to their origin as
above. From the logs, before::

  [INFO RSZ-0046] Found 3627 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 5389 hold buffers.

and after::

  [INFO RSZ-0046] Found 3627 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 2783 hold buffers.

===============================  ==============  ==============
Figure                           Before          After
===============================  ==============  ==============
hold buffers after the tree      5,389           2,783
hold buffers at global route     914             1,106
hold buffers in all              6,303           3,889
from input ports                 4,465           1,935
from registers                   1,831           1,950
BUFx2, BUFx4                     3,790, 2,513    2,005, 1
HB2, HB3, HB4                    --              509, 526, 848
area of hold buffers (µm²)       533             316
cell area (µm²)                  11,115          10,889
utilization                      58%             57%
setup, func, SS / TT / FF (ps)   +54.8 / +245.0  +65.0 / +259.0
                                 / +339.9        / +351.3
hold, func, SS / TT / FF (ps)    +26.2 / +15.6   +29.4 / +15.7
                                 / +6.2          / +7.8
setup, shift, SS / TT / FF (ps)  +959.2 /        +959.4 /
                                 +1,058.5 /      +1,058.6 /
                                 +1,112.4        +1,112.5
hold, shift, SS / TT / FF (ps)   +26.2 / +15.6   +29.4 / +15.7
                                 / +6.2          / +7.8
detailed route violations        0               0
sign-off checks passed           4 of 5          4 of 5
===============================  ==============  ==============

Over the 1,381 inputs of the ``core_clk`` interfaces, a port now takes 1.4
cells on average, where it took 3.2. The register-side buffers did not fall. They mend shift
paths that miss by 10 to 20 ps, where a BUFx2 is still the smallest cell
that suffices, and their count moved by several hundred between placements
in the trials of the next record.

What went unchecked
-------------------

The ``clocks`` check did not finish in either sign-off run. Its constraint
audit was still running after 44 minutes and was stopped, so placement,
electrical, slack and routing passed and clocks is open. The clock tree is
built before hold repair and this change does not touch it. Run 008 passed
clocks on the same flow with 10.9 ps of port skew.

The delay cells' timing at FF comes from the same NLDM tables as
every other cell, and sign-off does not judge their spread under variation
more harshly than a buffer's. Power was not measured again.
