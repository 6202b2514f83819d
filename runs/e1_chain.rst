Run e1: the tree stage without the 60 um clone rule
===================================================

Run e1 is the chain of ``ac6182d`` from an empty build folder (the machine was replaced again), at 12 threads:
run d1's flow with the clock gates cloned by register count alone and the balance loop's EST-0104 mended. It was
judged at global routing and not routed further.

Synthesis and placement repeated run d1 exactly: 161,704 cells (149,561 logic, 41,934 flops, 9.2% SLVT), placed
setup at SS -47.57 ps, TNS -1.66 ns, ideal clocks (``reports/3_place_func.wns.txt``).

First try: EST-0104 in the balance loop
----------------------------------------

The tree stage stopped four minutes in, in the balance loop's third round::

    balance round 0: target 529.8 ps, 3 items adjusted
    balance round 1: target 529.8 ps, 3 items adjusted
    [ERROR EST-0104] inconsistent parasitics state
    Error: cts.tcl, 369 EST-0104

The estimator raises EST-0104 when a resizer command (here ``insert_buffer``) begins while nets that were edited
outside the resizer still wait for new parasitics. ``drop_delay_buffer`` takes a buffer out by odb calls
(disconnect, connect, destroy), so a round that first dropped a buffer and then inserted one stopped. The fix
(``ac6182d``) estimates again right after each drop; the loop then ran four rounds for the trees and three for the
scan clock, and two more after legalization, with nothing to adjust.

Trees
-----

With the 60 um rule gone the stage cloned 1,012 gates (run d1: 1,578), as the probe on run d1's database had.
``reports/4_1_cts_clocks.txt``:

::

    clock        sinks    min_ps   mean_ps    max_ps   skew_ps
    core_clk     39705     461.6     533.1     598.8     137.2
    host_clk      1083     493.4     528.5     568.3      74.9
    net_clk       1065     511.1     540.2     553.1      42.0
    reg_clk         84     545.0     546.1     547.3       2.3

Run d1 read core 591 / 123, host 568 / 75 and net 563 / 27 ps (latest register / skew). The SRAM clock pins arrive
between 40.5 ps after and 20.8 ps ahead of their registers' mean (the stage aims at 40 ps ahead), the four scan inputs of the clock muxes within 14 ps.

Post-tree repair
----------------

``reports/4_cts_slack.txt`` (one corner a session):

::

    SS  after_setup    setup_wns     -72.2 setup_tns      -4942.0 hold_wns   -128.3 hold_tns   -85866.9
    SS  legalized      setup_wns     -71.3 setup_tns      -4433.8 hold_wns     -8.6 hold_tns      -22.9
    FF  legalized      setup_wns     196.9 setup_tns          0.0 hold_wns     -3.3 hold_tns       -3.3
    TT  legalized      setup_wns      10.1 setup_tns          0.0 hold_wns      5.4 hold_tns        0.0

Hold repair in rounds inserted 2,888, 844 and 314 buffers at SS and 199, 3,231 and 514 at FF: 7,990 (run d1:
8,595). Setup TNS fell from -7.9 to -4.4 ns against run d1; the worst path is the same -71 ps.

Global route
------------

Before repair, after ten congestion iterations, ``logs/5_1_grt.log``:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              853615        540339           63.30%             7 /  0 / 6160
    M3             1525466       1066402           69.91%             1 /  2 / 207
    M4             1584109       1010281           63.78%             9 /  1 / 11965
    M5             1608761        815550           50.69%             2 /  2 / 541
    M6             1277869        527587           41.29%             5 /  1 / 5529
    M7             1299995        214899           16.53%             1 /  4 / 384
    Total          8149815       4175058           51.23%            25 / 10 / 24786

24,786 overflow against run d1's 33,856 on its repaired tree database (68,664 after its global-route repair) and
10,346 for the probe on run d1's unrepaired tree database: post-tree repair (slew, setup and 7,990 hold buffers)
more than doubles the overflow on the same tree.

Slew and load repair on global-route parasitics then inserted 1,096 buffers on 510 nets and resized 54 cells.
The run was stopped in the setup pass that follows, once the diagnosis below was made, to free the machine for
run e2; it was not routed further, and its overflow after repair was not reported.

Diagnosis
---------

The congestion report was summed by 25 um bin (a short script in the build folder, not committed): 23,759 of the
counted overflow, nearly all of it horizontal (M2, M4, M6), lies in x 250 to 300 um:

=====================  ========  ======================================================
bin (um)               overflow  what stands there
=====================  ========  ======================================================
x 275-300, y 150-225   8,840     the PDU FIFO's eastern column and the net pins behind it
x 250-275, y 150-225   4,213     the PDU FIFO's western column
x 250-275, y 0-25      5,892     the issue scheduler, south-east corner
x 275-300, y 0-25      1,579     the issue scheduler and the east pins beside it
=====================  ========  ======================================================

In 2.5 um strips over y 135 and up the overflow peaks at x 252.5 to 260 and 272.5 to 285, over the two macro
columns themselves (x 251.9 to 260.3 and 275.3 to 283.7). The register files obstruct M1 to M4, so only M6 runs
east-west over them. The PDU FIFO stood as a 2 x 2 block 15 um in from the east edge with its pins west: the
eastern column's write data from the assembler and read data to the net side, and every net pin behind the block,
crossed the western column. The east pins ran in name order from the south, so the PDU stream (``net_pdu_*``) stood
in the south-east, up to 150 um from its FIFO, and the window credits and R2Ts (``net_win_*``, ``net_r2t_*``)
behind the FIFO, far from the scheduler and the R2T intake; the nets that the report lists there are these
(``net_win_bytes``, ``net_r2t_data``, ``u_net_port.r2t_fifo``, ``u_pdu_assembler.output_data``).

Fix, judged in run e2 (``runs/e2_floorplan.rst``): the landing FIFO and the PDU FIFO in one row along the north
edge, pins west, one channel apart, so that no macro's nets cross another macro; and the east pins in reverse name
order, the PDU stream at the north end beside its FIFO and the credits and R2Ts to the south.

The floorplan check now wants the PDU FIFO on the north edge in the east 40% of the core; on this run's scan
database it fails (``check_floorplan: FAIL (2)``, the block's southern pair not on the north edge), and on run e2's
it passes.
