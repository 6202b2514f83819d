Runs r15a to r15d: the scheduler's window read on the south edge
=================================================================

Run r14's detailed routing left 2,105 violations, 1,743 of them in x 200 to 250 um, y 0 to 25 um. Counted in 5 um
bins, 1,700 of these lie in one patch of 10 by 15 um, x 220 to 230 um, y 10 to 25 um. These runs read that patch
and tried three placements against it, each judged by global-route probes (two congestion iterations, the
stage's layer adjustments) of its placed and tree-stage databases, as in runs r11 to r14.

Cause
-----

The patch holds 542 cells with 3,569 signal pins in 150 um2 (49% of its area in cells): 203 OAI22x1, 120 OA22x2,
70 OR4x1, 35 AND4x1 and 25 AO33x2, and 11 flops. Their fan-in, traced back to registers, is the scheduler's
``read_select`` and the 64 connections' ``g_window[*].window_value`` registers, and their fan-out ends at the
scheduler's ``add_window``, the top level's ``selected_window`` and the slot table's ``r2t_window``: the patch is
the scheduler's window read, the AND-OR of one-hot ``read_select`` over 64 windows of 24 bits. Of the 1,387 nets
on the patch's pins, 653 have a half-perimeter over 30 um: the read draws the window registers' nets from the
whole scheduler into one spot, and the router's end-of-line keep-outs, shorts and spacings on M2 and M4 there are
those nets reaching the cells' pins. The stage's global route saw the spot (256 congestion entries, all in x 200
to 250 um, y 0 to 100 um), but placement's routability mode, which estimates congestion from each net's box, did
not: it reverted to its least congested iteration without reaching its target and inflated the design by 8.6%
overall.

Global placement ignores ``set_placement_padding`` (``scripts/probes/placement_padding.tcl`` on run r14's scan
swap database: the placed cell area stayed 29,849 um2 with three sites of padding an instance, and rose to 45,044
um2 with the placer's own ``-pad_left 3 -pad_right 3``, which apply to every instance), so the read's cells cannot
be padded alone.

The patch's cells were counted by ``scripts/probes/patch_cells.tcl`` and their registers traced by
``scripts/probes/patch_registers.tcl`` on run r14's ``5_2_route.odb`` (box 220 10 230 25); the read's cells in
each placement by ``scripts/probes/window_read_cone.tcl``, and the long-net pins below by
``scripts/probes/long_net_pins.tcl``.

Trials
------

All four use run r14's synthesis and floorplan (RTL of ``f06cea9``) and main's flow of ``49f5d77`` with one
change each, four threads a run to the tree stage, five for the post-tree repair and the stage's global
route, 14 for detailed routing. Long-net pins: the most pins of nets over 30 um half-perimeter in one 10 um bin
of the placed database (run r9: 601).

======  ====================================================  ========  =========  ======  ==============
run     change                                                placed    tree       place   long-net pins
                                                              probe     probe      WNS ps
======  ====================================================  ========  =========  ======  ==============
r14     none (``6758699``)                                    3,928     3,245      -90.5   804
r15a    placement's routability mode estimates congestion     790       772        -31.6   796
        by global routing (``-routability_use_grt``)
r15b    padded global placement (one site) at 0.80            4,365     not run    -37.9   736
r15c    partial blockage (50%) over x 195 um to the east      563       506        -87.1   690
        edge, y up to 45 um
r15d    r15a and r15c together                                not run   781        -37.2   794
======  ====================================================  ========  =========  ======  ==============

The probes read the databases as the stages left them, before any repair. Run r15b packed the read against the
south edge as run r14 did and was stopped in its tree stage. In run r15c the read moved north of the strip, to y
50 to 60 um in open core, where its nets can leave on every side. In run r15a it stayed on the south edge at x 190
to 250 um, y 10 to 20 um; in run r15d it moved to y 50 to 60 um as in run r15c, and its long-net pins gathered at y
120 um as well. Runs r15a and r15c went on
through the post-tree repair and the stage's global route (five threads):

================================================  ==================  ==================
                                                  r15a                r15c
================================================  ==================  ==================
post-tree setup at SS, ps (TNS, ns)               -35.8 (-1.21)       -34.0 (-0.21)
post-tree hold at SS, FF, TT, ps                  +2.2, -22.0, +5.9   +2.8, +3.4, +5.3
stage global route overflow                       22 (M2 3, M4 19)    0
global route wire, um                             2,375,729           2,445,251
setup at SS after the stage's repair, ps (TNS)    -129.6 (-22.6 ns)   -176.3 (-46.8 ns)
hold at SS after the stage's repair, ps           +9.1                -5.8
================================================  ==================  ==================

Setup after the stage's repair is read on the global routes with each layer's capacitance scaled to extraction,
as in run r14 (-226.2 ps). Run r15c goes on to detailed routing: it is the one without overflow, and its read
sits in open core, where run r15a's sits where run r14's patch was; the setup it gives up to run r15a is left to
the ECO stage. The placement change of run r15c is main's from ``a0b4537`` (the same blockage, with its
geometry in ``flow/settings/place.tcl``).

Run r15c's detailed routing
---------------------------

Detailed routing (14 threads, 1 h 36 min, 37.5 GB at its peak) ended with 309 violations after 16 iterations
(run r14: 2,105; run r9: 27). The router's counts after each iteration, from its log:

=========  ==========================================================================================
run        violations after iterations 0, 1, 2, ...
=========  ==========================================================================================
r15c       90,509, 29,677, 28,935, 6,906, 3,554, 2,496, 1,656, 1,263, 955, 805, 591, 536, 456, 397, 323, 309
=========  ==========================================================================================

Of the 309, 255 are 'Rect Only' on M4 and M5, every one on a net of the tree stage's wide rule (the core
trunk and H-tree, double width and spacing on M4 to M7): 171 on the ``clock_core_tree_5_*`` nets, 45 on
``clock_core_tree_3_*``, 18 on ``clock_core_tree_2_*``, 9 on ``clock_core_tree_1_*`` and 12 on two unnamed nets of
the trunk. The kit's technology LEF makes M2 to M7 rect-only
layers, and a double-width wire that meets a default-width via or pin shape leaves a notch; run r14's route had
228 of them. The other 54 (28 metal spacings, 11 shorts, 9 end-of-line keep-outs, 3 end-of-line spacings and 3 cut
spacings) lie mostly in x 225 to 275 um, y 50 to 75 um (43), where the window read now sits. From ``cfe1293`` the
ECO's routing, which routes the whole block again, takes those 52 nets off the wide rule first; the tree stage
still puts them on it. The route's picture is ``runs/r15c_detailed_route.png``: the blockage's strip in the
south-east is the sparser area.

