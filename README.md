# Dervock-NTW

Dervock-NTW is the NVMe/TCP host write engine of one 200GbE port of a storage-offload adapter, built as one
hardened block (`dervock_ntw`) on ASAP7. It reads submission entries from host memory over a 256-bit AXI4 read
master, sends each as a CapsuleCmd PDU with a header digest, and sends the write data in the capsule or, after the
target's R2T, as H2CData PDUs with a CRC32C data digest, on a 256-bit stream to the adapter's TCP engine. The core
runs at 1.125 GHz, with the host (1.0 GHz), network (800 MHz) and register (200 MHz) clocks asynchronous to it,
and twelve SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Layout of run r1 after detailed routing (flow of 0a086e4, make from an empty build folder): landing and PDU FIFO memories in the north row, slot memories on the south edge, context memory on the west edge, keep-out at the south-west](runs/r1_detailed_route.png)

## Status

This repository holds the first full-size pass. The specification, the two model-checked Murphi models, the Python
reference model, the full RTL, the testbench and the constraints for both modes are in place. The RTL is frozen at
the sixth timing round (commit `ed4f129`, merged as `755bd16`, READ_TRACKER_DEPTH 36;
[runs/rtl_freeze.rst](runs/rtl_freeze.rst)). With the synthesis fix of `daa938b` it placed at -29 ps, TNS
-1.09 ns (run `b4`), within the goal of -45 ps ([runs/b4_placement.rst](runs/b4_placement.rst)). **The design is
not signed off.**

Run `r1` ([runs/r1_chain.rst](runs/r1_chain.rst)) is the first run of the north-row floorplan from an empty
build folder: `make` with the flow of `0a086e4` (the same flow files as `acaee77`), synthesis to global routing
at 8 threads, detailed routing, fill and GDS at 14. Synthesis and the tree stage repeated run `g1`'s figures
exactly. Global routing left 19 overflow, with setup -97.1 ps (TNS -13.5 ns) and hold -63.3 ps at SS on its
parasitics; detailed routing ended clean after fifteen iterations (1 h 23 min). Its first `make signoff
SIGNOFF_ARGS=--record` (from `c28caec`) ended with its session before its verdict, having passed lock, size,
design, bench, structure, coverage, equiv, gatesim, mutants, rtl, placement, crossings, parasitics, corners,
grid, power, DRC and IR drop, found no short or open in LVS (which failed only on a pending row that named
nothing, since removed), and found slack and electrical OPEN under their pending rows:
setup -175.2 ps in func at SS, hold -60.1 to -87.6 ps in func and -80.0 to -137.9 ps in shift, 1,046 pins over
the slew limit at SS. A second `make signoff SIGNOFF_ARGS="--record -j 11"`, from `cc4c148` (the same flow,
with pending rows that give run `r1`'s figures), ran to its end in 5 h 7 min (16:58 to 22:05) and is the first
complete sign-off of a full-size layout: **SIGNOFF FAIL**, 25 groups passed (among them DRC, LVS 7 of 7,
routing 5 of 5, IR drop, power, exceptions, constrained, sdc, macros and goals); **clocks failed**: 5,252 of
41,937 register clock pins over the specification's 60 ps slew limit at TT, worst 336 ps, behind clock gates
that drive their registers directly. No earlier run had reached that group, and no pending row covered it; the
row now stands for later runs. Slack and electrical are OPEN under their pending rows, and the own checks fail
on the clock trees' insertion and skew as listed there. Its figures are in [runs/signoff.csv](runs/signoff.csv)
(written by `signoff run --record`) and an excerpt in [runs/r1_signoff.txt](runs/r1_signoff.txt). Sign-off runs
its OpenROAD steps on this layout one at a time, by its own memory estimate for a database of this size.

Run `r2` ([runs/r2_chain.rst](runs/r2_chain.rst)) takes run `r1`'s placement through main's back end (`84c11ad`
to `bb08c2c`): the tree stage of `236bc89`, the post-tree repair with the functional ports' shift budgets (hold
-1.4, -2.2 and +5.5 ps at SS, FF and TT, 7,637 delay cells), global routing with 32 overflow and setup -48.2 ps
(TNS -4.65 ns) and hold -58.6 ps at SS on its parasitics (run `r1`: -97.1 ps, -13.5 ns, -63.3 ps). Its detailed
routing, at 8 threads beside run `r1`'s sign-off, was killed by the out-of-memory killer in its second
iteration (32.7 GB), as it had been marked to be so that sign-off would survive. Its tree stage is now out of
date (`8b9cd76`).

