Run r17: ``make signoff`` from an empty build folder
===================================================

Run r17 is ``make signoff SIGNOFF_ARGS=--record`` (eight threads, the Makefile's default) in a worktree of
``c2a9010`` with an empty build folder, moved to ``db37ab4`` (the ECO sessions' closing figures, below) during
its placement; every stage before the ECO stage has the same inputs at both commits. The RTL is that of
``42d1071`` and the flow that of ``aea473e``, as in run r16. A first start was stopped in its placement stage and
started again with ``--record``; the stages already built were kept by their keys.

Stages
------

=====================  ===============  ===========================================================================
stage                  time (UTC)       result
=====================  ===============  ===========================================================================
synthesis              14:19 to 14:25   151,524 logic cells, 43,129 flops (163,819 cells in all)
floorplan to scan      14:25 to 14:33   floorplan, power grid, scan flop swap, global placement, scan stitching
placement              14:35 to 14:40   setup at SS -30.8 ps, TNS -2.43 ns (ideal clocks)
tree                   14:40 to 14:52   insertion core, host, net 408.5, 429.6, 484.4 ps; skew 61.1, 59.9, 123.8 ps
post-tree repair       14:52 to 15:27   setup at SS -1.7 ps (TNS -7.5 ps); hold +3.4, -0.5, +5.4 ps at SS, FF, TT
global route           15:27 to 16:12   38 overflow; setup at SS -120.7 ps (TNS -61.4 ns), hold -18.4 ps after repair
detailed route         16:12 to 17:59   67 violations after 15 iterations; no antenna violation
ECO sessions           17:59 to 18:40   SS, FF and TT sessions, each after an extraction of its input
ECO routing            18:40 to 20:22   48 overflow; 65 violations after 15 iterations; TT setup +116.3, hold -32.0 ps
final layout           20:22 to 20:27   fill, DEF, GDS
=====================  ===============  ===========================================================================

Every figure up to the global route equals run r16's, which ran these stages at four and five threads: the
stages repeat at either thread count. The detailed route's 67 violations (report ``5_2_route_drc.rpt``): 26 metal
spacing, 17 end-of-line keep-out, 15 shorts, 4 cut spacing, 4 end-of-line spacing and 1 cut short; 26 on M2, 19 on
M3, 11 on M4, 6 on M1 and 5 on vias. The ECO stage's routing routes every net again, so they are not the final
layout's.

.. image:: r17_detailed_route.png

ECO stage
---------

Each session reads the SPEF that a session of its own extracted from its input; the figures are those of
``reports/5_3_eco_slack.txt`` (setup is the worst of SS and the session's corner, which are loaded together;
nets without wires are estimated from placement):

=======  =========================================================  ==============================================
session  opening figures                                            after the session's repairs
=======  =========================================================  ==============================================
SS       setup -143.8 ps (TNS -50.96 ns), hold -25.1 ps, 1,276      clock balance (35 delay buffers to 32), hold
         slew pins                                                  +1.8 ps; slew repair (198 buffers), 231 slew
                                                                    pins, setup -114.4 ps; setup repair -31.1 ps
                                                                    (TNS -203.6 ps); 6 hold cells, hold +5.1 ps;
                                                                    914 nets to route again
FF       setup -21.9 ps (TNS -113.0 ps), hold -25.7 ps (TNS         10 hold cells in two rounds, hold +5.0 ps; 726
         -1.17 ns), 138 slew pins                                   nets to route again
TT       setup -9.8 ps (TNS -22.3 ps), hold +6.7 ps                 no change: ``nets routed again: 0``
=======  =========================================================  ==============================================

The TT session changed no net. With the ECO script of ``c2a9010`` the same session (on the same database and
SPEF, six threads, run beside the stage) printed ``nets routed again: 0`` and stopped with ``Error: eco_old.tcl,
257 map::at`` in ``estimate_parasitics -global_routing``, the failure of ``make signoff`` on that commit; the
script of ``db37ab4``, which takes its closing figures on the session's own parasitics, ran through on it (TT
closing figures as opened; ``runs/r17_signoff.txt``). The detailed route's last report line, ``violation type: Cut Short``, is also the
one that ``make signoff`` printed on that commit.

Then the ECO's routing (``flow/eco_route.tcl``, 18:40 to 20:22): every signal wire taken off (184,167 nets) and
the block routed again. Its global route read 48 overflow (32 on M4, 1 on M5, 15 on M6); its detailed route ended
with 65 violations after 15 iterations (``reports/5_3_eco_drc.rpt``: 24 end-of-line keep-out, 21 metal spacing,
10 shorts, 7 end-of-line spacing, 3 cut spacing). On its extracted wires at TT (``reports/5_3_eco_route_slack.txt``)
setup passes by 116.3 ps and hold misses by 32.0 ps (TNS -1.33 ns); as on run r15c, the whole block is routed
again after the sessions' hold repair. The final layout (fill and GDS, ``6_final``) followed at 20:27 and the views
after it, by 20:39. Sign-off's whole run (``make signoff``'s own, with ``--record``) started then; by 21:28 it
had passed lock, structure, bench, design, coverage, equiv, crossings, gatesim (24 of 24 on the final netlist),
mutants, placement, rtl, grid and power, left size open under its row, and failed LVS (7 shorts, among them VDD
to one signal net and VSS to another) and DRC (11 markers in the deck's sampled windows: M4 bends and spacing, M5
and V4 spacing, all near x 250 to 261 um, y 53 to 58 um, where the routing's shorts are). Routing, electrical,
slack, clocks and the other timing groups had not reported, and no verdict or record had been written
(``runs/r17_signoff.txt``).

.. image:: r17_final.png

Sign-off's groups that need no layout ran beside the chain on its synthesis (``signoff run --only
lock,size,structure,equiv,crossings,gatesim,rtl,frozen,design,bench,rebuilt,levels,goals,faults,record --record
-j 3``): lock, design, bench and goals passed; size is open under its pending row (151,524 cells against at most
150,000); structure, equiv, crossings, rtl and the final-netlist item of gatesim (12 of 13 items passed) need the
final layout's database and could not run; ``--record`` renewed ``synth_cells`` (163,819) and the two bench
figures in ``runs/signoff.csv`` (``runs/r17_signoff.txt``).
