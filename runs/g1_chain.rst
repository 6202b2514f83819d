Run g1: the north-row floorplan, root-net trees and delay-cell hold repair, to sign-off
=======================================================================================

Run g1 takes run e2's placement (``runs/e2_floorplan.rst``; synthesis of run e1, floorplan of ``431bd81``,
copied into ``build/flow`` with its keys) through main's back end: the tree stage of ``16f15be`` (trees on the
four root nets only), post-tree repair of ``9004017`` (plain buffers barred while hold is repaired, so that the
HB delay cells are used), global routing, and detailed routing bounded at eight iterations (``225fdca``). Every
stage runs at 12 threads. The tree and the SS session ran from a checkout of ``9004017``; the FF and TT sessions,
whose session was cut by the end of the machine's last session, ran again by hand with the Makefile's commands
from a worktree of ``54d1e9b`` (the same flow files); global routing on, by ``make``, from a worktree of
``225fdca``.

Post-tree repair
----------------

One corner a session (``reports/4_cts_slack.txt``), flow constraints, placement parasitics:

======  ====================  =========================  ======================
corner  step                  setup WNS / TNS            hold WNS / TNS
======  ====================  =========================  ======================
SS      before repair         -977.0 ps / -731.0 ns      -130.1 ps / -69.9 ns
SS      after repair_design   -154.6 ps / -51.9 ns       -130.1 ps
SS      after setup           -19.2 ps / -0.35 ns        -138.1 ps
SS      legalized             -16.3 ps / -0.35 ns        -2.7 ps / -3.7 ps
FF      before repair         +223.5 ps                  -69.8 ps / -56.3 ns
FF      legalized             +213.8 ps                  +1.4 ps
TT      legalized             +9.9 ps                    +5.3 ps
======  ====================  =========================  ======================

Hold repair inserted 2,171 and 216 delay cells at SS and 5,560 and 323 at FF, 8,270 in all, none at TT (run e2,
with plain buffers free: 18,702 BUFx2; run e1: 7,990).

Global routing
--------------

Global routing after the post-tree repair, before its own repair (``reports/5_1_grt.txt``), 11 minutes:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              855747        491907           57.48%             1 /  0 /  7
    M3             1526776        970490           63.56%             0 /  0 /  0
    M4             1587486        865697           54.53%             1 /  0 /  9
    M5             1609613        617916           38.39%             0 /  0 /  0
    M6             1277869        411825           32.23%             1 /  0 /  3
    M7             1299995        109289            8.41%             0 /  0 /  0
    Total          8157486       3467124           42.50%             3 /  0 / 19

Run e2's repaired database, with its 18,702 BUFx2 hold buffers, had left 17,576 overflow along the PDU FIFO's part
of the north row; the delay cells take that to 19. The layout picture after global routing
(``5_1_grt.png`` of the build folder):

.. image:: g1_global_route.png

On global-route parasitics the stage's repair_design and one setup pass over the worst 1% (1,326 cells resized,
1,197 of them by Vt swap) leave, at SS (``reports/5_1_grt_slack.txt``): setup -115.5 ps, TNS -22.7 ns, hold
-96.4 ps. Placement parasitics had read -16.3 ps after the tree's repair.

The worst setup path on global-route parasitics (a probe on ``5_1_grt.odb``, the stage's commands and
``report_checks``) runs from ``u_issue_scheduler.eligible_masked[0]`` to ``issue_slot[2]``, 15 logic levels. Its
launch clock arrives at 403.7 ps and its capture clock at 327.7 ps, so the core tree's skew costs this path 76 ps
of its 115.5. The launching SDFHx1 drives six loads (12.3 fF) with 126.5 ps from clock to QN and 160 ps of slew:
the scan flops are all ``SDF*`` in the platform's don't-use list, so repair can neither size them nor swap their
Vt.

Probes on the tree stage
------------------------

Two probes repeated the tree stage on run g1's placement (two threads each, ``build/flow_e4a`` and ``flow_e4b``)
with larger clusters, to take levels out of the H-tree:

==================================================  =====================  ===============  ===============
tree stage                                          core min/mean/max      host max / skew  net max / skew
==================================================  =====================  ===============  ===============
run g1 (register clusters by the builder, 10 / 50)  397.8 / 442.9 / 521.7  509.7 / 115.2    478.8 / 63.7
e4a, register clusters 20 / 60 um                   390.7 / 439.8 / 521.7  496.5 / 128.8    478.3 / 63.3
e4b, as e4a, gate clusters 24 / 100 (from 12 / 60)  390.7 / 437.6 / 519.3  497.8 / 125.6    511.2 / 120.0
==================================================  =====================  ===============  ===============