Run `r4` ([runs/r4_chain.rst](runs/r4_chain.rst)) rebuilt the chain from an empty folder on a new machine,
whose build folder held none of the earlier runs' databases (runs `r1` to `r3` have none left; run `r3` had
ended in its tree stage). With main's flow of `b9f3704` at 8 threads it repeated synthesis (161,704 cells),
placement (-17.3 ps at SS, ideal clocks) and probe `t1`'s tree (core latest register 485.0 ps, skew 88.2 ps;
5,033 gate clones), and its post-tree repair ended at setup -20.2 ps and hold -0.5, -3.1 and +5.7 ps at SS,
FF and TT (8,207 delay cells). On its tree the 52 register clock pins over 60 ps at TT (placement estimates,
worst 107.7 ps) were all behind the net tree's eight leaf buffers, which the tree builder had left at its
branch points, 28 to 81 um from their registers. From `ac4cd1a` the tree stage places such a leaf buffer amid
its loads and clones it for each group wider than 40 um. Run `r5`, that tree stage on run `r4`'s placement,
has no register clock pin over 60 ps on the same probe (worst 46.5 ps) and the same core and host trees. Its
post-tree repair ended at setup -20.2 ps and hold -0.5, +3.1 and +6.6 ps (8,224 delay cells), its global
route at 59 overflow with setup -82.3 ps and hold -154.1 ps at SS on its parasitics. Its detailed routing
(14 threads, from 03:41) had left 87,659, 25,360 and 24,502 violations after its first three iterations (run
`r1`: 78,922, 18,908 and 17,850) and was in its fourth when this was written; the session's end stops it, and the next
session routes again from the global-route database by `make`. The ECO, fill, views and sign-off have not
run on it ([runs/r4_chain.rst](runs/r4_chain.rst)).

Run `g1` ([runs/g1_chain.rst](runs/g1_chain.rst)), the same design from run `e2`'s placement, is the layout
before run `r1` with sign-off verdicts: size, design, bench, structure, placement, coverage, grid, equiv, mutants, gatesim, rtl,
macros, power, parasitics and corners passed; LVS found 3 shorts; slack failed with setup -183.2 ps in func at
SS (met at TT and FF) and hold -97.4 to -139.7 ps in both modes at every corner; electrical failed with 1,246
pins over the slew limit at SS (192 at TT, 97 at FF) and 3 over the capacitance limit. IR drop did not report
(the tool's log: 1.76% on VDD for 0.147 W); the run was stopped before its clocks, sdc, constrained, exceptions,
crossings and goals groups reported.

Since run `r1`'s flow, main has changed the back end for the next run, each change from a finding on run `g1`'s
routed layout:

* Tree stage (`236bc89`): each SRAM clock pin on a buffer of its own beside its tree net's driver (leaves that
  carried memory pins reached their gates up to 126 ps late), and clock-gate groups over 100 um of
  half-perimeter halved (the scheduler's window gates held the latest registers, 565 ps). Probe `s1` on run
  `r1`'s placement: core latest register 498.2 ps and skew 100.5 ps against 521.7 and 123.9, host skew 90.5
  against 115.2, SS setup after hold repair -3.6 ps against -41.6 ([runs/s1_tree_probe.rst](runs/s1_tree_probe.rst)).
* ECO stage in the chain (`49ed281`, `40a111f`): the final layout reads `5_3_eco.odb`. Each ECO session reads
  a SPEF extracted in a session of its own, since extraction rewrites the routed wires it measures (OpenROAD
  issue 11471); the earlier ECO trials saved after extracting, so their databases were not the router's. The
  first session balances the four trees and the scan clock's branches again on the extracted wires (routing
  had left the host, net and reg trees about 45 ps after the core tree, and scan_clk 80 ps later at the host
  mux than at the core mux), then repairs slew and load, then hold; the last routes the new nets. Trial `x3` on
  run `g1`'s routed database: 35 clock delay buffers to 28, hold TNS at SS -5.90 to -3.77 ns before hold repair,
  which then inserted 182 cells; its TT session, whose detailed routing reached 36.6 GB, was killed by the
  out-of-memory killer beside run `r1`'s sign-off, so the ECO's routing has not yet finished on any layout.
