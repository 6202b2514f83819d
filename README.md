# Dervock-NTW

Dervock-NTW is the NVMe/TCP host write engine of one 200GbE port of a storage-offload adapter, built as one
hardened block (`dervock_ntw`) on ASAP7. It reads submission entries from host memory over a 256-bit AXI4 read
master, sends each as a CapsuleCmd PDU with a header digest, and sends the write data in the capsule or, after the
target's R2T, as H2CData PDUs with a CRC32C data digest, on a 256-bit stream to the adapter's TCP engine. The core
runs at 1.125 GHz, with the host (1.0 GHz), network (800 MHz) and register (200 MHz) clocks asynchronous to it,
and twelve SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Run r15c after detailed routing (RTL of f06cea9, flow of a16aecb; 309 violations, 255 of them notches on the wide-rule clock nets): landing and PDU FIFO memories in the north row, slot memories on the south edge with the sparse channels between them, context memory on the west edge, keep-out at the south-west, the half-filled strip of the window read's blockage in the south-east](runs/r15c_detailed_route.png)

## Status

**The design is not signed off.** The RTL of `f06cea9` mends six defects found after the first full pass: four
mended at `f752b2e` (a connection's earlier life leaking into its next, one connection's descriptor fill stopping
the segment walker, the stream rate with 1 KiB blocks in lists, and the margin of the R2T and AR crossings;
[runs/teardown_walker_rate.rst](runs/teardown_walker_rate.rst)) and two after it (the stream rate on the
specification's own workload, by a limit of four capsules in flight in the scheduler, and a register access that
meets a core reset, which the register port no longer does again after it;
[runs/capsule_limit_reg_reset.rst](runs/capsule_limit_reg_reset.rst)). The bench passes on `f06cea9`; its flow
synthesis has 150,549 logic cells, over sign-off's ceiling of 150,000 (a pending row). Run `r10` of `f06cea9` (flow of `6c4e1cd`)
overflowed global routing by 2,190 on the south edge after its tree stage, among clock gate clones that the tree
stage had added to the scheduler's next-pointer table; from `f5f5671` global placement clones the clock gates
itself and places without padding ([runs/r11_tree_congestion.rst](runs/r11_tree_congestion.rst)). Run `r14` of
that flow routed with 2,105 violations, 1,700 of them in one 10 by 15 um patch on the south edge where placement
had packed the scheduler's window read, an AND-OR of one-hot `read_select` over 64 windows of 24 bits (653 of the
patch's 1,387 nets over 30 um of half-perimeter), which the placer's congestion estimate did not see. From
`a0b4537` global placement holds a south-east strip (x 195 um to the east edge, y up to 45 um) to 50%, and the
read moves into open core ([runs/r15_window_read.rst](runs/r15_window_read.rst)). Run `r15c` (RTL of `f06cea9`,
that placement from `a16aecb`) routes globally with no overflow (run `r14`: 127), with setup at SS of -34.0 ps (TNS
-0.21 ns) and hold +2.8, +3.4 and +5.3 ps at SS, FF and TT after the post-tree repair, and -176.3 ps (TNS -46.8
ns) and hold -5.8 ps at SS on the global routes after their repair. Its detailed routing ended with 309
violations after 16 iterations (1 h 36 min at 14 threads): 255 are 'Rect Only' notches on M4 and M5 of the 52
clock nets on the tree stage's wide rule (the kit's M2 to M7 are rect-only layers; from `cfe1293` the ECO's
routing takes those nets off the rule), and 43 of the other 54 lie where the window read now sits. Fill and GDS
followed without the ECO stage (`FINAL_INPUT=5_2_route`), and sign-off ran on that layout in five partial runs
side by side: lock, design, bench, goals, record, structure, equiv, crossings, gatesim, rtl, placement, grid, macros, power (162.6 mW), IR drop, parasitics and corners pass; size misses the cell ceiling; slack misses setup at SS by 143.8 ps (1,061 endpoints) and hold by up to 16.1 ps in func and 16.2 ps in shift; electrical fails on 833 slew pins at SS and two output ports read inside the block with no buffer; routing (255 notches, 11 shorts, 43 other violations), LVS (9 shorts) and DRC (width and bend rules on M4 to M7 and two spacings, on 137 of 682 windows) miss; clocks misses only the register clock-pin slew at TT, on 2 of 42,424 pins (90.1 ps against 60), and constrained, exceptions and sdc pass ([runs/r15c_signoff.txt](runs/r15c_signoff.txt)). The ECO stage then
repaired that layout and routed the whole block again with the wide rule taken off: no violation after 15
iterations, at TT setup +42.3 ps and hold -30.7 ps on its extracted wires. On its final layout (`FINAL_INPUT=5_3_eco`,
main's default) sign-off's routing, LVS and DRC (137 of 682 windows) find nothing but their now-empty pending
rows, which are removed ([runs/r15c_eco_signoff.txt](runs/r15c_eco_signoff.txt)); there slack misses setup at SS
by 213.4 ps (810 endpoints, into a PDU FIFO memory) and hold by up to 38.2 ps at FF, and electrical finds 543
slew pins at SS and one hold cell's load over the limit; its other groups have not run.

The last finished layout is run `r9`, of the RTL of `f752b2e` ([runs/r8_chain.rst](runs/r8_chain.rst)): routed
globally with 23 overflow, detailed routing with 27 violations left, ECO sessions that took setup at SS on
extracted wires from -292.5 to -78.7 ps and hold to -7.6 ps at FF. The ECO's routing stage could not route the
sessions' database as it was: three incremental attempts stopped on DRT-1231, and a detailed route of every net on
the sessions' guides was stopped at 10,422 violations after ten iterations. From `146bd1a` the stage routes the
whole block again, globally and in detail: on run `r9` 29 overflow, 29 violations left after 16 iterations, and
setup -11.9 ps and hold -23.6 ps at TT on the extracted wires. Fill and GDS followed, and sign-off's groups ran on
that layout (from `0d7c5fd`) in four partial runs side by side. Lock, size, structure, equiv, crossings, gatesim,
rtl, grid, placement, power (159.1 mW), macros, IR drop, parasitics, corners, exceptions, constrained and sdc
pass. Routing (18 violations,
6 shorts), LVS (5 shorts) and DRC (2 bends in M4) fail on the route's last violations, most in one patch at x 163
to 171 um, y 132 to 136 um. Slack fails: setup at SS -272.3 ps on the input host_db_tail[5], through two hold
cells that the ECO put at the port, and -11.9 ps at TT; hold -10.5 to -38.4 ps in func and to -51.5 ps in shift.
Electrical fails: 1,708 pins over the slew limit at SS, 3 over capacitance, and 20 input ports that meet those
hold cells with no buffer. Exceptions, constrained and sdc pass; clocks misses only the register clock-pin
slew at TT, on 17 of 42,417 pins (worst 140.4 ps against 60; run `r1`: 5,252)
([runs/r9_signoff.txt](runs/r9_signoff.txt)). These misses now stand in `signoff/pending`. No layout of
the mended RTL has reached sign-off. The last whole sign-off is run `r1`'s, on the RTL
before the mends: **SIGNOFF FAIL** on the clocks group, with slack and electrical open
([runs/r1_chain.rst](runs/r1_chain.rst), excerpt in [runs/r1_signoff.txt](runs/r1_signoff.txt)). The rows of
`signoff/pending` are keyed at the items that missed (for example `dervock_ntw:slack:hold/func/*`), so an item
that no row names fails sign-off; rows without a colon are the project's own checks.

Figures come from these commits: run `r15c` from the RTL of `f06cea9` with the flow of `a16aecb` (main's placement from `a0b4537`; four threads to the tree stage, five for the post-tree repair and global route, 14 for detailed routing), its sign-off from `b9fbea0`, its views and own checks with the scripts of `cfe1293`, and runs `r15a`, `r15b` and `r15d` as their record names; run `r14` from the RTL of `f06cea9` with the flow of `6758699` (main's from `f5f5671`), and runs `r10` to `r13` as their record names; trials `e17a` and `e17b` on run `r9`'s databases with the commits their record names; the bench on `f06cea9` (`signoff run --only design,bench`), its synthesis on
`f06cea9` with the flow of `146bd1a`; CI's lock, design, bench, coverage and mutants groups on `c07b6ae` (the RTL
and bench of `f06cea9`); the tree trials of [runs/t16_tree_trials.rst](runs/t16_tree_trials.rst) and the
parasitics probe of [runs/c16_parasitics_correlation.rst](runs/c16_parasitics_correlation.rst) on run `r9`'s
databases with the flows their records name; runs `r8`
and `r9` from the RTL of `f752b2e`, run `r8` with the flow of `41a0af3` to the tree stage and `b7a5c6a` after,
run `r9` with the flow of `b8af1fa` from global placement on run `r8`'s synthesis and floorplan, and its ECO's
routing with that of `463537f` (`b8af1fa` with the three routing commits up to `146bd1a`);
run `r7` and trials `y1` to `y3` from `f752b2e` with the carries their record names; run `r6` from `a0af0d1` with
`f916a53`'s flow from the tree stage on; run `r1` from the flow of `0a086e4`, its sign-off from `cc4c148`; runs
`r4` and `r5` as in their record ([runs/r4_chain.rst](runs/r4_chain.rst)). Older runs name their commits in
their records; the records of runs `p2` to `p5` and `f1` name commits of an earlier history that this repository
does not hold. One table of runs is [runs/runs.csv](runs/runs.csv).

