Run r1: main's flow from an empty build folder to sign-off
==========================================================

Run r1 is the first run of the north-row floorplan from an empty build folder: synthesis, floorplan, grid, scan,
placement, the tree stage, post-tree repair, global and detailed routing, fill, GDS, views and sign-off, each by
``make``. The flow is ``0a086e4``'s (no flow file changed from ``0a086e4`` to ``acaee77``), from a worktree of
``0a086e4`` with ``FLOW_DIR=build/flow_r1``:

* synthesis to placement, 8 threads, 36 minutes; the session that started it ended in the tree stage;
* in the next session, by ``make`` on the same folder (its keys unchanged): the tree stage and post-tree repair
  (``4_cts``, 65 minutes) and global routing (``5_1_grt``, 47 minutes), 8 threads;
* detailed routing, fill and GDS (``6_final``) at 14 threads, once run g1's sign-off groups had left the
  memory that detailed routing needs (it waited 26 minutes);
* the folder renamed to ``build/flow`` (sign-off's configuration reads ``build/flow``; the keys count paths from
  the folder), and ``make signoff SIGNOFF_ARGS=--record`` from a worktree of ``acaee77`` inside the project's
  folder, so that the lock group can reach the locked limits. That make rebuilt nothing before the views.

Synthesis gave the same netlist as run g1's (161,704 cells, 149,561 logic, 41,934 flops), and the tree stage the
same figures to the tenth of a picosecond (core latest register 521.7 ps, skew 123.9 ps), so placement and the
tree repeat exactly from an empty folder at a fixed thread count.

Post-tree repair, one corner a session (``reports/4_cts_slack.txt``), after legalization: setup -41.6 ps (TNS
-0.46 ns) and hold -1.0 ps at SS, hold +1.4 ps at FF, setup -12.7 ps and hold +5.3 ps at TT (run h1, the same
flow on run g1's tree database: the same figures). Hold repair inserted 8,286 delay cells.

Global routing (``reports/5_1_grt.txt``): 19 overflow (8 on M2, 7 on M4, 4 on M6), 2,421,117 um of wire. On
global-route parasitics after the stage's repair: setup -97.1 ps (TNS -13.5 ns) and hold -63.3 ps at SS (run
g1: -115.5 ps, -22.7 ns, -96.4 ps; run h1, without ``2cc5e43``'s padding in the stage's legalization: -95.4 ps,
-14.1 ns, -74.9 ps).

Detailed routing (``logs/5_2_route.log``), 14 threads, bounded at sixteen iterations: violations after each
iteration 78,922, 18,908, 17,850, 1,569, 264, 80, 52, 44, 42, 42, 30, 8, 3, 3 and 0, so it ended clean after
fifteen, in 1 h 23 min, at a peak of 34.2 GB (run g1: 24 violations left after eight). Fill placed 724,256
filler cells; the GDS is 360 MB.

.. image:: r1_detailed_route.png
   :alt: Run r1 after detailed routing

Sign-off (``make signoff SIGNOFF_ARGS=--record``, from ``c28caec``: ``acaee77`` with the pending rows of
``cbdd5b6``) started at 12:12 with the views. At 15:00, when this was written, it had reported: PASS lock, size,
design, bench, structure, coverage, equiv, gatesim, mutants, rtl, placement, crossings, parasitics, corners,
grid, power and drc (the deck found nothing judged); OPEN slack and electrical under their pending rows. By 15:52 it had
also reported LVS, FAIL 7 of 8 only because the pending row named nothing that fails (no short and no open;
the row is removed), and IR drop, PASS 2 of 2. Not yet reported then: routing, clocks, sdc, constrained, exceptions, macros, goals and record, and the own checks.

Slack (OPEN, 29 of 36): setup in func at SS -175.2 ps (``g_window[61].window_value[20]`` to ``upper_more``), met
at TT and FF; hold in func -60.1, -75.2 and -87.6 ps at SS, TT and FF (``u_issue_scheduler.g_next_group[4]``),
in shift -137.9 ps at SS (781 of 87,209 endpoints) and -80.0 ps at TT on input ``host_db_tail[11]`` into a
doorbell register's D pin, and -87.6 ps at FF. Electrical (OPEN, 0 of 13): 1,046 pins over the slew limit at
SS (worst 628.5 ps against 320), 3 over the capacitance limit (27.1 fF against 23.04). The ECO stage (``49ed281``, ``40a111f``) came after this run's flow, so this layout has no
routed repair: its hold and slew figures at sign-off are expected near run g1's.