* Shift budgets of the functional ports in the flow (`84c11ad`): from the tree stage on, the flow also reads
  `constraints/flow_shift_ports.sdc`, which times the functional ports against scan_clk as shift mode does.
  Without it no repair saw the shift hold paths from functional inputs into scan flops' D pins (run `r1`'s
  sign-off: -137.9 ps at SS on `host_db_tail[11]`, 781 endpoints). On run `r2`'s tree database that path reads
  -83.3 ps before repair, and the post-tree repair ended at hold -1.4, -2.2 and +5.5 ps at SS, FF and TT with
  7,637 delay cells (probe `s1`: 7,297).
* Leaf buffers amid their registers (`ac4cd1a`): a tree leaf buffer that drives registers from more than 20 um
  off its loads' centroid is placed amid them and cloned for each group wider than 40 um (runs `r4` and `r5`
  above).
* The ECO's detailed routing in a session of its own (`4ff7a1b`, `b5f4366`): `flow/eco_route.tcl` routes the
  new nets after the last corner's session, before any parasitics or timing are loaded, and on DRT-1231 (a pin
  without an access point) destroys that pin's net's wires and routes again, three times at most.
* Setup repair in the ECO's first session (`84c11ad`, `2d165cf`, `bb08c2c`): one pass by sizing and Vt swaps
  over the worst 5% of endpoints, on the extracted wires, with pin swaps, cloning and buffer changes barred
  (repair_timing swapped pins on 34 held cells with them only left out of the sequence, which would have left
  routed wires on the wrong pins). A cell resized to another footprint is freed for legalization and its nets
  are routed again; a Vt swap keeps its cell and wires, since the kit's views of a cell's Vt flavours differ
  only in their implant layer. Trial `x4` on run `g1`'s routed database (SS session only): setup -182.4 to
  -102.8 ps (TNS -57.3 to -3.7 ns), 276 held cells to another footprint and 1,494 to another Vt, 1,693 nets to
  route again.

Figures come from these commits. Run `r4` from `b9f3704` (synthesis to post-tree repair); run `r5` from `ac4cd1a`'s flow (tree stage to detailed routing; its worktree moved to `b5f4366` during post-tree repair, a change to the ECO and probes only); run `r4`'s global route from `4ff7a1b`; the probes of leaf offsets and clock-pin slew on their trees from `7171cea`. Run `r1` from the flow of `0a086e4`, its first sign-off and own checks from `c28caec` (the flow of `acaee77`), its second sign-off from `cc4c148`; run `r2` from `84c11ad` (tree stage to global routing); probe `t1` from `8b9cd76`'s tree settings (`eb5f555` differs only in a comment); trial `x4` from `2d165cf`'s ECO stage; probe `s1` from `236bc89`'s tree stage; trial `x3` from `40a111f`'s ECO stage. Run `g1` as in its record, its remaining sign-off groups from `acaee77`; the own checks on its layout ran from `1dba646`'s clock-tree
check (the one of `225fdca` could not run on gated registers that the gates drive directly). Run `b4` placed with
the flow of `9b8e8ba`; runs `b1` to `e2` name their commits in their records. The bench figures come from a clean
`.ci/run` on `04f03db` (the RTL and bench of `755bd16`), the mutant figures from signoff `--only mutants` on
`dd6f0d5`, and coverage from signoff `--only coverage` on `755bd16`; run `g1`'s sign-off repeated bench,
mutants and coverage on `225fdca` (same RTL and bench). The records of runs `p2` to `p5` and `f1` name commits of
an earlier history that this repository does not hold. Records are in [runs/](runs/), one table in
[runs/runs.csv](runs/runs.csv).