| target | limit | measured | from |
|---|---|---|---|
| synthesized logic cells | about 50,000; at most 150,000 (1.5 times the locked 100,000) | missed: 150,549, buffers and ties aside (162,538 cells in all), three times the estimate and 549 over the ceiling, mostly state kept per connection and per slot in flops and the multiplexers that read it ([specification, Sizes and margins, Cell count](doc/spec.rst)); 149,844 on `f752b2e` | signoff size on the synthesis of `f06cea9` (pending row) |
| 4 KiB H2CData PDU through the assembler | at most 131 cycles | 129 | bench run `rate` on `f06cea9` |
| PDU stream rate, 1 KiB blocks in lists, 1 us latency | at least 99% | 100.00 with the bench's seed 4 (98.51 before the capsule limit); 99.52 to 100 over seeds 1 to 40 on the rate branch (`45da597`), where two fell below 99 before it | bench run `workload` on `f06cea9`; a copy of the run on the branch |
| coverage, lines and branches | at least 90% each | 98.86% and 96.85%, no exclusions | signoff coverage in CI on `5ae2c85` (and `c07b6ae`); passed again in CI on `a0b4537`, the same RTL and bench |
| mutants caught | 26 of 30 (all), 14 of 20 (control) | 29 of 30 and 19 of 20; survivors 28 and 92 | signoff mutants in CI on `5ae2c85` (and `c07b6ae`); survivors 28 and 92 again in CI on `a0b4537` |
| setup at SS, placed, ideal clocks | WNS within -45 ps | open: -87.1 ps, TNS -6.48 ns on run `r15c` (-31.6 ps, TNS -1.84 ns on trial `r15a`); -90.5 ps, TNS -2.28 ns on run `r14`; -57.2 ps, TNS -4.82 ns on run `r10`; -71.3 ps, TNS -3.84 ns on run `r9` (the slot table's paths, with its channel logic spread by the blockages); -40.1 ps, TNS -1.42 ns on run `r8` | runs `r15c`, `r14`, `r10`, `r9` and `r8` |
| global route overflow | none | met on run `r15c`: 0; 127 on run `r14` (M2 50, M4 41, M6 36); 2,190 on run `r10` (M4 904, M6 624, M2 602, at x 125 to 200 um on the south edge); 23 on run `r9` (M2 2, M4 13, M6 8); 20,463 on run `r8` | runs `r14`, `r10`, `r9` and `r8` |
| setup and hold at SS on global-route parasitics | met | open: -176.3 ps (TNS -46.8 ns) and -5.8 ps on run `r15c`, -226.2 ps (TNS -65.1 ns) and +2.5 ps on run `r14`, with each layer's capacitance scaled to extraction; -154.0 ps (TNS -6.14 ns) and -39.7 ps on run `r9`, with the platform's | runs `r15c`, `r14` and `r9` |
| setup at SS after the tree, flow constraints | met | open: -34.0 ps, TNS -0.21 ns on run `r15c`; -51.7 ps, TNS -0.15 ns on run `r14`; -16.3 ps, TNS -0.41 ns on run `r10`; -64.8 ps, TNS -3.33 ns on run `r9`; -95.2 ps on run `r8` (the scheduler's `refill_value`, behind a fan-out tree of BUFx2) | post-tree repair, runs `r15c`, `r14`, `r10`, `r9` and `r8` |
| hold after the tree, SS, FF, TT | met | met on run `r15c`: +2.8, +3.4 and +5.3 ps, on run `r14`: +2.5, +2.3 and +5.1 ps, and on run `r10`: +0.4, +1.2 and +7.9 ps; open on run `r9`: +2.2, -14.9 and +5.1 ps | post-tree repair, runs `r15c`, `r14`, `r10` and `r9` |
| starting utilization | 54% | 53.98% (300.510 x 214.650 um) | CI floorplan check on `3295df0` |
| SLVT share of cells | at most 32% | 15.38% on run `r15c`'s final layout; 11.50% on run `r1`'s | own check on runs `r15c` and `r1` |
| clock insertion at SS, core, host, net | under 350 ps | open: 363.5, 353.6 and 380.9 ps on run `r15c`'s final layout (the net side's latest is an SRAM clock pin; its registers' mean is 320.1 ps); 360.4, 375.4 and 360.4 ps at run `r15c`'s tree stage and 363.4, 374.0 and 366.9 ps at run `r14`'s (hand-built core tree) and 362.6, 370.6 and 355.4 ps at run `r10`'s; 534.5, 499.9 and 474.5 ps on run `r1`'s final layout; 474.8, 472.4 and 467.7 ps at run `r8`'s tree stage, 443.9, 414.3 and 422.0 ps at run `r9`'s, 418.9, 409.7 and 427.2 ps with the tree settings of `3ade6f9` on the same placement; 365.0, 378.1 and 360.0 ps with the hand-built core tree of `c090ef1` (trial t7) on run `r9`'s placement | own check, runs `r15c` and `r1`; tree stage, runs `r15c`, `r14`, `r10` and `r8`; tree-stage trial on run `r8`'s placement ([runs/r8_tree_probe.rst](runs/r8_tree_probe.rst), [runs/t16_tree_trials.rst](runs/t16_tree_trials.rst)) |
| clock skew at SS | within 80 ps | met on run `r15c`'s final layout: core 76.3, host 51.7, net 54.3 ps; 59.1, 56.1 and 47.4 ps at its tree stage; core 64.0, host 83.6, net 60.5 ps at run `r14`'s; core 181.0, host 87.1, net 54.3 ps on run `r1`'s final layout; 66.5, 87.2 and 67.4 ps at run `r8`'s tree stage, 90.8, 72.5 and 51.8 ps at run `r9`'s, 77.9, 68.1 and 68.1 ps with `3ade6f9`; 57.7, 75.2 and 51.8 ps with trial t7 | own check, runs `r15c` and `r1`; tree stage, runs `r15c`, `r14`, `r10` and `r8`; tree-stage trial |
| hold-buffer share of cell area, hold closed | under 10% | open: 1.26% on run `r15c`'s final layout, whose hold still misses by up to 16.2 ps at FF (no ECO stage); 2.79% on run `r1`'s final layout, whose hold fails in both modes at SS, TT and FF, so the cells that would close those endpoints are not counted | own check on runs `r15c` and `r1` |
| lockup crossings | one per chain at most, DLLx1 | 3 in 8 chains | own check on runs `r15c` and `r1` |
| scan shift through every chain | all 8 | 8 of 8 | own check on the final netlists of runs `r15c` and `r1` |
| control outputs known after reset | 0 unknown | 0 of 15 | own check on the final netlists of runs `r15c` and `r1` |
| detailed routing | no violation | met by run `r15c`'s ECO routing: 0 after 15 iterations (the wide rule taken off), with hold at TT -30.7 ps on its wires; 309 after run `r15c`'s detailed routing (255 'Rect Only' notches on the wide-rule clock nets, 43 of the rest at x 225 to 275 um, y 50 to 75 um; 16 iterations); 2,105 on run `r14` (1,743 at x 200 to 250 um, y 0 to 25 um; 16 iterations); 29 after the ECO's routing of run `r9` (16 iterations, a fresh global route of 29 overflow ahead of it); 27 after run `r9`'s detailed routing; 0 after 14 on run `r6` | runs `r15c`, `r14`, `r9` and `r6` |
| sign-off | SIGNOFF PASS | open: run `r15c` in five partial runs (every group but coverage and mutants, which passed in CI on `a0b4537`; no whole run; layout without the ECO stage): 25 groups pass or do not apply; size, slack (setup at SS -143.8 ps, hold to -16.2 ps), electrical (833 slew pins, 2 unbuffered ports), routing, LVS (9 shorts) and DRC miss (and pass on its ECO layout, [runs/r15c_eco_signoff.txt](runs/r15c_eco_signoff.txt)), and clocks misses the clock-pin slew at TT on 2 of 42,424 pins (90.1 ps) ([runs/r15c_signoff.txt](runs/r15c_signoff.txt)); run `r14` in part (partial runs stopped unfinished): lock, structure, equiv, crossings, gatesim, placement and grid pass, LVS finds 131 shorts, size misses the ceiling ([runs/r14_signoff.txt](runs/r14_signoff.txt)); run `r9` in four partial runs: 17 groups pass; routing, LVS and DRC fail on the route's last violations (6 shorts); setup at SS -272.3 ps (an input port behind two hold cells), hold to -51.5 ps, 1,708 slew pins and 20 unbuffered ports; clock-pin slew at TT over 60 ps on 17 pins; power 159.1 mW, wire 2,266,600 um. Run `r1`: SIGNOFF FAIL (clocks: 5,252 register clock pins over 60 ps at TT) | signoff on run `r15c` (`b9fbea0`), run `r9` (`0d7c5fd`) and run `r1` (`cc4c148`) |

## What is closed and what is open

Closed: the specification and interface, the review table ([doc/design_review.rst](doc/design_review.rst)), two
Murphi models with no errors on the design they describe ([doc/model_checking.rst](doc/model_checking.rst)), the
Python reference model, unit benches of every unit, the twelve top-level bench runs with the cases of the six
mended defects ([doc/testbench.rst](doc/testbench.rst)), coverage, the utilization and SLVT
share, the lockup crossings, the scan shift and reset simulations on the netlists of runs `r15c` and `r1`, the clock skew on run `r15c`'s final layout, the project's own
sign-off scripts (`make own-checks`, each seen to fail on a bad input by `make own-tests`), and CI with
sign-off's lock, design, bench, coverage and mutants groups and the flow's placement checks (a clean `.ci/run`
with an empty HOME passed on `a0b4537` in 55 minutes, on a machine shared with a detailed route, and on
`5ae2c85` before it).

Open:

* The cell ceiling: 150,549 logic cells in the synthesis of `f06cea9`, 549 over (a pending row).
* Sign-off of the mended RTL. Run `r15c` of `f06cea9` went through sign-off in five partial runs side by side
  (every group but coverage and mutants, which passed in CI on `a0b4537`; no whole run), on its final layout made from the detailed route without the ECO stage, so
  its hold, slew and setup on extracted wires are unrepaired: setup at SS -143.8 ps, hold to -16.2 ps, 833 slew pins at SS, two output ports (net_r2t_ready, net_win_ready) whose driver also feeds internal logic with no buffer, 11 routing and 9 LVS shorts where the window read sits, the wide rule's notches in routing and its widths and bends in DRC, the cell ceiling and the clock-pin slew at TT on 2 pins miss
  ([runs/r15c_signoff.txt](runs/r15c_signoff.txt)). Its ECO sessions (09:35 to 10:21 UTC) ended at setup at SS
  -66.6 ps (TNS -0.76 ns) and hold +5.5, +5.0 and +5.1 ps at SS, FF and TT, with 59 slew pins, on the route's
  extracted wires with their new nets estimated. The ECO's routing, which takes the wide-rule clock nets off the
  rule and routes the whole block again, ended with no violation after 15 iterations (59 minutes at 14 threads),
  at TT setup +42.3 ps and hold -30.7 ps (TNS -0.93 ns) on its extracted wires, since it rerouted every net after
  the last hold repair; the routed repair stage has not run on it. On the ECO's layout sign-off's routing, LVS and
  DRC pass but for their emptied pending rows; its other groups have not finished
  ([runs/r15c_eco_signoff.txt](runs/r15c_eco_signoff.txt)). A whole chain takes about 20 minutes to placement, 40
  minutes to the repaired trees at 5 threads, 40 minutes of global routing, an hour and a half of detailed routing
  at 14 threads, two hours of ECO sessions and ECO routing, fill and views, then five hours of sign-off in one
  run or about two in partial runs side by side. Every stage is keyed by the content of its inputs, so a
  surviving build folder resumes at the stage that changed.
* Congestion and placement. The scheduler's window read (an AND-OR of one-hot `read_select` over 64 windows of
  24 bits) draws long nets into one spot that the placer's congestion estimate does not see. The blockage of
  `a0b4537` is fitted to where run `r14` put the read; it moved the read into open core at x 190 to 270 um, y 50
  to 60 um, and 43 of run `r15c`'s 54 route violations besides the clock notches, its 11 routing shorts and its
  9 LVS shorts lie there. Another netlist may put the read elsewhere. Trial `r15a` (the placer's routability mode
  estimating by global routing) routed globally with 22 overflow and read 47 ps better setup on the global routes,
  but left the read on the south edge ([runs/r15_window_read.rst](runs/r15_window_read.rst)). The tree stage
  still puts the core trunk and H-tree on a wide rule whose double widths leave notches on the kit's rect-only
  layers, and whose widths the deck's W.3 rules on M4 to M7 very likely flag too (those markers have not been
  read against the nets); only the ECO's routing takes the rule off. On run `r14`'s global routes the
  worst setup paths at SS were the slot table's `record` to `granted_reads` (about 20 levels, an XOR2x2 on 43 fF
  at 244 ps of slew) and the scheduler's `head_here` to `refill_high` (a BUFx2 of fanout 10 at 365 ps), read by
  a probe of the stage's database (`scripts/probes/global_route_paths.tcl`); run `r15c`'s paths at global route
  have not been read.
