Probe on run r8's tree stage: where the core insertion goes
===========================================================

Run r8's tree stage reported the core tree's latest register at 474.8 ps and its mean at 437.7 ps (SS, placement
estimates), against the specification's 350 ps. We traced every core register from the port on its tree database
with ``scripts/probes/clock_insertion_levels.tcl``, which reads the database as the stage reports it and
reproduces the stage's figures to the tenth of a picosecond. The trials then ran the tree stage alone on a copy of
run r8's placement, four threads each, two at a time (about 15 minutes a run).

Where the delay goes
--------------------

The path to the latest core register (``u_regs.g_context_data[7].word[21]``), run r8 and with ``3ade6f9``. A
wire counts with the cell that drives it.

===================================  ===========  ===================  ===================
cell                                 fanout       run r8 cell / wire   3ade6f9 cell / wire
===================================  ===========  ===================  ===================
clock mux (AO22x2 SLVT)              1            20.3 / 0.1           20.5 / 0.1
trunk, buffer at the mux             1            27.2 / 46.7 (LVT)    20.9 / 14.4 (SLVT)
trunk, repeater midway               1            not present          25.0 / 14.4
trunk, buffer at the die centre      2            39.6 / 0.2 (LVT)     23.5 / 0.4 (SLVT)
builder's root                       2            26.8 / 5.7           20.0 / 6.7
H-tree, five buffers                 1 to 4       140.0 / 35.1         105.2 / 41.4
last H-tree level                    11           33.6 / 16.9          29.1 / 22.9
leaf buffer                          6            41.8 / 10.9          33.7 / 10.8
clock gate (ICGx4 SLVT)              8            28.8 / 1.0           28.7 / 1.0
total                                             474.8                418.9
===================================  ===========  ===================  ===================

As a mean over the 40,179 core registers:

================================  ==================  ==================
kind of cell                      run r8 cell / wire  3ade6f9 cell / wire
================================  ==================  ==================
mux                               20.3 / 0.1          20.5 / 0.1
trunk                             66.8 / 46.9         69.4 / 29.2
builder's tree                    237.4 / 44.2        184.5 / 53.6
clock gate                        21.5 / 0.4          21.4 / 0.4
total                             437.7               379.1
================================  ==================  ==================

Gated registers sit behind eight tree buffers and ungated ones behind nine. The first six levels hold 2, 3, 6,
8, 12 and 40 buffers with a mean fanout of 1.3 to 3.3, at 24 to 30 ps each with BUFx12. The binary H-tree so
spends six buffers, about 200 ps with their wires, on a fanout of 40, and the tree's cells take four fifths of its
delay. The trunk's 124 um span from the mux at the south edge to the die centre was driven in one piece and left
149.6 ps of slew at the centre buffer. The host and net trees take about 190 ps of their own (mux, tree and gates)
and are padded with 234 and 243 ps of BUFx4 to the core tree's mean, so their insertion follows the core's.

Trials
------

Tree stage, ``reports/4_1_cts_clocks.txt``, latest / mean / skew in ps. Skew over 80 ps is a miss.

===============================================  =====================  ====================  =====================
trial                                            core_clk               host_clk              net_clk
===============================================  =====================  ====================  =====================
run r8                                           474.8 / 437.7 / 66.5   472.4 / 430.9 / 87.2  467.7 / 430.5 / 67.4
BUFx12f tree buffers                             435.9 / 396.2 / 77.9   437.3 / 404.3 / 68.1  427.2 / 390.2 / 68.1
as above, SLVT trunk, repeater midway (3ade6f9)  418.9 / 379.1 / 77.9   409.7 / 376.6 / 68.1  427.2 / 390.2 / 68.1
run r8, buffers every 60 um                      448.6 / 411.8 / 75.5   462.7 / 423.1 / 77.1  469.3 / 406.8 / 87.3
BUFx12f, SLVT trunk, buffers every 60 um         405.2 / 364.6 / 90.1   403.0 / 372.6 / 61.5  451.5 / 367.7 / 114.4
3ade6f9, gate clusters 24, registers 30          427.8 / 380.8 / 100.0  423.4 / 389.4 / 72.3  440.0 / 395.3 / 68.7
3ade6f9, gate cluster diameter 40 um             417.5 / 379.6 / 76.5   408.0 / 375.9 / 66.5  427.2 / 394.3 / 65.4
===============================================  =====================  ====================  =====================

``3ade6f9`` takes the core tree from 1,483 buffers (345.9 um2) to 1,213 (318.3 um2), since the register tree
clusters to the stronger buffer's load limit, the trunk from two to three BUFx16f, and the balance of the other
trees from 31 to 27 BUFx4. No register clock pin is over 60 ps at TT (``scripts/probes/clock_pin_slew.tcl``,
placement estimates, worst 31.4 ps against 49.3 ps in run r8). The reg tree reads 392.5 / 390.8 / 3.6 ps.

Buffers at a set distance (``-distance_between_buffers 60``) took two buffers off every core path and 17 ps off
the mean, but the unbuffered branches below each buffer are loaded unevenly, and core and net skew went over 80
ps. With a buffer at every branch point as well (``-branching_point_buffers_distance 60``) the balance's target,
the core mean, rose to 428.3 ps, and that trial was stopped there. Larger clusters took one H-tree level off and
loaded the leaf buffers, and core skew reached 100 ps. A smaller gate cluster diameter changed little, since the
limit of 12 gates a cluster binds first (534 clusters for 531). A trunk that ended one repeater short of the
centre made no difference: after the builder ran, the trunk's last buffer stood at the centre of the sinks. A
second level of clustering (``-sink_clustering_levels 2``, on ``3ade6f9``) took the gate tree's H-tree from 531 to
133 sinks but kept eight buffers on its paths, and the balance's target rose from 380.3 to 386.9 ps, where that
trial was stopped.

What is left
------------

The trunk wire is estimated with the tree's 32 ohm/um. With M7's values (12.5 ohm/um, 0.147 fF/um) put on the
trunk's 124 um span as a pi model in an STA session (on the trial without the midway repeater, whose estimate the
same model at the tree's values reproduces within 0.4 ps), the core tree reads 381.3 / 341.6 ps against 422.1 /
382.3 ps, so about 41 ps of the trunk is its layer. That needs the trunk routed on M6
and M7 and the estimate to know it, and neither the routing scripts nor the estimate were changed. The top four
H-tree levels carry another 35 ps of wire. A tree with a fanout of four or more at each buffer from the root would
need about three levels fewer, and none of the builder's options gives one.

Not checked
-----------

* Nothing here went through the post-tree repair, routing or sign-off. The figures are the tree stage's placement
  estimates, which read the routed trunk about 30 ps late (runs/b3_clock_routed.rst).
* The scan clock's arrivals at the four muxes spread over 14.9 ps (run r8 23.7 ps) against the stage's 6 ps
  tolerance, and the net tree stays 11 ps behind the core because one BUFx4 step is larger than the gap.