| target | limit | measured | from |
|---|---|---|---|
| synthesized logic cells | about 50,000; at most 150,000 (1.5 times the locked 100,000) | 149,561 (run `d1`, arrays kept by name; 149,541 in runs `p7` to `c1`; fifth round: 148,670) | flow synthesis, run `d1` |
| 4 KiB H2CData PDU through the assembler | at most 131 cycles | 129 | bench run `rate`, `.ci/run` on `04f03db` |
| PDU stream rate, 1 KiB blocks, 1 us latency | at least 99% | 100.00 (24 connections, 2 commands each; 99.75 with the fifth round on `ba8528b`) | bench run `workload`, `.ci/run` on `04f03db` |
| coverage, lines and branches | at least 90% each | 98.98% and 96.62%, no exclusions | signoff coverage on `755bd16` |
| mutants caught | 26 of 30 (all), 14 of 20 (control) | 29 of 30 and 19 of 20 (28 of 30 on `04f03db`) | signoff mutants on `dd6f0d5` |
| setup at SS, placed, ideal clocks | WNS within -45 ps | -17.3 ps, TNS -0.35 ns, with the PDU FIFO on the north edge (runs `d1` and `e1`: -47.6 ps; run `b4`: -29 ps) | run `e2` |
| starting utilization | 54% | 53.97% (299.754 x 214.110 um); the final cells cover 63.5% | own check on run `r1`'s final layout (the same as run `g1`'s) |
| SLVT share of cells | at most 32% | 11.50% (20,783 of 180,782; run `g1`: 11.61%) | own check on run `r1`'s final layout |
| clock insertion at SS, core, host, net | under 350 ps | 534.5, 499.9 and 474.5 ps at the latest register, extracted parasitics; open (run `g1`: 565.0, 488.3, 466.9). Tree stage of the same trees: 521.7, 509.7 and 478.8 ps; run `r2`'s tree stage: 498.2, 484.9 and 476.4 ps; run `r5`'s tree stage: 485.0, 477.6 and 472.5 ps | own check on run `r1`'s final layout with the views' SS SPEF |
| clock skew at SS | within 80 ps | core 181.0, host 87.1, net 54.3 ps; core and host open (run `g1`: 227.0, 95.2, 52.8). Tree stage: 123.9, 115.2 and 63.7 ps; run `r2`'s tree stage: 100.5, 90.5 and 61.3 ps; run `r5`'s tree stage: 88.2, 90.6 and 59.2 ps | own check on run `r1`'s final layout |
| setup at SS after the tree, flow constraints | met | -41.6 ps, TNS -0.46 ns (run `r1`, flow of `0a086e4`); run `r2` (tree stage of `236bc89`, shift budgets of `84c11ad`): -20.0 ps, TNS -25 ps; run `r5` (`ac4cd1a`): -20.2 ps, TNS -25 ps | post-tree repair, runs `r1`, `r2` and `r5` |
| hold after the tree, SS, FF, TT | met | run `r1`: -1.0, +1.4 and +5.3 ps after legalization, 8,286 delay cells; run `r2`, with the functional ports' shift budgets: -1.4, -2.2 and +5.5 ps, 7,637 delay cells; run `r5`: -0.5, +3.1 and +6.6 ps, 8,224 delay cells | post-tree repair, runs `r1`, `r2` and `r5` |
| hold-buffer share of cell area, hold closed | under 10% | open: 2.79% (345 buffers and 7,941 delay cells, 845 um2 of 30,264) on a layout whose hold fails in both modes at SS, TT and FF, so the cells that would close those endpoints are not counted | own check on run `r1`'s final layout |
| lockup crossings | one per chain at most, DLLx1 | 3 in 8 chains of 5,241 to 5,242 flops | own check on run `r1`'s final layout |
| scan shift through every chain | all 8 | 8 of 8 (5,754 shift cycles on the routed netlist) | own check on run `r1`'s final netlist |
| control outputs known after reset | 0 unknown | 0 unknown of 15 control bits | own check on run `r1`'s final netlist |
| global route overflow, M1 to M7 | none | run `r1`: 19 after post-tree repair; run `r2`: 32 (10 on M2, 13 on M4, 1 on M5, 8 on M6); run `r5`: 59 (20 on M2, 27 on M4, 2 on M5, 10 on M6) | runs `r1`, `r2` and `r5` |
| setup and hold at SS on global-route parasitics, flow constraints | met | run `r1`: -97.1 ps (TNS -13.5 ns) and -63.3 ps; run `r2`: -48.2 ps (TNS -4.65 ns) and -58.6 ps, after slew, load and one setup repair; run `r5`: -82.3 ps (TNS -11.5 ns) and -154.1 ps | runs `r1`, `r2` and `r5` |
| detailed routing | no violation | 0 after fifteen of sixteen iterations, 1 h 23 min at 14 threads (run `g1`: 24 after eight; run `b3`: 2,672 after four) | run `r1` |
| DRC, LVS, IR drop, power, timing on extracted parasitics | see the specification | Run `r1` (SIGNOFF FAIL on clocks): DRC PASS (132 of 660 windows); LVS PASS 7 of 7; routing PASS; clock slew at registers 5,252 pins over 60 ps at TT, worst 336 ps (FAIL); IR drop PASS (static, ideal supplies on the M7 pins); power PASS; setup in func -175.2 ps at SS (met at TT and FF); hold in func -60.1, -75.2, -87.6 ps and in shift -137.9, -80.0, -87.6 ps at SS, TT, FF; 1,046 pins over the slew limit at SS (127 at TT, 63 at FF), 3 over the capacitance limit; power 146.6 mW. Run `g1`: LVS 3 shorts, setup -183.2 ps, 1,246 slew pins | signoff on runs `r1` (`cc4c148`) and `g1` |