* Timing. Placement misses its goal on run `r9` (-71.3 ps), which traded the slot table's channel logic for
  routability, and its global route reads -154.0 ps at SS; after the tree, setup at SS read -95.2 ps on run `r8`,
  on a fan-out tree of BUFx2 that the post-tree setup pass (the worst 5% of endpoints, once) does not reach, and
  the FF session's legalization left hold at FF at -17.1 ps (from `ab5e62d` the cells placed before a session
  stay put: -59.4 and +0.9 ps on the same database; not yet in a run). On run `r1`'s layout sign-off found setup -175.2 ps at SS and hold misses in both
  modes; on run `r6`'s routed layout the ECO took setup at SS from -194.3 to -55.7 ps on extracted wires. On run
  `r9` the global-route estimate read setup at SS 138 ps better than the extracted wires of the same cells
  (-154.1 against -292.5 ps), nearly all of it wire capacitance on long data nets; from `1ee0766` the global-route
  estimate scales each layer's capacitance to the extraction (-266.7 ps on the same database), not yet in a run.
* The clock trees miss 350 ps of insertion on every functional tree; the host tree missed 80 ps of skew at run
  `r8`'s tree stage and the core tree at run `r9`'s (90.8 ps). The tree settings of `3ade6f9` (BUFx12f tree
  buffers, an SLVT core trunk with a repeater midway) gave 418.9 ps on run `r8`'s placement and 443.9 ps on run
  `r9`'s. From `c090ef1` the core tree is built by hand (an H-tree from the die centre on a double-width rule,
  taps of BUFx24, SLVT clock muxes): 365.0, 378.1 and 360.0 ps and 57.7, 75.2 and 51.8 ps of skew at the tree
  stage on run `r9`'s placement, still over 350 ps. Routed on run `r15c`, the wide rule left 255 'Rect Only'
  notches on its nets, so from `cfe1293` the ECO's routing takes it off; the final layout's skew is within 80 ps
  on every functional tree, and its insertion is 363.5, 353.6 and 380.9 ps ([runs/t16_tree_trials.rst](runs/t16_tree_trials.rst)).