Fill and GDS followed from the detailed route (``FINAL_INPUT=5_2_route``, without the ECO stage), and sign-off
ran on that layout in five partial runs side by side from ``b9fbea0`` (runs/r15c_signoff.txt).

Sign-off of run r15c's final layout (five partial runs, ``runs/r15c_signoff.txt``): lock, design, bench, goals,
record, structure, equiv, crossings, gatesim, rtl, placement, grid, macros, power (162.6 mW), IR drop,
parasitics, corners, constrained, exceptions and sdc pass. Setup at SS misses by 143.8 ps (1,061 endpoints, the
scheduler's ``enabled_local`` to ``plan_state``) and hold by up to 16.1 ps in func and 16.2 ps in shift; 833 pins
are over the slew limit at SS; two output ports (net_r2t_ready, net_win_ready) share their driver with the net port's logic, with no buffer; routing finds the 255 notches, 11 shorts and 43
other violations, LVS 9 shorts and DRC the wide rule's widths and bends and two spacings at the read; clocks
misses the clock-pin slew at TT on 2 of 42,424 pins (90.1 ps); size misses the cell ceiling. The ECO stage's
sessions (from ``784a112``, four threads, 09:35 to 10:21 UTC) then ended at setup at SS -66.6 ps (TNS -0.76 ns),
hold +5.5, +5.0 and +5.1 ps in the SS, FF and TT sessions and 59 slew pins on the route's extracted wires, with
their new nets estimated; the ECO's routing followed after sign-off, and its layout has no sign-off yet.

Run r15c's ECO routing
----------------------

The ECO's routing (``784a112``, 14 threads; the whole block routed again after taking the 52 wide-rule clock nets
off the rule) read 16 overflow in its global route (M4 5, M5 1, M6 8, M7 2) and ended its detailed route with no
violation after 15 iterations, in 59 minutes (37.9 GB at its peak). Its counts after each iteration:

=========  ==========================================================================================
run        violations after iterations 0, 1, 2, ...
=========  ==========================================================================================
r15c ECO   84,535, 24,325, 22,678, 3,654, 1,544, 880, 489, 324, 176, 145, 55, 38, 28, 28, 0
=========  ==========================================================================================

On the routed layout's extracted wires at TT, setup reads +42.3 ps and hold -30.7 ps (TNS -0.93 ns): the routing
rerouted every net after the sessions' last hold repair, as on run r9 (-8.4 to -23.6 ps there). The routed repair
stage (``5_4_repair``) has not run on it. Fill and GDS followed from the ECO's layout (``FINAL_INPUT=5_3_eco``; picture ``runs/r15c_eco_final.png``), and sign-off's routing, LVS, DRC, slack and electrical groups started on it at 12:07 UTC.
