Run r2: the flow with the ECO stage, from run r1's placement
=============================================================

Run r2 takes run r1's placement (``3_place.odb`` and every earlier stage with their keys, copied into
``build/flow_r2``) through main's back end by ``make``: the tree stage of ``236bc89`` (memory clock pins on
buffers of their own, clock-gate groups over 100 um of half-perimeter halved), the post-tree repair with the
functional ports' shift budgets (``constraints/flow_shift_ports.sdc``, ``84c11ad``), global and detailed
routing, and the ECO stage on the routed layout (``49ed281``, ``40a111f``, with the setup repair of
``84c11ad`` to ``bb08c2c``). Worktree of ``84c11ad`` for the tree stage to global routing (the tree stage ran
first from ``2ea76bc``, whose tree files are the same), of ``bb08c2c`` from detailed routing on; the two differ
only in ``flow/eco.tcl``, which no stage before the ECO reads, so ``make`` kept every key.

Tree stage (``reports/4_1_cts_clocks.txt``), 4 threads, the same figures as probe s1's
(``runs/s1_tree_probe.rst``), since the tree files and placement are the same:

=========  =========  ============  =========  ==========  =========
clock      registers  earliest ps   mean ps    latest ps   skew ps
=========  =========  ============  =========  ==========  =========
core_clk   39,705     397.8         442.0      498.2       100.5
host_clk   1,083      394.4         451.8      484.9       90.5
net_clk    1,065      415.0         441.1      476.4       61.3
reg_clk    84         436.0         438.0      439.8       3.8
=========  =========  ============  =========  ==========  =========

Post-tree repair, one corner a session, 4 threads (``reports/4_cts_slack.txt``). Before repair at SS the hold
figure was -185.5 ps (TNS -118.6 ns) against probe s1's -126.5 ps (TNS -59.0 ns) with the same trees: the
difference is the shift paths from functional inputs into scan flops' D pins, which the flow's constraints now
time against scan_clk (``host_db_tail[11]`` to a doorbell register, -83.3 ps on this database in a separate
session before any repair). After legalization: setup -20.0 ps (TNS -25 ps) and hold -1.4 ps at SS, hold -2.2
ps at FF, setup +136.6 ps and hold +5.5 ps at TT. Hold repair inserted 7,637 delay cells (1,748 + 451 + 44 at SS,
5,062 + 331 + 1 at FF and TT; probe s1: 7,297; run r1: 8,286).

Global routing (``reports/5_1_grt.txt``, ``logs/5_1_grt.log``), 4 threads, 1 h 42 min with its repair: 32
overflow (10 on M2, 13 on M4, 1 on M5, 8 on M6; probe s1 27, run r1 19), 2,443,709 um of wire. Slew repair
inserted 378 buffers on 198 nets; the setup pass resized 1,197 cells (122 up, 1,075 Vt swaps). On global-route
parasitics after the stage's repair: setup -48.2 ps (TNS -4.65 ns) and hold -58.6 ps at SS (run r1: -97.1 ps,
-13.5 ns, -63.3 ps; probe s1: -69.7 ps, -9.6 ns, -102.2 ps).

Detailed routing started at 19:46 at 8 threads, beside run r1's sign-off, with the router marked as the
out-of-memory killer's first choice so that the sign-off would survive a shortage. Its first iteration ended
at 20:38 with 80,382 violations (run r1: 78,922); the killer stopped it at 21:15 in the second iteration, at
32.7 GB, and sign-off went on.

Probe t1: the tree stage with smaller gate groups
-------------------------------------------------

Run r1's sign-off failed its clocks group on register clock-pin slew at TT (5,252 pins over 60 ps). On this
run's tree database ``scripts/probes/clock_pin_slew.tcl`` (TT, placement estimates) found 2,304 of 41,934
pins over 60 ps, worst 107.7 ps: 2,252 behind clock gates (ICGx4 LVT, up to 24 registers and 100 um each) and 52
behind tree buffers. Probe t1 ran the tree stage alone on the same placement with SLVT gates over at most 8
registers and 40 um (``8b9cd76``'s settings; worktree with that change, ``build/flow_t1``, 4 threads): 5,033
gate clones (this run: 1,082), and on the same probe no gated pin over 60 ps; the 52 pins behind tree buffers
stay, worst 107.7 ps. The tree stage's figures: core_clk latest 485.0 ps, mean 435.8 ps, skew 88.2 ps; host_clk
477.6 and 90.6 ps; net_clk 470.1 and 56.8 ps. Post-tree repair, routing and sign-off have not run on it.