Open items stand in `signoff/pending` with their figures: each of sign-off's rows names the items that missed on run `r1`'s sign-off (for example `dervock_ntw:slack:hold/func/*`), so an item that no row names fails sign-off, and the rows without a colon are the project's own checks, the hold-buffer share among them.

## What is closed and what is open

Closed: the specification and its review table ([doc/design_review.rst](doc/design_review.rst)), two Murphi models
with no errors ([doc/model_checking.rst](doc/model_checking.rst)), the Python reference model (31 pytest tests),
unit benches of every unit, all twelve top-level bench runs ([doc/testbench.rst](doc/testbench.rst)), mutants,
the cell ceiling (149,561 logic cells in run `d1`, against 181,548 at the start of the timing rounds), placed setup timing
(run `b4`), the utilization and SLVT share, the lockup crossings, the scan shift simulation on the
netlist after the tree, sign-off's structure, crossings and rtl groups on run `b3`'s final netlist, and the project's own sign-off scripts (`make own-checks`, each seen to fail on a bad
input by `make own-tests`).

Open:

* `make signoff` from a clean checkout. Run `r1` went from an empty folder through every stage by `make`, in two
  sessions (the first ended in its tree stage; the second went on by the same keys), and its `make signoff`
  rebuilt only the views before sign-off. Its first sign-off ended with its session before a verdict; the second
  (from `cc4c148`) ended SIGNOFF FAIL on the clocks group, with slack and electrical open. The chain takes about 36 minutes to placement, 65 to the
  repaired trees and 47 to global routing at 8 threads, 1 h 23 min of detailed routing at 14, and sign-off five
  hours or more, since it runs its OpenROAD steps on a routed database of this size one at a time. The own
  checks fail on the clock trees' insertion and skew (pending rows), so `make signoff` exits 1 even when sign-off
  itself ends OPEN.
