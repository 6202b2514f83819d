Runs m0 and r6: the post-tree hold repair, and the layout of the mended RTL
==========================================================================

The build folder was empty again at the start of this session. Run m0 rebuilt main's flow of ``5ed17ee`` (the
RTL and flow of run r5) from an empty folder at 8 threads, as a test bed for the back end while the four defects
of the bench and crossings were mended (runs/teardown_walker_rate.rst). Run r6 is the mended RTL (``a0af0d1``)
from an empty folder, with the post-tree repair of ``f916a53``.

Run m0 and the post-tree hold repair
------------------------------------

Run m0 repeated run r5 exactly to the tree stage: placement -17.3 ps (TNS -354 ps) at SS, post-tree repair
setup -20.2 ps and hold -0.5, +3.1 and +6.6 ps at SS, FF and TT. Placement took 19 minutes and the tree stage
with its repair 50, on a machine shared only with the bench runs.

Setup at SS had fallen from -20 ps after the tree to -82 ps at global route in run r5. A probe of setup at SS
with placement estimates (``scripts/probes/hold_cells_on_setup_paths.tcl``, which also sums the delay of hold
cells on the worst 300 paths) found the cause in the FF and TT sessions of the post-tree repair, which each load
one corner and repair hold with ``-allow_setup_violations``: they cannot see setup at SS.

=====================================  ===========  ===========  ================================
database (SS, placement estimates)     setup WNS    setup TNS    paths with hold cells (of 1,697)
=====================================  ===========  ===========  ================================
m0 after the SS session (its summary)  -20.2 ps     -0.02 ns     not counted
m0 after the FF and TT sessions        -347.2 ps    -34.5 ns     1,167, 117.6 ps each on average
=====================================  ===========  ===========  ================================

The worst path, into ``u_command_context.memory/wd_in[94]``, carried 502 ps of hold cells, none of which the SS
session had placed. Three trials on run m0's SS-session database:

* x1: the nets of SS's setup paths within 30 ps (3,784 nets) held from the FF and TT sessions' hold repair
  (``set_dont_touch``). Setup at SS -346.8 ps, TNS -29.3 ns: the damaged paths had more slack than the guard.
* x2: SS loaded beside FF (and TT), and ``-setup_margin 0`` in place of ``-allow_setup_violations``. After four
  hold rounds at FF: hold -6.6 ps (TNS -11.8 ps) from -73.2 ps, setup at SS still -20.2 ps (TNS -0.50 ns), with
  1,292 hold cells against run m0's 6,142; after legalization setup -30.4 ps and hold -6.4 ps. The FF session
  took 35 minutes against 14.
* x3: the same rule in the SS session too. SS hold repair ended at +5.0 ps with setup at 0.0 ps (run m0: -13.1
  ps), and -0.4 ps setup and -0.5 ps hold after legalization (run m0: -20.2 and -0.5 ps). Its FF session (four
  rounds, as before ``f916a53``) ended at hold -6.6 ps at FF with setup at SS -0.4 ps, and after legalization
  -6.4 ps (TNS -12.8 ps) and -5.2 ps (TNS -28 ps); its TT session ended at hold +5.1 ps with setup at SS
  unchanged:

  ============================  ===================  ===================  ===================
  after the FF session          run m0               trial x2             trial x3
  ============================  ===================  ===================  ===================
  setup at SS, legalized        -347.2 ps (probe)    -30.4 ps             -5.2 ps
  hold at FF, legalized         +3.1 ps              -6.4 ps              -6.4 ps
  hold cells placed at FF       6,142                1,292                not counted
  ============================  ===================  ===================  ===================

From ``f916a53`` every post-tree session, and every ECO hold session, repairs hold with SS loaded and keeps setup
at SS (margin 0 ps), in up to six rounds. Hold that cannot be repaired without breaking setup at SS is left, and
shows in the slack summary.

The AR entry bound on run m0's tree
-----------------------------------

The AR FIFO's entry paths, bounded at 512 ps from ``2a967e1``, carried about 240 ps of hold cells on run m0's
SS-session database, placed for shift-mode hold: under scan_clk the host tree's registers come about 160 ps
after the AR entries, which sit early in the core tree. With the new bound those paths missed by up to 325 ps
there. Under the rule above, a hold cell can no longer go on such a path's shared segments.

Run r6
------

Synthesis of the mended RTL: 163,106 cells (150,882 logic, 42,407 flops), against 161,704 (149,561 and 41,934)
for run m0. Placement at SS with ideal clocks: setup -57.8 ps (TNS -8.99 ns), against -17.3 ps (TNS -0.35 ns).
The worst paths are new: the slot table's ``s3_order_length`` through its carry chain into the inline block
memory's write data (-57.8 ps), and the AR entry paths under their new 512 ps bound (-35.2 ps, through the pick
bit's fan-out to 76 selects).

Sign-off's size group on this synthesis fails (``signoff run --only size``)::

    fail cells: 1.5088e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

The mends added 1,321 logic cells; the row ``dervock_ntw:size:cells`` lists the miss.

Run r6's tree and post-tree repair (``f916a53``)
------------------------------------------------

Tree stage (SS, placement estimates): core latest register 493.5 ps, skew 74.6 ps; host 481.5 and 84.7 ps; net
509.6 and 83.2 ps; reg 449.9 and 4.4 ps.

