Probe s1: memory clock pins on buffers of their own, and wide clock-gate groups halved
=====================================================================================

Probe s1 repeats the tree stage and the post-tree repair on run r1's placement (``runs/r1_chain.rst``; the
same synthesis, floorplan and placement as run g1's, bit for bit in the tree stage's figures) with two changes
that the probe of run g1's routed core tree called for (``runs/g1_chain.rst``, "Correction, and where the core
tree's skew comes from"):

* each SRAM clock pin gets a BUFx12 of its own, placed beside the driver of the tree net that it joins, so the
  wire to the memory hangs on that buffer and not on a leaf net; the net is chosen for an arrival 25 ps earlier
  than before, to allow for the buffer;
* a clock gate's register group whose half-perimeter exceeds 100 um is halved, besides the split at 24
  registers.

Both are in ``236bc89``. The probe ran from a worktree of ``acaee77`` with those changes uncommitted (the same
content), ``make FLOW_DIR=build/flow_s1 4_cts`` at 4 threads. Its first start stopped with EST-0104
(inconsistent parasitics state) at the first ``insert_buffer`` after a memory pin was connected; the stage now
estimates again between the two. A watcher meant to stop the probe after the tree stage matched that first
failure's line and stopped the second start; the third is the one reported here.

Tree stage, SS, placement parasitics (``reports/4_1_cts_clocks.txt``), latest register and skew:

==========  ======================  ======================
clock       run r1 (= run g1)       probe s1
==========  ======================  ======================
core_clk    521.7 ps, 123.9 ps      498.2 ps, 100.5 ps
host_clk    509.7 ps, 115.2 ps      484.9 ps, 90.5 ps
net_clk     478.8 ps, 63.7 ps       476.4 ps, 61.3 ps
reg_clk     439.8 ps, 3.8 ps        439.8 ps, 3.8 ps
==========  ======================  ======================

The means stay at 442 to 452 ps (core 442.9 to 442.0). Gate clones: 1,082 (run r1: 1,012), so the span rule
split 70 groups. The memory pins still arrive later than the stage aims (registers' mean less 40 ps): from 8.8
ps ahead to 91.7 ps behind (``u_net_port.pdu_fifo.lanes[0].memory.memory/rclk``, whose nearest net_clk tree net
lies over 80 um away), against 3.5 ps ahead to 72.7 ps behind in run r1.

Post-tree repair, one corner a session (``reports/4_cts_slack.txt``), after legalization:

======  =========================  =========================
corner  run r1                     probe s1
======  =========================  =========================
SS      setup -41.6 ps / -0.46 ns  setup -3.6 ps / -3.7 ps
        hold -1.0 ps               hold -1.7 ps
FF      hold +1.4 ps               hold -2.2 ps
TT      setup -12.7 ps             setup +136.6 ps
        hold +5.3 ps               hold +5.5 ps
======  =========================  =========================

Hold repair inserted 7,297 delay cells (SS 1,733, FF 5,561, TT 3) against run r1's 8,286. The probe has not
been routed; whether routing keeps these gains is the next run's question. Its build folder
(``build/flow_s1``) holds the databases to ``4_cts.odb`` for main's flow of ``236bc89``, so that run can go on
from it by ``make``.