* The ECO's routing: from `146bd1a` the stage routes the block again globally and in detail, since on runs `r6`
  and `r9` the incremental route stopped on DRT-1231 and on run `r9` a detailed route of every net on the
  sessions' guides did not converge. On run `r9` it left 29 violations after 16 iterations, and hold at TT on its
  extracted wires went from the sessions' -8.4 to -23.6 ps, since the whole block's wires changed after the last
  hold repair. The routed repair stage of `b6fd747` (`5_4_repair`: slew and hold again on the ECO's routed
  layout, then only the touched nets routed) repaired run `r9`'s ECO layout to hold +5.0 ps at SS and FF and
  +7.9 ps at TT and 619 to 679 slew pins (from 1,704), but its routing of the 3,421 nets without wires did not
  finish: twice DRT-1231 on scan-enable nets it had not touched, then 23,950 violations in the first pass at
  33 to 34 GB ([runs/e17_eco_trials.rst](runs/e17_eco_trials.rst)). Setup at SS stays -221.9 ps there.
* The ECO sessions timed every net they made as bare pins (EST-0027 in every repair call of run `r9`'s
  sessions): the two hold cells on host_db_tail[5] were judged on almost none of their 21 and 26 fF and cost
  setup at SS 272.3 ps. From `b6fd747` the sessions estimate every net without wires and buffer each input port
  first; on run `r9`'s routed layout the SS session then ended at setup -32.7 ps (from -78.7) and the FF session
  at hold +3.1 ps, and the FF session's 596 hold cells took setup TNS at SS from -1.69 to -2.00 ns. The tree
  stage's repair with port buffers has not run. Not checked: whether repair_design re-estimates nets that the
  SPEF annotates, and what repair_timing does on a block with every net routed, where it goes back to the
  router's wires that it cannot estimate.
