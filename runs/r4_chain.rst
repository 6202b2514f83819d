Runs r4 and r5: main's flow from an empty build folder on a new machine
=======================================================================

The build folder of the earlier runs did not survive into this session (the machine was new, and
``/var/cache`` empty), so runs r1, r2 and r3 have no databases left. Run r4 rebuilt the chain from an empty
folder by ``make`` with main's flow of ``b9f3704`` (worktree, ``FLOW_DIR=build/flow_r4``, 8 threads);
run r5 goes on from run r4's placement with the tree stage of ``ac4cd1a``.

Synthesis to placement (run r4)
-------------------------------

Synthesis to placement took 33 minutes (23:27 to 00:00). Synthesis gave the netlist of runs g1, r1 and r2
(161,704 cells: 149,561 logic, 41,934 flops, 12 macros), and placement the figures of runs e2 and r1 (setup
-17.32 ps, TNS -0.35 ns at SS on the flow constraints with ideal clocks), so the chain repeats from an empty
folder on this machine too.

Sign-off's function-level groups ran beside it on the same sources (``signoff run --only
lock,design,bench,coverage,mutants,size``, 6 cores, ``--out build/signoff_early``; SIGNOFF PARTIAL, since
``--only`` makes no sign-off): lock, design, size, bench (19 of 19), coverage (3 of 3) and mutants (2 of 2,
survivors 28 and 92 as listed in the README) PASS.

Tree stage and post-tree repair (run r4)
----------------------------------------

The tree stage of ``8b9cd76`` (SLVT clock gates over at most 8 registers and 40 um) made 5,033 gate clones and
repeated probe t1's figures (``reports/4_1_cts_clocks.txt``, SS, placement estimates):

=========  =========  ============  =========  ==========  =========
clock      registers  earliest ps   mean ps    latest ps   skew ps
=========  =========  ============  =========  ==========  =========
core_clk   39,695     396.9         435.8      485.0       88.2
host_clk   1,083      387.0         442.3      477.6       90.6
net_clk    1,065      413.3         436.6      470.1       56.8
reg_clk    84         428.7         430.7      432.5       3.8
=========  =========  ============  =========  ==========  =========

``scripts/probes/clock_pin_slew.tcl`` (TT, placement estimates) on that tree: 52 of 41,934 register clock pins
over 60 ps, worst 107.7 ps, every one behind a tree buffer (BUFx12) and none behind a clock gate.
``scripts/probes/clock_leaf_offsets.tcl`` found the cause: the net tree's eight leaf buffers for its ungated
registers stood 28.2 to 81.2 um from their loads' centroid, stacked at two points on the east edge (the tree
builder's branch points), and four of them drove loads spread over 82 to 148 um of half-perimeter. No other of
the 702 leaf buffers that drive registers stood more than 20 um off.

Post-tree repair of run r4, one corner a session, 8 threads (``reports/4_cts_slack.txt``), after
legalization: setup -20.2 ps (TNS -25 ps) and hold -0.5 ps at SS, hold -3.1 ps at FF, setup +17.0 ps and hold
+5.7 ps at TT; hold repair inserted 8,207 delay cells (2,074 at SS, 6,133 at FF, none at TT). Run r4 was
stopped there, since the tree stage changed.

Probe t2 and run r5: leaf buffers amid their registers
------------------------------------------------------

From ``ac4cd1a`` the tree stage places a leaf buffer that drives registers from more than 20 um off its loads'
centroid amid its loads, and clones it on the same input net for each further group wider than 40 um, as the
clock gates are. Probe t2 (a first form that also split every leaf whose loads spanned over 40 um, on run r4's
placement, ``build/flow_t2``, 6 threads) moved 16 leaf buffers and added 30 clones: no register clock pin over
60 ps (worst 46.5 ps), but the split cluster buffers below ``clkbuf_6_10__f_core_clock_regs`` loaded their
parent net, and the core tree's latest register moved from 485.0 to 499.3 ps (skew 102.4 ps). The committed
form moves only leaf buffers off their loads.

Run r5 (worktree of ``ac4cd1a``, ``build/flow_r5`` with run r4's placement and keys, 8 threads): 8 leaf
buffers placed amid their loads and 17 clones; ``scripts/probes/clock_pin_slew.tcl``: no register clock pin
over 60 ps, worst 46.5 ps; ``scripts/probes/clock_leaf_offsets.tcl``: no register leaf buffer over 20 um off
(worst 17.2 um). Tree figures: core_clk and host_clk as in run r4; net_clk latest 472.5 ps, mean 438.1 ps,
skew 59.2 ps; reg_clk as in run r4.

Post-tree repair of run r5, one corner a session, 8 threads (01:28 to 02:33 with its tree stage), after
legalization: setup -20.2 ps (TNS -25 ps) and hold -0.5 ps at SS, hold +3.1 ps at FF, setup +17.0 ps and hold
+6.6 ps at TT; hold repair inserted 8,224 delay cells (2,082 at SS, 6,142 at FF, none at TT).

Global routing of run r4 (its post-tree database, 6 threads, beside run r5, 01:45 to 03:15; for an early
reading only, not routed further): 57 overflow (17 on M2, 30 on M4, 1 on M5, 9 on M6; run r1 19, run r2 32),
2,525,351 um of wire. On global-route parasitics after the stage's repair (1,231 cells resized, 1,062 of them
Vt swaps): setup -103.8 ps (TNS -15.6 ns) and hold -113.5 ps at SS (run r2: -48.2 ps, -4.65 ns, -58.6 ps).
The worst setup path ends at the command context memory's write data (``u_slot_table.u_command_context.memory/wd_in[94]``,
from ``u_slot_table.job_next[45]``): about 190 ps of its delay is in five hold buffers that the post-tree hold
repair placed on segments shared with short paths into the memory's inputs, and the memory's clock pin is
reached 52 ps before the launching register's (the tree stage hangs memory clock pins 40 ps ahead of their
registers' mean) through 38.9 ps of wire from its clock buffer. The ECO's setup repair (sizing and Vt swaps
only) cannot take hold buffers out.

Global routing of run r5 (8 threads, 02:33 to 03:41 with its repair): 59 overflow (20 on M2, 27 on M4, 2 on M5,
10 on M6), 2,509,424 um of wire. Slew repair inserted 371 buffers on 198 nets and the setup pass resized 1,198
cells (146 up, 1,052 Vt swaps). On global-route parasitics after the repair: setup -82.3 ps (TNS -11.5 ns) and
hold -154.1 ps at SS, the worst setup endpoint again on the command context memory's write data
(``wd_in[73]``). Detailed routing started at 03:41 at 14 threads.

.. image:: r5_global_route.png
   :alt: Run r5 after global routing (flow/picture.py of its database)

Violations after its first three iterations 87,659, 25,360 and 24,502 (run r1: 78,922, 18,908 and 17,850), at
about 33 GB; it was in its fourth iteration at 05:13, when this record was last written, and the session's end stops
it. Routing, the ECO, fill, views and sign-off of run r5 are for the next session, by ``make`` from its
global-route database.
