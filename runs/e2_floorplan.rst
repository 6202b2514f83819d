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

Global routing alone (the stage's layer adjustments and ten congestion iterations, three threads, a probe script
in the build folder, not committed) on each tree database:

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