The register tree's clusters fell from 750 to 362 and the gate tree's from 166 to 83, and the insertion moved by
3 to 5 ps: the levels are not where the insertion goes. On the earliest core register the path (placement
parasitics) is the mux (25 ps), two trunk repeaters to the die centre (120 ps, of which the second's 140 um wire
90 ps), then nine BUFx12 of 22 to 38 ps each. Neither setting is taken.

Probe: scan flops free for setup repair
---------------------------------------

Two probes on ``5_1_grt.odb`` (two threads each; a probe script in the build folder runs the stage's commands, then one more
``repair_timing -setup`` pass over the worst 1% with the stage's sequence): one with ``*/SDFH*`` taken off the
don't-use list for the pass, one without.

=====================================  ======================  ======================  =================
second setup pass                      setup WNS               setup TNS               failing endpoints
=====================================  ======================  ======================  =================
before (the stage's result)            -115.5 ps               -22.7 ns                977
scan flops barred (as the platform)    -109.5 ps               -2.7 ns                 224
scan flops free                        -54.8 ps                -1.1 ns                 87
=====================================  ======================  ======================  =================

From the next commit the post-tree and global-route setup repairs free the scan flops (``setup_sized_flops`` in
``flow/settings/cts_repair.tcl``); run g1 itself goes on with the flow of ``225fdca``.

Run h1 takes that flow (``9c72412``) from run g1's tree database (``build/flow_h1``, hard links to run g1's
databases, four threads; ``make 5_1_grt``, which reran the post-tree repair and global routing by their keys):

=========================================  ======================  ======================
figure                                     run g1                  run h1
=========================================  ======================  ======================
post-tree setup at SS, after its setup      -19.2 ps                0.0 ps
post-tree setup at SS, legalized            -16.3 ps / -0.35 ns     -41.6 ps / -0.46 ns
post-tree hold SS / FF / TT                 -2.7 / +1.4 / +5.3 ps   -1.0 / +1.4 / +5.3 ps
setup at TT after the tree                  +9.9 ps                 -12.7 ps
global-route overflow                       19                      19
global route, setup WNS / TNS (SS)          -115.5 ps / -22.7 ns    -95.4 ps / -14.1 ns
global route, hold WNS (SS)                 -96.4 ps                -74.9 ps
global-route stage, 4 threads or 12         47 min (12)             84 min (4)
=========================================  ======================  ======================

Hold repair with ``-allow_setup_violations`` undid the post-tree setup gain at SS; at global route run h1 is 20
ps and 8.6 ns better. Its layout has not been routed in detail.

Detailed routing
----------------

``make 6_final`` from the worktree of ``225fdca``: detailed routing at 12 threads, eight iterations, 1 h 43 min,
peak memory 34.3 GB (``logs/5_2_route.log``):

=========  ==========  =======
iteration  violations  minutes
=========  ==========  =======
0          78,621      28.6
1          20,149      30.8
2          18,134      26.9
3          1,741       9.9
4          322         2.3
5          112         1.6
6          31          1.0
7          24          1.7
=========  ==========  =======

The 24 left (``reports/5_2_route_drc.rpt``): 10 end-of-line keep-out, 4 cut spacing, 4 shorts, 2 end-of-line
spacing, 2 metal spacing, 2 rechecks. No antenna violation. Run b3 had left 2,672 after four iterations and run c1
33,516 after six. From the next commit the bound is sixteen iterations. Fill placed 724,708 filler cells. The
routed layout (``5_2_route.png``):

.. image:: g1_detailed_route.png

Own checks on the final layout
------------------------------

``make own-checks`` beside sign-off (``logs/own_checks.log``), with the views' SS SPEF:

=====================  ======================================================  ===================
check                  figure                                                  limit
=====================  ======================================================  ===================
utilization            53.97% (final cells: 63.5%)                             54% +- 0.5
hold-buffer share      2.79%: 336 buffers, 7,934 delay cells (843 um2)         under 10%
SLVT share             11.61% (20,977 of 180,725 cells)                        at most 32%
lockup crossings       3 in 8 chains of 5,241 to 5,242 flops                   one per chain
scan shift             8 of 8 chains, 5,754 shift cycles                       all
reset X                0 of 15 control bits unknown                            0
clock trees            could not run (below)                                   under 350 / 80 ps
=====================  ======================================================  ===================

The clock-tree check stopped with ``cannot run: no clock tree: 7176 of 39705 core_clk registers are driven by a
buffer``: it took a register as on a tree only when a buffer drives it, and from run g1 the clock gates drive
their registers directly. From ``1dba646`` a register behind a clock gate whose clock pin a buffer drives counts
too (``make own-tests`` passes every case, the pre-tree case included). That check on run g1's final layout:

==========  ====================  ==========  ==========
clock       latest register (ps)  mean (ps)   skew (ps)
==========  ====================  ==========  ==========
core_clk    565.0                 391.2       227.0
host_clk    488.3                 451.3       95.2
net_clk     466.9                 438.5       52.8
reg_clk     432.2                 not judged  2.8
==========  ====================  ==========  ==========

The core tree's latest register is ``u_issue_scheduler.credit_target[63]``, its earliest ``u_pdu_assembler.queue_read_select[7]`` at 337.9 ps; the tree stage
had estimated 397.8 ps earliest and 521.7 latest, so routing spread the core tree from 124 to 227 ps.

ECO trial on the routed database
--------------------------------

The ECO stage's three sessions by hand on a hard link of ``5_2_route.odb`` (folder ``build/flow_eco``, three
threads). The first SS session, with ``eco.tcl`` of ``225fdca``, repaired hold (252 and 9 cells, to +5.1 ps) and
then stopped on the placement check: ``[WARNING DPL-0011] Padding check failed (436)`` and ``[ERROR DPL-0033]
detailed placement checks failed``. The cells named are tree buffers and post-tree hold buffers that the
global-route stage had legalized without padding. From ``2cc5e43`` the ECO stage checks without padding, and the
global-route stage legalizes with it. Again with that commit (``reports/5_3_eco_slack.txt``, extracted
parasitics before repair):

