Run r16: the stream-rate mend laid out, with the trials that set its flow
=========================================================================

The RTL of ``42d1071`` mends the stream rate on the specification's workload and on 4 KiB writes of 1 KiB blocks.
Every PDU holds a job from its grant until the assembler starts it, and each of its reads a data tracker entry
until its last beat is steered, both about 1.2 us with 1 us of host latency. A capsule takes one of each for that
long while it carries 76 bytes. With 4 KiB writes in four 1 KiB blocks the stream needs 21.6 jobs and 36.1 entries
in use at full rate, against the 22 jobs and 36 entries of the RTL of ``f06cea9``, so every burst of capsules drained
the stream a latency later. The scheduler's capsule limit of ``f06cea9`` kept capsules at four or five in flight,
which moved the loss from one mix of writes to another. The mend removes the limit and sizes the two resources
from the demand (specification, Sizes and margins): 44 data tracker entries and 24 assembler jobs, with the
scheduler's list of PDUs in flight at 40 entries. More of either lowered the rate on the 8 KiB mixes, because the
surplus data waits in the landing FIFO and the walker's descriptor reads wait behind it.

Rate draws
----------

``make rate-draws`` (``tests/rate/draws.py``, core_clk at 0.889 ns, 1 us of host latency, 16 us measured after
8 us) on the RTL before the mend (``f06cea9``, with the bench of ``654cfb6``) and after it:

==========================  =====================  =======================  =======================
mix                         placement (draws)      before (``654cfb6``)     after (``42d1071``)
==========================  =====================  =======================  =======================
4 KiB, four 1 KiB blocks    regions (12)           10 below 99%, 95.77 min  none, 100.00 in all
8 KiB, eight 1 KiB blocks   regions (12)           3 below 99%, 98.77 min   none, 99.38 min
8 KiB, eight 1 KiB blocks   lists on 32 bytes (6)  3 below 99%, 98.48 min   none, 99.89 min
8 KiB, eight 1 KiB blocks   blocks 512 (6)         none, 99.34 min          none, 99.68 min
8 KiB, eight 1 KiB blocks   pages (6)              3 below 99%, 98.79 min   none, 99.66 min
8 KiB, one Data Block       regions (6)            2 below 99%, 98.83 min   none, 100.00 in all
==========================  =====================  =======================  =======================

The lowest single microsecond rose from 67.75% to 90.12%. On ``42d1071`` 158 draws (seeds up to 40) gave none below
99%. Sign-off's workload run (regions, seed 1, 0.889 ns) reads 98.77% before and 100.00% after. Flow synthesis
gives 151,524 logic cells and 43,129 flops (``f06cea9``: 150,549 and 42,421).

Clock tree on the default rule (trial t19)
------------------------------------------

Run r15c's detailed route left 255 'Rect Only' notches on M4 and M5 of the 52 trunk and H-tree nets of the tree
stage's wide rule (double width and spacing on M4 to M7), and the ECO's routing took the rule off and rerouted them
after the tree had been balanced and hold repaired for wide wires. Sign-off of that layout read hold misses up to
38.2 ps at FF, among them paths whose capture tap (``clock_core_tree_7_33_4``) took 77 ps. Trial t19 ran the tree
stage alone on run r15c's placement with the rule left empty (4 threads):

==========  ==================================  ==================================
clock       wide rule (run r15c)                default rule (trial t19)
==========  ==================================  ==================================
core_clk    339.4 mean, 360.4 max, 59.1 skew    385.3 mean, 407.9 max, 63.1 skew
host_clk    344.9, 375.4, 56.1                  394.9, 425.4, 56.1
net_clk     336.3, 360.4, 47.4                  386.1, 410.3, 47.4
==========  ==================================  ==================================

The default rule costs about 47 ps of insertion on every tree, and the insertion target (under 350 ps) was
already missed. From ``aea473e`` the tree is built, balanced and repaired on the rule it is routed with.

