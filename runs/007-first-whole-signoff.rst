First whole sign-off run
========================

The sign-off command was run on the routed design of commit ec06e70 with
every check but the testbench group and power (those ran apart on the same
RTL). Lock, size, design, placement, grid, macros, equiv, rtl, lvs,
parasitics, electrical, corners, slack, routing and drc passed; antenna is
not applicable, since the kit has no antenna rules. Two checks failed.

::

  FAIL  structure    4 of 6 items passed
        fail constant_output: 4 constant outputs not listed ...: st_req_be[0] ... st_req_be[3]
        fail unread_input: 30 unread inputs not listed ...: apb_paddr[0], apb_paddr[1], apb_pwdata[10] ...
  FAIL  crossings    1 of 2 items passed
        fail unlisted/func: 2991 crossings with no [[crossing]] entry: ... core_rst_n (asynchronous)
             to u_writeback.wb_valid (core_clk) and 7 more

The structure items are true of the specification: the low four byte
enables of a store are set for both element widths, the registers are
word-aligned, and no register field lies above bit 3 of a write. They are now
listed with those reasons.

The crossings were a real fault. Of the 2,991, 2,240 ran from ``core_rst_n``
into the context table alone. Each reset synchronizer ends in a
``test_mode`` bypass, and synthesis had built it as one OA222 cell with a
consensus term, ``(!test_mode | !pin) & (test_mode | sync) & (!pin | sync)``.
With ``test_mode`` held at 0 the function no longer depends on the pin, but
the pin still reaches the output through the third term, so the raw reset
reached every synchronous reset in the block. The bypass is now an inverter
and an AO22 cell instantiated in the synchronizer wrapper and kept as
written by synthesis (commit aa11bcf). On a placed netlist of that commit the
crossings check passes with entries for the bridge handshake, both resets
and the bridge's held address, data and response, and structure passes with
the listed items.

=============  ==================  ==================
Check          Commit ec06e70      Commit aa11bcf
=============  ==================  ==================
structure      FAIL (2 items)      PASS
crossings      FAIL (2,991)        PASS (7 of 7)
=============  ==================  ==================

Not run in this pass: clocks, sdc, constrained and exceptions, whose path
audit had run for more than 30 minutes when the run was stopped for the
rebuild on the new grid; they passed on the build of commit 7205ac8.