======  ===========================  ===========================
corner  setup WNS / TNS before       hold WNS / TNS before
======  ===========================  ===========================
SS      -183.1 ps / -66.8 ns         -97.4 ps / -5.9 ns
FF      +214.4 ps                    -65.9 ps / -15.5 ns
======  ===========================  ===========================

Each session reports ``nets routed again: 0``: no new cell's net had a wire to remove when the loop ran, so the
nets of the new cells depend on incremental global routing and the last session's detailed routing to be
connected. Why they had no wire is not yet known. The figures the stage prints after repair come from
global-route parasitics and are not comparable.

The ECO trial's TT session, which ends with detailed routing, was killed by the kernel's out-of-memory killer
(``Out of memory: Killed process 21276 (openroad.bin) total-vm:25395176kB``) in the router's first iteration,
while sign-off (12 GB), run h1's global routing (6 GB) and run r1's synthesis shared the machine's 47 GB. Its
FF session's database stands for a TT session on its own.

Sign-off
--------

``make signoff SIGNOFF_ARGS=--record THREADS=12`` from the worktree of ``225fdca`` (the views first, 22 minutes).
The groups that had reported when this was written:

=============  =====================  ===========================================================
group          verdict                notes
=============  =====================  ===========================================================
size           PASS 2 of 2
design         PASS 14 of 14
bench          PASS 19 of 19          the runs took 71 s of CPU
structure      PASS 7 of 7
placement      PASS 4 of 4
coverage       PASS 3 of 3
grid           PASS 7 of 7
equiv          PASS 6 of 6            compared with scan_en = 0
mutants        PASS 2 of 2            survivors 28 (all) and 92 (control), as before
gatesim        PASS 24 of 24
drc            FAIL 3 of 4            only because the pending row named nothing that fails: the
                                      deck ran on 132 of 660 windows and found nothing judged
rtl            PASS 7 of 7            247 of 127,235 compare points rest on random cycles
lvs            OPEN 6 of 7            3 shorts (the pending row held run b3's 202)
lock           N/A                    the worktree lies outside the project's folder; ``--only
                                      lock`` in the checkout passed on ``83bf652``
=============  =====================  ===========================================================

The DRC pending row is removed from ``0a086e4``.

Timing, power, IR drop, electrical and the record had not reported when this record was written; its own verdict
is the one to quote. One path read in sign-off's func FF hold report (``timing/func/FF/hold.rpt``, its first
path, -107.7 ps): the scan hop from ``u_pdu_assembler.g_queue_entry[1].entry_beat[90]`` to ``entry_beat[104]/SI``,
where the capturing register's clock gate ``gate_clone3`` hangs on leaf buffer ``clkbuf_leaf_85_core_clock``,
whose net sign-off's extraction loads with 107.0 fF for 14 sinks (the launching side's leaf: 31.3 fF); that gate's clock-to-GCLK delay
reads 150.1 ps against 28.8 ps for the launching gate's. The views' SS SPEF, extracted by OpenRCX, gives no clock
net over 72.6 fF, so the two extractions differ most on this net. The same hold figure stood at every corner in
run b3 (-101 to -110 ps).

Sign-off's remaining groups
---------------------------

In the next session, with run g1's build folder intact, ``signoff run signoff/dervock_ntw.toml --only
timing,power,ir,crossings,goals -j 4 --out build/signoff/g1_rest`` ran from the checkout of ``acaee77`` (no flow
file changed since the layout). It was stopped after 2 h 15 min, during the shift-mode SS audit of the
constrained check, because run r1's detailed routing needed the memory. What had reported:

=============  =====================  ===========================================================
group          verdict                notes
=============  =====================  ===========================================================
power          PASS 6 of 6            activity without cell delays (no glitch power); the
                                      memories' power only as Liberty and ``power.macro_mw`` state
electrical     OPEN 0 of 13           slew: 1,246 pins over at SS, 192 at TT, 97 at FF (worst
                                      ``_184851_/B2`` 866.5 ps against 320 ps), the same in both
                                      modes; capacitance: 3 pins over at each corner (worst
                                      ``_250108_/Y`` 28.2 fF against 23.04 fF)
parasitics     PASS 3 of 3
slack          OPEN 29 of 36          see below
corners        PASS 11 of 11          one set of RC rules serves both corners
=============  =====================  ===========================================================

Slack (``timing/MODE/CORNER``): setup misses only in func at SS, -183.2 ps on
``u_issue_scheduler.g_window[61].window_value[20]`` to ``upper_same_lower_covers`` (1,911 of 131,327 endpoints,
TNS -66.8 ns); setup at FF and TT is met. Hold misses everywhere:

======  ======  ===================  ===============================================================
mode    corner  worst hold           endpoints missing (of 87,198 func, 87,209 shift), sum
======  ======  ===================  ===============================================================
func    SS      -97.4 ps             206, -4.0 ns
func    TT      -102.3 ps            319, -8.1 ns
func    FF      -107.7 ps            828, -18.5 ns
shift   SS      -139.7 ps            1,040, -44.9 ns
shift   TT      -102.3 ps            1,171, -33.7 ns
shift   FF      -107.7 ps            1,550, -33.7 ns
======  ======  ===================  ===============================================================

The func and shift hold paths at TT and FF, and func at SS, are the scan hop into
``u_pdu_assembler.g_queue_entry[1].entry_beat[104]/SI``. The shift SS path starts at input ``host_db_tail[13]``,
whose shift-mode budget is taken at a core register's clock pin (``at_mean_arrival scan_clk`` picks one near the
mean of all scan-clocked registers), and ends at the D pin of a host register: in this layout scan_clk reaches
the host clock mux 80 ps after the core mux (0.312 ns against 0.231 ns at the muxes' outputs), so the host tree
arrives 180 ps after that reference pin. The SDFH D pin's hold arcs include one without a ``when`` condition, so
it is timed in shift mode too. The flow's constraints do not give functional inputs a scan_clk budget
(``constraints/flow.sdc`` sources no shift-mode port file), so no repair has seen these paths.

IR drop did not report; its tool log (``ir/VDD.log``, not a verdict) shows VDD at 12.3 mV worst (1.76%) for
0.147 W in all. VSS, clocks, sdc, constrained, exceptions, crossings and goals did not report.

Correction, and where the core tree's skew comes from
-----------------------------------------------------

The last section said that the views' SPEF gives no clock net over 72.6 fF and that the two extractions differ
most on the 107 fF leaf. That is wrong: the views' SS SPEF and sign-off's ``parasitics/SS.spef`` of this layout
differ only in their date line (``cmp``: five bytes). The 150.1 ps at ``gate_clone3/GCLK`` holds the wire delay from
the leaf buffer to the gate's CLK pin as well as the gate's own delay.

``scripts/probes/clock_leaves.tcl`` (``236bc89``) on ``6_final.odb`` with the views' SS SPEF, nominal delays,
lists for each clock gate the arrival at its tree driver, its CLK and GCLK pins and its registers, and for each
core leaf buffer its memory clock pins and latest wire delay:

* 9 of 166 core leaves carry memory clock pins (7 one, 2 two). Their latest wire delay to a clock gate is 38.3
  ps on average (``clkbuf_leaf_85_core_clock``, two memory pins, 125.9 ps; ``clkbuf_leaf_80``, 64.2 ps), against
  6.3 ps on the other 157. The tree stage hung each memory pin straight on a leaf net within 80 um, so the wire to
  the memory (35 to 56 um away for leaf 85) lies on the leaf net.
* Over the 1,982 core clock gates: leaf-driver arrival 317.1 to 388.0 ps (median 331.6), gate delay median 48.0
  ps (max 101.9), latest register behind a gate median 393.6 ps and max 565.0 ps.
* The latest registers sit behind the 64 scheduler window gates (``u_issue_scheduler.g_window[*].u_window_gate``),
  each driving 24 registers over about 100 by 27 um (half-perimeter 121 um on average, measured on the final
  placement): gate delay 75 to 90 ps and up to 112 ps of gated net. Only 66 of the 2,174 gates span over 100 um.

Both causes go to the tree stage in ``236bc89`` (probe s1, ``runs/s1_tree_probe.rst``).