Routed repair on run r15c
-------------------------

The routed repair stage (``5_4_repair``: slew and hold again on the ECO's routed layout, then only the nets it
touched routed) ran on run r15c's ECO layout with the scripts of ``92a2b65``, four threads for the sessions and
eight for the routing. It ran outside make, because ``92a2b65`` changed ``flow/common.tcl`` and so every upstream
key. Setup is at SS and hold at each session's corner, as the sessions report them, and the last row is at TT:

=====================================  ===========  ============  ==========  ===========
step                                   setup (ps)   TNS (ns)      hold (ps)   slew pins
=====================================  ===========  ============  ==========  ===========
ECO layout, SS                         -213.4       -33.5         -31.9       543
after the SS session                   -213.4       -32.8         +5.2 (SS)   157
after the FF session                   -206.5       -33.0         +2.9 (FF)   139
after the TT session                   -206.5       -32.2         +10.1 (TT)  138
routed, extracted, TT                  -154.5       -1.81         +10.3       207
=====================================  ===========  ============  ==========  ===========

The routing of the 1,645 nets that the sessions touched stopped twice on DRT-1231, on the scan-enable net
``scan_enable_tree_0_426_y`` and the assembler's ``job[97]``, which the stage listed and routed again with their
guides, and the third attempt ended with no violation after 13 iterations (13,723 in the first), at 33 GB and eight
threads, 68 minutes in all. Hold then passes at TT on the extracted wires (+10.3 ps), but setup at TT fell from
the ECO layout's +42.3 ps to -154.5 ps: the worst path, ``u_issue_scheduler.issue_select[29]`` to
``u_slot_table.issue_length_hold[12]``, spends 674 ps in one OAI22x1 of a 64-way one-hot read (367 ps of output slew on 11.4 fF).
The repair does not repair setup after the routing, so the stage trades the ECO's hold misses for setup misses.
Fill, GDS and sign-off did not follow on this database.

Run r16
-------

Run r16 lays out the RTL of ``42d1071`` with the flow of ``aea473e`` from synthesis, four threads to the tree
stage and five for the post-tree repair and global route. Flow synthesis gives 151,524 logic cells. Two flow
changes come with it: the tree's trunk and H-tree on the default rule (trial t19 above), and a port buffer for
each output whose driver is a logic gate that also feeds the block (``92a2b65``). Run r15c's sign-off found two
such ports, ``net_r2t_ready`` and ``net_win_ready``, whose AND2x2 also feeds the net port's logic. The tree repair
sessions of run r16 buffered both.

==============================  =================  ==================  =================================
stage                           setup at SS (ps)   TNS (ns)            hold (ps)
==============================  =================  ==================  =================================
placement, ideal clocks         -30.8              -2.43               not repaired
after the tree repair           -1.7               -0.0075             +3.4, -0.5, +5.4 (SS, FF, TT)
==============================  =================  ==================  =================================

Placement meets its goal (-45 ps) for the first time since run r8 (run r15c: -87.1 ps). The tree stage read these
insertion delays and skews at SS:

==========  =======  =======  =======  ========
clock       min      mean     max      skew
==========  =======  =======  =======  ========
core_clk    347.4    386.9    408.5    61.1
host_clk    369.7    400.8    429.6    59.9
net_clk     360.6    400.3    484.4    123.8
==========  =======  =======  =======  ========

The net tree's skew comes from one leaf. ``clkbuf_leaf_12_net_clock`` at x 264, y 36.5 um serves the credit and
R2T FIFOs' clock gates beside it and, through a wire buffer at y 113.7 um, the clock gate clone
``u_net_port.u_load_gate.gate_clone37`` at y 183.1 um, which global placement put among its registers 147 um
north of the leaf. Its registers (``u_net_port.pdu_left``, ``header_left``) latch 513 ps after the edge on the
tree stage's estimate, against a mean of 400 ps. The host and net trees are built by the tree tool, which
clustered that clone with the southern gates, and the tree stage does not yet move a sink to its nearest leaf.

