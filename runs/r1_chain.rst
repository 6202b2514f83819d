Run r1: main's flow from an empty build folder to sign-off
==========================================================

Run r1 is the first run of the north-row floorplan from an empty build folder: synthesis, floorplan, grid, scan,
placement, the tree stage, post-tree repair, global and detailed routing, fill, GDS, views and sign-off, each by
``make``. The flow is ``0a086e4``'s (no flow file changed from ``0a086e4`` to ``acaee77``), from a worktree of
``0a086e4`` with ``FLOW_DIR=build/flow_r1``:

* synthesis to placement, 8 threads, 36 minutes; the session that started it ended in the tree stage;
* in the next session, by ``make`` on the same folder (its keys unchanged): the tree stage and post-tree repair
  (``4_cts``, 65 minutes) and global routing (``5_1_grt``, 47 minutes), 8 threads;
* detailed routing, fill and GDS (``6_final``) at 14 threads, once run g1's sign-off groups had left the
  memory that detailed routing needs (it waited 26 minutes);
* the folder renamed to ``build/flow`` (sign-off's configuration reads ``build/flow``; the keys count paths from
  the folder), and ``make signoff SIGNOFF_ARGS=--record`` from a worktree of ``acaee77`` inside the project's
  folder, so that the lock group can reach the locked limits. That make rebuilt nothing before the views.

Synthesis gave the same netlist as run g1's (161,704 cells, 149,561 logic, 41,934 flops), and the tree stage the
same figures to the tenth of a picosecond (core latest register 521.7 ps, skew 123.9 ps), so placement and the
tree repeat exactly from an empty folder at a fixed thread count.

Post-tree repair, one corner a session (``reports/4_cts_slack.txt``), after legalization: setup -41.6 ps (TNS
-0.46 ns) and hold -1.0 ps at SS, hold +1.4 ps at FF, setup -12.7 ps and hold +5.3 ps at TT (run h1, the same
flow on run g1's tree database: the same figures). Hold repair inserted 8,286 delay cells.

Global routing (``reports/5_1_grt.txt``): 19 overflow (8 on M2, 7 on M4, 4 on M6), 2,421,117 um of wire. On
global-route parasitics after the stage's repair: setup -97.1 ps (TNS -13.5 ns) and hold -63.3 ps at SS (run
g1: -115.5 ps, -22.7 ns, -96.4 ps; run h1, without ``2cc5e43``'s padding in the stage's legalization: -95.4 ps,
-14.1 ns, -74.9 ps).

Detailed routing (``logs/5_2_route.log``), 14 threads, bounded at sixteen iterations: violations after each
iteration 78,922, 18,908, 17,850, 1,569, 264, 80, 52, 44, 42, 42, 30, 8, 3, 3 and 0, so it ended clean after
fifteen, in 1 h 23 min, at a peak of 34.2 GB (run g1: 24 violations left after eight). Fill placed 724,256
filler cells; the GDS is 360 MB.

.. image:: r1_detailed_route.png
   :alt: Run r1 after detailed routing

Sign-off (``make signoff SIGNOFF_ARGS=--record``) started at 12:12 with the views; its verdict is recorded
below when it ends. The ECO stage (``49ed281``, ``40a111f``) came after this run's flow, so this layout has no
routed repair: its hold and slew figures at sign-off are expected near run g1's.