* The hold-buffer share, until measured on a layout whose hold passes.
* Two mutants survive, and neither changes an output ([doc/testbench.rst](doc/testbench.rst) gives the
  reasoning): an SRAM write clock inverted (28) and a pop that reloads the head of the list it empties (92).
* Weaknesses found by reasoning or probes and not yet tested: an R2T for a WAIT slot of a connection's earlier
  life that arrives after its enable is taken in the new life; a capsule whose PLEN reaches 2^24 wraps in the
  slot table's 24-bit sum (the ICD_SIZE range now keeps every capsule below it); a domain reset may need
  each FIFO's read clock period to be at most 1.5 times its write clock period (1.41 for the PDU FIFO at the
  rated clocks), by a reading of the FIFOs' reset paths; the rate drops to 98.84% with reads answered after 1.05
  us and 96.61% after 1.1 us (before the capsule limit), and with the limit single microseconds of the workload still
  drop to 86 to 94% while every walker read is out, lists aligned to 32 bytes reach only 99.03%, and the bench
  measures one draw; a grant and a fill on the same slot meeting is covered by an assertion that only
  the unit benches run; the Murphi pipeline model keeps the earlier fill rule and was not run again (rumur is not
  installed); review case 6 is counted in bursts at the AXI port, not in tracker entries, and no run measures the
  rate at 1 us with blocks 512 bytes past a 1 KiB boundary; ABC's mapping moves by several hundred cells with one
  equivalent line of RTL; an access held through a reg reset is done twice against registers that kept their
  values, and a SLOT_RELEASE still waiting for the slot table at a reg reset could end the next access early (by
  reasoning); the core-reset sweep tries 8 moments per command code, all within 15 core cycles of reg_req; the floorplan's keep-out obstructions end 1 nm past the rows' edge
  (a floating-point ceiling in `flow/floorplan.py`, left so that main rebuilds run `r8`'s floorplan).

## Using it

The tools are those installed on the machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and `signoff`, the machine's sign-off command, which the project needs
for its checks. The ASAP7 platform files are read where ORFS installs them ($FLOW_HOME). Only a run that ends in
SIGNOFF PASS counts as signed off.

The test command, which `.ci/run` calls:

    make ci

It runs the model's pytest tests, `signoff run signoff/dervock_ntw.toml --only lock,design,bench,coverage,mutants`, and the flow
through global placement and scan stitching with its landing checks, the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed database. Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan flop swap, global placement, scan enable tree and chains, placement (build/flow) |
| `make 4_cts`, `5_1_grt`, `5_2_route`, `5_3_eco`, `5_4_repair`, `6_final` | clock trees and post-tree repair (hold at SS, FF and TT, a session each with SS loaded beside it, keeping setup at SS), global route, detailed route, the ECO on the routed layout (clock trees balanced again, slew, load, setup and hold repair in the same sessions, each on a SPEF extracted in a session of its own), slew and hold repair again on the ECO's routed layout with only the nets it touched routed again (its routing has not yet finished on a run), fill and GDS from the database that `FINAL_INPUT` names (`5_3_eco`, the default, `5_4_repair` or `5_2_route`) |
| `make views` | the hand-off views: LEF, Liberty per corner (one session each, side by side), netlist, SPEF, SDC per mode |
| `make signoff` | the whole flow, then `signoff run signoff/dervock_ntw.toml` and the own checks |
| `make own-checks` | the project's own checks on the final layout (utilization, clock trees, hold-buffer and SLVT shares, lockup crossings, scan shift and reset X simulations) |
| `make own-tests` | each own check on its bad input, where it must fail |
| `make bench` | the testbench through signoff |
| `make unit-tests` | the unit benches of each area |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

Each flow stage saves a database under build/flow and reruns only when the content of its inputs changes.