The stage's global route ended with 38 overflow (17 on M4 and 21 on M6, one track a GCell, reported in two spots
at x 244 to 261 um, y 108 to 113 um), against none on run r15c. The 3,066 cells in x 235 to 270 um, y 100 to
120 um are XOR-heavy (274 XOR2x2, 335 OA22x2, 71 XNOR2x2) and include 247 of the scheduler's registers; the
logic cells were not traced to their module. On the global routes setup at SS read -303.0 ps
(TNS -160.0 ns, 3,309 endpoints) before the stage's repair, about as on run r15c (-313.6 ps), and the repair
took it to -120.7 ps (TNS -61.4 ns; run r15c: -176.3 ps), with hold at SS -18.4 ps. Detailed routing was not
started, since the global route still overflows and setup is 120 ps short. A probe of the tree database on the
same estimates (``scripts/probes/global_route_paths.tcl``, routed again: -251.3 ps) shows where the 300 ps went:

.. code-block:: text

   u_issue_scheduler.eligible_copy[19]/QN   fanout 6  25.6 fF  326.6 ps slew  191.3 ps
   _179307_/Y (INVx2)                       fanout 2  17.8 fF  187.2 ps slew  148.1 ps
   _179896_/Y (AOI21x1)                     fanout 5  25.6 fF  199.0 ps slew   97.0 ps
   _204374_/Y (OR4x2)                       fanout 1  14.3 fF   80.1 ps slew  113.3 ps
   u_issue_scheduler.decrement_group[3]/D   slack -251.3 ps, launch clock 414.5 ps, capture 356.4 ps

The scheduler's eligibility and grant nets cross the block, and on the global routes a single register or
small gate drives 14 to 26 fF of them. Placement and the tree repair estimate these wires with the kit's signal
wire RC (0.0323 ohm and 0.173 fF per um), while the global route puts most wire on M3 and M4, whose scaled
capacitance is 0.157 and 0.237 fF per um. How much of the gap is wire length and how much the RC per um was not
measured net by net. The launch register's clock also arrives 58 ps after the capture register's.

Trials from run r16's placement
-------------------------------

Trial t21 ran the tree stage alone on run r16's placement with one added step: a clock gate of the host or net
tree that stands more than 40 um from its driving buffer moves to the nearest leaf buffer of its tree, and a
buffer left without loads is removed (branch ``t21``). It moved 5 gates and removed the wire buffer. The net
tree's latest register came to 454.5 ps and its skew to 93.9 ps (from 484.4 and 123.8), but the host tree's skew
rose from 59.9 to 87.7 ps (min 337.3 ps), because a gate moved to a leaf of another depth arrives earlier or later
than its old one. The step is not taken into main.

Trial t20 runs run r16 again from placement (its global placement and scan chains kept) with signal wires
estimated before routing at the global route's mean layer RC, weighted by run r16's usage of M2 to M7 (0.0263
ohm and 0.203 fF per um, against the kit's 0.0323 and 0.173), on branch ``t20``, to see whether repairs on
estimates closer to the routes leave less for the global route's repair. Placement then reads -105.6 ps (TNS
-6.53 ns) against run r16's -30.8 ps, and the SS session of the tree repair -48.5 ps (run r16: -3.2 ps), since
the same repair now sees longer delays. The tree repair ended at -47.0 ps (TNS -0.26 ns) with hold at +3.4,
-0.6 and +7.1 ps. Its global route overflows by 37 (18 on M6, 15 on M4), and before the stage's repair it reads
-285.6 ps (TNS -137.7 ns, 2,109 endpoints) against run r16's -303.0 ps (TNS -160.0 ns, 3,309 endpoints): the
pessimistic estimate moves some of the repair ahead of routing, but the global route still finds most of the
gap. The stage's repair had not finished when this record was written.