That sign-off ended with its session, before its verdict and before ``runs/signoff.csv`` was written. A second
``make signoff SIGNOFF_ARGS="--record -j 11"`` started at 16:58 the next session from ``cc4c148`` (``c28caec``
with pending rows that give run r1's figures, and the LVS row removed), on the same folder; make rebuilt
nothing. By 21:00 it had repeated the first run's verdicts and figures, group for group, up to crossings and
power. Sign-off schedules its OpenROAD steps by its own estimate of their memory, which grows with the routed
database (724,256 fill cells are most of this one's instances), so on this layout they run one at a time; the
timing audits took about an hour each.

Later groups of the second run: sdc PASS (24 of 24); LVS PASS (7 of 7, no short or open, the pending row
gone); macros PASS (19 of 19); clocks FAIL (14 of 16): 5,252 of 41,937 register clock pins over the
specification's 60 ps slew limit at TT, in each mode, worst 336 ps at
``u_issue_scheduler.g_window[55].window_value[0]``. The clocks group had not reported on any earlier layout, and
no pending row covered it. Every clock gate of this flow drives its
registers directly (ICGx4, up to 24 registers each in this run's tree stage). The row
``dervock_ntw:clocks`` now stands in ``signoff/pending`` for later runs. Then exceptions PASS (3 of 3),
constrained PASS (19 of 19), IR drop PASS (2 of 2), DRC PASS, routing PASS (5 of 5), goals PASS; the run
ended at 22:05, after 5 h 7 min: **SIGNOFF FAIL**, 25 groups passed, clocks failed, slack and electrical open
(``runs/r1_signoff.txt``; figures in ``runs/signoff.csv``, written by ``--record``: power 146.6 mW, wire
2,049,570 um, setup -175.2 ps, hold -137.9 ps).

A probe of register clock-pin slew at TT on placement estimates (``scripts/probes/clock_pin_slew.tcl``; the
numbers are an estimate before routing, not sign-off's) on run r2's tree database (tree stage of
``236bc89``, gate groups over 100 um halved): 2,304 of 41,934 pins over 60 ps, worst 107.7 ps, 2,252 of them
behind clock gates and 52 behind tree buffers.

Own checks beside that sign-off (``make own-checks``, same results in both sign-off runs): utilization 53.97%
(PASS), core_clk insertion 534.5 ps at the latest register ``u_issue_scheduler.g_window[22].window_value[5]``
(mean 403.6 ps) and skew 181.0 ps, host_clk 499.9 and 87.1 ps, net_clk 474.5 and 54.3 ps, reg_clk 432.0 and 2.7
ps (insertion and core and host skew FAIL, under pending rows), hold-buffer share 2.79% (345 buffers and 7,941
delay cells), SLVT share 11.50% (20,783 of 180,782 cells), 3 lockup crossings, 8 of 8 chains shift
(5,754 cycles), 0 unknown control bits after reset (each PASS).

Probe s1 at global route and trial x3's last session
----------------------------------------------------

Probe s1 (``runs/s1_tree_probe.rst``) went on to global routing with ``236bc89``'s flow, 4 threads, after run
r1's detailed routing: 27 overflow (run r1: 19), setup -69.7 ps (TNS -9.6 ns) and hold -102.2 ps at SS on
global-route parasitics (run r1: -97.1 ps, -13.5 ns, -63.3 ps). Hold reads worse there; the ECO stage repairs
it on the extracted wires.

Trial x3's TT session (the ECO's detailed routing, 6 threads) was killed by the out-of-memory killer at 36.6 GB
beside run r1's sign-off (13 GB): the router took 29 GB at 20% of its first pass over the whole die. The ECO
stage's detailed routing needs the machine to itself, as the chain gives it; it has not yet finished on any
layout.
