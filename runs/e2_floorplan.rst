Run e2: the PDU FIFO on the north edge, and the probes at global route
======================================================================

Run e2 takes run e1's synthesis (copied, same key) through the floorplan of ``431bd81``: the landing FIFO and the
PDU FIFO in one row along the north edge, pins west, one channel apart, and the east pins in reverse name order,
so that the PDU stream stands at the north end beside its FIFO and the window credits and R2Ts to the south
(``runs/e1_chain.rst`` gives the diagnosis). The tree stage is that of ``1153bfc``. Build folder
``build/flow_e2``, 12 threads.

Floorplan and placement
-----------------------

The row runs from x = 111.8 um (landing FIFO) to 283.9 um (PDU FIFO), its east end 14.8 um from the core's edge.
The floorplan check passes (start utilization 53.97%, placed 59.82%, chains of 5,241 to 5,242 flops) and fails on
run e1's database. Placement, SS, ideal clocks (``reports/3_place_func.wns.txt``):

==========================  ==============  ==============
figure                      run e1          run e2
==========================  ==============  ==============
setup WNS                   -47.57 ps       -17.32 ps
setup TNS                   -1.66 ns        -0.35 ns
hold WNS, ideal             -9.32 ps        -9.32 ps
design area                 36,748 um2      36,645 um2
==========================  ==============  ==============

The worst path now runs from the net side's credit FIFO to the scheduler's read select.

Run e2's database after the tree and its repair (``4_cts.png`` of the build folder, written by ``flow/picture.py``):

.. image:: e2_tree.png

Trees
-----

The first try stopped at the SRAM clock taps: ``no net_clk tree net within 80.0 um of
u_net_port.pdu_fifo.lanes[0].memory.memory/rclk``. The net_clk registers stay near the east pins, and the row's
western PDU macro stands 94 um from the east edge. From ``1153bfc`` the search radius doubles until a tree net is
found (160 um for that pin). ``reports/4_1_cts_clocks.txt``:

::

    clock        sinks    min_ps   mean_ps    max_ps   skew_ps
    core_clk     39705     462.4     527.5     607.0     144.7
    host_clk      1083     500.2     523.1     559.5      59.3
    net_clk       1065     516.6     536.1     577.3      60.7
    reg_clk         84     539.1     541.1     542.9       3.8

Against run e1 (core 598.8 / 137.2, host 568.3 / 74.9, net 553.1 / 42.0 ps, latest register / skew) the core tree
is 8 ps later and 7 ps wider, the host tree narrower, the net tree later. Five of the eight PDU FIFO clock pins
arrive 38 to 94 ps after their registers' mean (``lanes[1]`` write clock: 621.5 ps against a mean of 527.5).

Probes at global route, before post-tree repair
-----------------------------------------------

Global routing alone (the stage's layer adjustments and ten congestion iterations, three threads; run d1's with a
script of that build folder, runs e2 and e3 with the same commands, now ``scripts/probes/global_route_probe.tcl``)
on each tree database:

===========================================  =========  ==========
tree database                                overflow   demand
===========================================  =========  ==========
run d1, 60 um clone rule (old floorplan)     33,856     not kept
run d1's, without the rule (old floorplan)   10,346     not kept
run e2                                       610        3,634,342
run e3 (below)                               36         3,472,850
===========================================  =========  ==========

The floorplan alone takes the same tree rules from 10,346 to 610 overflow.

Run e3 is a probe on run e2's placement with one change in the tree stage: ``clock_tree_synthesis -clk_nets``
names the four root nets (the core root and the host, net and reg mux outputs), so that each clock gate (ICGx4,
at most 24 registers) drives its registers directly. In runs d1 to e2 the builder gave each of the 998 gated
nets three BUFx12 buffers (a root and two leaves, ``CTS-0018 Created 3 clock buffers`` 998 times), 2,994 buffers
and two extra nets a gate, which the congestion report lists throughout the scheduler's corner
(``clknet_1_1__leaf_u_issue_scheduler.g_next_group[..].g_next[..].next_clock``). Run e3's tree report:

::

    clock        sinks    min_ps   mean_ps    max_ps   skew_ps
    core_clk     39705     397.8     442.9     521.7     123.9
    host_clk      1083     394.4     457.4     509.7     115.2
    net_clk       1065     415.0     444.8     478.8      63.7
    reg_clk         84     436.0     438.0     439.8       3.8

The core tree's latest register comes 85 ps earlier and its skew 21 ps lower; the host tree's skew rises from 59
to 115 ps. The gates' output slew at SS is at most 186 ps (97 of 2,174 gates over 100 ps), under the 320 ps limit.

Post-tree repair and global route
---------------------------------