* Timing after routing. No layout that went to sign-off has had the ECO stage: on run `r1`, sign-off read setup
  -175.2 ps in func at SS on the scheduler's window registers (1,074 endpoints, TNS -32.2 ns), hold -60.1 to
  -137.9 ps at every corner in both modes, and 1,046 pins over the slew limit at SS. On run `g1`'s layout the
  worst setup path is launched through a window clock gate that drives 24 registers with 77 fF and 285 ps of
  slew, 129 ps after its capture register's clock; the tree stage of `236bc89` halves such gate groups. The
  shift-mode hold miss at SS (-137.9 ps) is on functional inputs into scan flops' D pins, which the SDFH
  Liberty times in shift mode too, with the host tree 180 ps after the core register that sets their budget;
  from `84c11ad` the flow times those inputs against scan_clk from the tree stage on, so its hold repair sees
  them (run `r2`). The ECO's setup repair took run `g1`'s routed database from -182.4 to -102.8 ps at SS (trial
  `x4`, one session, not routed), so about 100 ps of setup would remain on that layout. The ECO stage's TT
  session, which routes the new nets, has not yet finished on any layout: the first trial's was killed by the
  out-of-memory killer beside sign-off.
  On run `r5`'s global-route parasitics setup at SS reads -82.3 ps and hold -154.1 ps; the worst setup paths
  end at the command context memory's write data, and on run `r4`'s the worst carried about 190 ps of hold
  buffers that the post-tree hold repair placed on segments shared with short paths into the memory, which
  the ECO's sizing and Vt swaps cannot remove.
