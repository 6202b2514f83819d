Run p1: first placement of the full design
==========================================

The first run of the whole flow on the full RTL, synthesized from commit a38a465 with the Kogge-Stone carry map,
through floorplan, power grid, global placement, scan stitching and the start of placement repair, at SS in
``func`` with ideal clocks, 5% derates and 3% setup uncertainty (``make place``, eight threads).

What it gave
------------

==============================  ================================================
figure                          value
==============================  ================================================
synthesized cells               189,695 (179,279 logic, 36,165 flops, 12 macros)
SLVT share at synthesis         6.4%
outline                         303.5 x 216.8 um, keep-out 60.8 x 54.3 um
starting utilization            53.9% (cells 25,315 um2, macros 7,829 um2)
scan chains                     8 of 4,520 or 4,521 flops, 3 lockup latches
worst slack, before repair      -139,636 ps (unbuffered high-fanout nets)
worst slack, after repair_design -1,492 ps, 18,521 endpoints failing
==============================  ================================================

From the log::

    [INFO RSZ-0038] Inserted 8744 buffers in 1492 nets.
    [INFO RSZ-0094] Found 18521 endpoints with setup violations.
           0* | ... | -1492.441 | -1015935.8 | -8894346.0 |  18521 | u_issue_scheduler.g_list\[30\].head_value\[3\]$_DFFE_PP_/D

Before repair, the worst real path ran from the R2T FIFO's storage flops (net_clk) through the FIFO's read
multiplexer, the R2T intake, the slot table's window query and the scheduler's 64-way window multiplexer to a core
flop, -1,102 ps against the crossing's 888 ps bound. The intake now registers the FIFO's read data (commit after
a38a465), so that path ends at the first core flop.

Endpoints failing before repair, by unit (from ``report_checks -format end`` on the scan database): scheduler
2,091, net port 1,362, capsule builder 1,359, top-level registers 1,042, assembler 955, host port 336, slot
table 273, walker 83. The worst after ``repair_design`` is a job-list head register of the scheduler, whose
next-slot read goes through a 256-entry table and the 64-way list update in one cycle.

What failed or was not checked
------------------------------

The goal for this stage, WNS no worse than -45 ps, is missed by far. ``repair_timing`` on 18,521 failing
endpoints was still in its first pass when this record was written, so the placed figure after repair is not
known. The first attempt with timing-driven global placement was stopped after its second overflow point, because
its rebuffering had done 17,900 of 179,584 pins in six minutes; global placement now runs routability-driven only.
No hold, congestion map, global route or clock tree was run. The timing figures rest on the kit's typical-only
SRAM Liberty and are estimates.

Next
----

The failing paths are in the RTL, not the placement: the per-connection job lists and windows of the scheduler,
the builder's 64-way index reads, and the port logic of the net and host sides, each over more logic levels than
888 ps allows once wires are added. They need pipelining and shared arithmetic in the RTL (one window adder for
credits and one for grants, registered next-slot reads), which also cuts the cell count toward its estimate.