Run e2's repair, one corner a session (``reports/4_cts_slack.txt``), after legalization: setup at SS -89.1 ps
(TNS -3.67 ns), hold +1.1 ps at SS, +3.6 at FF and +9.4 at TT, setup at TT -34.5 ps. Probe e3's, at three threads:
setup at SS -19.8 ps (TNS -0.39 ns), hold -2.7, -0.5 and +5.8 ps, setup at TT +100 ps.

Hold repair inserted far more buffers than in run e1:

=========  =========================  ==========================  ==========================
run        SS rounds                  FF rounds                   total
=========  =========================  ==========================  ==========================
e1         2,888 / 844 / 314          199 / 3,231 / 514           7,990
e2         3,523 / 1,440 / 233        9,409 / 3,877 / 220         18,702
e3         2,624 / 699 / 324          8,412 / 3,470 / 361         15,890
=========  =========================  ==========================  ==========================

At FF the three runs start from about the same misses (5,771 to 6,431 endpoints, worst -79 to -92 ps, TNS -71 to
-75 ns), so each endpoint took more buffers in runs e2 and e3. Why is not yet known; the PDU FIFO's clock pins,
which arrive up to 94 ps after their registers in run e2, are one suspect.

All 18,702 of run e2's hold buffers are ``BUFx2_ASAP7_75t_R`` (read from ``4_2_repair_FF.odb``): the HB delay
cells that the stage frees for hold repair were not used once, so each endpoint takes a chain of the smallest
plain buffer. ``report_buffers -filtered`` lists HB2xp67 and HB3xp67 among the ten buffers kept after pruning
(all forty with ``set_opt_config -disable_buffer_pruning true``), so pruning alone does not explain it. The
endpoints behind the most buffers are the R2T FIFO's entries (456), the host port's beat register (270), the PDU
FIFO's pins (270) and the connection context's pins (257). Spread by 50 um bin, no bin holds more than 1,664.

A probe repeated probe e3's FF session on its SS database with every ``BUFx*`` barred during hold repair, so that
only the HB delay cells were left (three threads, output ``probe_hb_FF``): two rounds inserted 6,517 and 383
cells, 6,900 in all, and hold reached +3.87 ps, where probe e3's own FF session had inserted 8,412, 3,470 and 361
BUFx2 (12,243) to +3.84 ps; the area grew 1.9% against 2.4%. From ``9004017`` the flow bars the plain buffers while hold
is repaired (``flow/cts_repair.tcl``, ``flow/eco.tcl``). The SS session of that flow on probe e3's tree database
(output ``probe_hb_SS``) then inserted 2,171 and 216 delay cells (2,387) against probe e3's 2,624, 699 and 324
BUFx2 (3,647); after legalization setup reads -16.3 ps (TNS -0.35 ns) and hold -2.7 ps (TNS -3.7 ps), against
-19.8 and -2.7 ps.

Run g1, main's flow of ``16f15be`` on run e2's placement (copied into ``build/flow`` with its keys, 12 threads),
repeated probe e3's tree report and post-tree figures exactly. Its TT session stopped at its end with
``Error: cts_repair.tcl, 71 invalid command name "cts_slack.txt]"``: ``cts_repair.tcl`` had been edited in the
same checkout while the session ran, and OpenROAD reads its script as it goes. A run's checkout is not to be
edited while it runs; later runs go from a worktree of their own commit. Run g1 was started again with the
delay-cell rule (``9004017``); its SS session equals the SS probe above to the tenth of a picosecond (2,171 and
216 delay cells), and its FF session starts from hold -69.8 ps, TNS -56.3 ns (with the BUFx2 SS repair: -78.7 ps,
-72.3 ns). It was still in the FF session when this record was written.

Global routing of run e2's repaired database, before its own repair (``logs/5_1_grt.log``):

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              855833        532382           62.21%             6 /  1 / 2821
    M3             1526776       1059517           69.40%             0 /  5 / 960
    M4             1587486        995750           62.72%            10 /  1 / 9053
    M5             1609613        795899           49.45%             2 /  4 / 904
    M6             1277869        497409           38.92%             5 /  1 / 3151
    M7             1299995        208463           16.04%             1 /  6 / 687
    Total          8157572       4089420           50.13%            24 / 18 / 17576

Post-tree repair took the tree database from 610 to 17,576 overflow and the demand from 3.63 to 4.09 million.
Summed by 25 um bin (``scripts/probes/congestion_bins.py``), 16,178 of the 16,945 that the report counts lie in x
200 to 300, y 175 to 214 um, along the PDU FIFO's part of the row;
the nets that the report lists there are the FIFO's read data, the assembler's beats into it (``pdu_beat``,
``middle_data``, ``output_data``) and unnamed repair nets. The scheduler's corner is clear (67 in x 250 to 275,
y 0 to 25, against 5,892 in run e1). Run e2 was stopped there, since its tree rule was replaced by probe e3's.

The next step is the post-tree repair along the row: where the hold buffers go, whether the PDU FIFO's late clock
pins call for them, and room in the channels between the row's macros.