* Clock slew at the registers. The flow's clock gates drive their registers with no tree below them, and on
  run `r1`'s layout 5,252 register clock pins exceed 60 ps at TT (sign-off's clocks group). The tree stage of
  `236bc89` halves wide gate groups; on run `r2`'s tree database a probe on placement estimates
  (`scripts/probes/clock_pin_slew.tcl`) still finds 2,304 pins over, worst 107.7 ps, 2,252 of them behind
  gates. From `8b9cd76` the tree stage uses SLVT gates over at most 8 registers and 40 um: probe `t1` (that
  tree stage on run `r2`'s placement) left no gated pin over 60 ps on the same probe, with 5,033 gate clones,
  and 52 pins behind tree buffers at up to 107.7 ps, as before; core latest register 485.0 ps, skew 88.2 ps
  (estimate). Run `r4` repeated probe `t1`'s tree; its 52 pins over 60 ps were behind the net tree's eight
  leaf buffers, left by the tree builder 28 to 81 um from their registers. Run `r5` (`ac4cd1a`, such leaf
  buffers moved amid their loads and split) has no register clock pin over 60 ps on that probe, worst 46.5 ps.
  Not yet routed or signed off; sign-off judges the slew on extracted wires.
* Routing. Run `r1` routed in detail to no violation, and its first sign-off's DRC (132 of 660 windows) and LVS
  found nothing; run `g1`'s LVS found 3 shorts where its router, bounded at eight iterations, left 4 short
  markers; run `r1`'s second sign-off passed routing (5 of 5), DRC and LVS. Run `r2` routes with 32
  global-route overflow against run `r1`'s 19; run `r5` with 59 (run `r4`, the flow before the leaf-buffer change: 57),
  a rise that came with the smaller clock-gate groups (5,033 clones).
* The clock trees miss 350 ps of insertion, and the core and host trees miss 80 ps of skew (R9 in the review
  table). On run `g1`'s routed layout the core tree's latest register (`u_issue_scheduler.credit_target[63]`)
  comes at 565 ps against the tree stage's 522, and its earliest at 338 ps, so the skew grew from 124 to 227 ps
  in routing; the host tree's skew is 95 ps. On run `r1`'s routed layout: core 534.5 ps latest, skew 181.0 ps;
  host 499.9 and 87.1; net 474.5 and 54.3. Larger leaf and gate clusters in the tree builder moved the
  insertion by 3 to 5 ps (probes `e4a` and `e4b`): the mux and the trunk to the die centre take about 145 ps of
  the estimate and nine BUFx12 levels the rest. The host and net trees are padded to the core tree's mean. The
  tree stage of `236bc89` took the core tree's latest register to 498 ps and its skew to 101 ps at the tree
  stage's estimate (probe `s1`), not yet routed.
* Synthesis moves the whole netlist with each RTL change, since ABC recovers area on every path shorter than its
  own critical delay (about 1,030 to 1,060 ps, above the 888 ps period), so RTL rounds gain less than their
  paths suggest ([runs/p8_placement.rst](runs/p8_placement.rst)).
* Two mutants survive (signoff `--only mutants` on `dd6f0d5`), and neither changes an output
  ([doc/testbench.rst](doc/testbench.rst) gives the reasoning): an SRAM write clock inverted (28), which has no
  effect without delays, and a pop that reloads the head of the list it empties (92). A third on the sixth
  round (1, the capsule builder's `fetch_zero` bit of connection 32 held at 1) is now caught by the core reset
  run. On the fifth round a term that needs a push and a pop in one cycle (106) also survived or was set aside.
  Connections 33, 36 to 47, 50, 51, 53 and 55 to 62 carry no traffic in any run.
* The workload measures 100.00% on connections 8 to 31 on the sixth round (99.75% on the fifth), with its
  commands queued before the rate window opens.
  The figure depends on which connections run, not only on how many: while the bench was being shortened,
  connections 0 to 23 gave 100.00%, and with a 6000-cycle window 20 and 22 connections gave 100.00% and 98.88%.
  A different command mix gave about 94.7%, and spread over all 64 connections an older bench gave 96.59%;
  none of these is in design.json. With 16 connections an earlier bench gave 91.3%, because each connection
  advances one command at a time ([runs/workload_rate.rst](runs/workload_rate.rst)).
* The bench's runs took 34.3 s of CPU time together in signoff `--only design,bench` on `dd6f0d5` (38.2 s in
  run `final` on `ba8528b`, 55 s on `8198922`), under the 40 s that gate-level and mutant runs want, with the
  machine shared by a layout run.
* Shortening the bench lost one branch of coverage: a connection context write that waits a cycle for the
  builder's context read (a case of "Where requests meet" in [doc/interface.rst](doc/interface.rst)). No run
  aims at it yet.
* A clean `.ci/run` with an empty HOME passed on `54d1e9b` (the north-row floorplan) in 42 minutes, on a machine
  shared with a layout run, against the 20 minutes that CI aims at; synthesis, global placement and the mutants
  are most of it. In a clone outside the project's folder its lock item is not applicable; `signoff run --only
  lock` in the checkout passed its two items on `83bf652`.
* Sign-off on run `b3` passed design, size, bench, coverage, equivalence, mutants, gatesim, placement,
  parasitics and corners; structure, crossings and rtl passed with the `[[allow]]`, `[[crossing]]` and
  `[[retimed]]` entries of that round (`--only` runs with their own output folders). The rtl group's 1,220
  differing registers were flops that synthesis renamed when it packed three arrays into wide words
  ([runs/b3_rtl_compare.rst](runs/b3_rtl_compare.rst)); synthesis now keeps their names, the `[[retimed]]` entries
  are gone, and the rtl group passed its 7 items on run `d1`'s netlist (`--only rtl` with the placed database in
  place of the final one, 1,160 s). It failed slack, electrical (9,193 pins over the slew limit at SS), DRC and LVS. Power, IR drop and the routing
  group have not reported on any layout. The three corners' SPEF files of the views are one extraction, since the
  rules file has one process corner.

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
| `make 4_cts`, `5_1_grt`, `5_2_route`, `5_3_eco`, `6_final` | clock trees and post-tree repair, global route, detailed route, the ECO on the routed layout (clock trees balanced again, slew, load and hold repair, one corner a session, each on a SPEF extracted in a session of its own), fill and GDS |
| `make views` | the hand-off views: LEF, Liberty per corner (one session each, side by side), netlist, SPEF, SDC per mode |
| `make signoff` | the whole flow, then `signoff run signoff/dervock_ntw.toml` and the own checks |
| `make own-checks` | the project's own checks on the final layout (utilization, clock trees, hold-buffer and SLVT shares, lockup crossings, scan shift and reset X simulations) |
| `make own-tests` | each own check on its bad input, where it must fail |
| `make bench` | the testbench through signoff |
| `make unit-tests` | the unit benches of each area |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

Each flow stage saves a database under build/flow and reruns only when the content of its inputs changes.