=============  ==========================  ===========================  ===========================
session        setup at SS after repair    hold after repair            after legalization
=============  ==========================  ===========================  ===========================
SS             -21.4 ps (TNS -0.70 ns)     +5.0 ps at SS                setup -20.9 ps, hold +2.3 ps
FF (SS too)    -20.9 ps (TNS -1.16 ns)     +5.0 ps at FF                setup -142.0 ps (TNS -6.2 ns), hold +3.4 ps
TT (SS too)    -142.0 ps                   +5.5 ps at TT                unchanged
=============  ==========================  ===========================  ===========================

Hold closed at all three corners with 1,652 hold cells at FF (against 6,142 in run m0), but legalization after
the FF session took setup at SS from -20.9 to -142.0 ps. The probe on ``4_cts.odb`` finds the worst paths on
the R2T FIFO's entries into its output registers, bounded at 400 ps without clock latency, each carrying about
300 ps of hold cells (``u_net_port.r2t_fifo.g_output_register.even_data[60]``: -142.0 ps, 307 ps of hold
cells). Before repair that path had 238 ps of setup slack and +6.4 ps of shift-mode hold at SS, so the cells
were placed for hold at FF. The session had loaded its corners as ``lsort`` ordered them, FF first, and
repair_timing estimates a hold cell's delay at the first corner, so it took the cells for about two fifths of
their delay at SS; legalization then spread the chains of weak delay cells. From ``93bcfe1`` SS comes first.
The conflict itself stays: shift-mode hold at FF on the R2T entry paths needs more delay than their 400 ps
bound leaves, with the scan clock reaching the core's output registers about 105 ps after the net tree's
entries (SS). Run r6 goes on with the flow of ``f916a53``.

Run r6's global route
---------------------

Global routing (``make 5_1_grt``, 8 threads, 00:04 to 00:43) left 4 overflow (1 on M2, 3 on M6) against 59 on
run r5 and 19 on run r1, 2,555,172 um of wire, with 1,652 hold cells from the FF session against run r5's
6,142. After its slew and load repair (277 buffers on 147 nets) and one setup pass over the worst 1% (1,938
cells resized, 1,758 of them to another Vt), setup at SS on its parasitics reads -100.2 ps (TNS -2.35 ns) and
hold -48.9 ps (run r5: -82.3 ps, -11.5 ns and -154.1 ps). The picture is ``runs/r6_global_route.png``.
Detailed routing started at 00:43 at 14 threads (``make 5_2_route``, about 34 GB):

=========  ==========================  ==================  ==================
iteration  run r6 violations           run r5              run r1
=========  ==========================  ==================  ==================
0          81,550                      87,659              78,922
1          22,774                      25,360              18,908
2          20,217                      24,502              17,850
3          1,942                       not reached         1,741
last       0 after 14 iterations       not reached         0 after 15
=========  ==========================  ==================  ==================

Detailed routing ended clean at 01:54 (1 h 11 min), after 81,550, 22,774, 20,217, 1,942, 645, 269, 114, 55,
50, 50, 28, 22, 22 and 0 violations; the picture is ``runs/r6_detailed_route.png``. The ECO stage (flow of
``f916a53``) started at 01:54.

From ``f752b2e`` the AR and R2T FIFOs take their samples one read cycle later, and their entry paths are no longer
bounded apart from the pointers (runs/teardown_walker_rate.rst); run r6 keeps the RTL and constraints of
``a0af0d1``.

Run r6's ECO (flow of ``f916a53``)
----------------------------------

On the extracted wires of the routed database, before any repair, setup at SS reads -194.3 ps (TNS -47.6 ns)
and hold -32.4 ps. The 1,645 failing setup endpoints are mostly the scheduler's (job list heads 347, plan state
83, list next values 80, plan lengths 58, eligibility 55) and the slot_busy outputs (226, from the R2T FIFO's
read pointer), with the memories' write data (91) and the R2T entry paths (52); the worst path runs from
``next_event[119]`` to ``u_issue_scheduler.g_plan[31].length_value[6]`` (a scratch STA session on
``5_2_route.odb`` with its SPEF). The ECO's SS session:

==========================  ============  =============  ==========
step (SS, extracted)        setup WNS     setup TNS      hold WNS
==========================  ============  =============  ==========
before                      -194.3 ps     -47.6 ns       -32.4 ps
after clock balance         -194.3 ps     -47.6 ns       -19.5 ps
after repair_design         -148.0 ps     -42.7 ns       -19.5 ps
after setup repair          -55.7 ps      -3.71 ns       -19.5 ps
==========================  ============  =============  ==========

The FF session (SS loaded beside FF, each on a SPEF extracted from its input) began at setup -53.3 ps at SS and
hold -71.5 ps, and its hold repair reached +3.3 ps in five rounds (-35.6, -10.0, -6.4, -2.6, +3.3 ps). The TT
session began at setup -23.2 ps at SS and hold +0.8 ps at TT. Nets that an earlier session added carry no wires
in the next one's extraction, so these figures are estimates until the new nets are routed
(``flow/eco_route.tcl``, from 02:55).

The sessions inserted 143 hold cells at SS and 945 at FF, moved 209 held cells to another footprint and 963 to
another Vt, and left 1,296, 1,867 and 56 nets to route again (SS, FF, TT). The ECO's routing session
(``flow/eco_route.tcl``) stopped in its first iteration on DRT-1231 at a scan flop's SE pin
(``u_issue_scheduler.g_next_group[1].g_next[31].value[5]``), destroyed the wires of its net
(``scan_enable_tree_0_287_y``) and routed again, as written. The second attempt's iterations left 85,970 and
48,670 violations, about as many as the full detailed route's first two, so the router was reworking most of the
block and not only the 3,219 nets; it had not finished when the session ended, so the ECO, fill, views and
sign-off have not run on this layout.
