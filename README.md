# Dervock-NTW

Dervock-NTW is the NVMe/TCP host write engine of one 200GbE port of a storage-offload adapter, built as one
hardened block (`dervock_ntw`) on ASAP7. It reads submission entries from host memory over a 256-bit AXI4 read
master, sends each as a CapsuleCmd PDU with a header digest, and sends the write data in the capsule or, after the
target's R2T, as H2CData PDUs with a CRC32C data digest, on a 256-bit stream to the adapter's TCP engine. The core
runs at 1.125 GHz, with the host (1.0 GHz), network (800 MHz) and register (200 MHz) clocks asynchronous to it,
and twelve SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Layout of run c1 after detailed routing (sixth-round RTL of commit ed4f129, flow of 1e4eda9, make from an empty build folder): landing FIFO memories on the north edge, PDU FIFO memories in the north-east, slot memories on the south edge, context memory on the west edge, keep-out at the south-west](runs/c1_detailed_route.png)

## Status

This repository holds the first full-size pass. The specification, the two model-checked Murphi models, the Python
reference model, the full RTL, the testbench and the constraints for both modes are in place. The RTL is frozen at
the sixth timing round (commit `ed4f129`, merged as `755bd16`, READ_TRACKER_DEPTH 36;
[runs/rtl_freeze.rst](runs/rtl_freeze.rst)). With the synthesis fix of `daa938b` it placed at -29 ps, TNS
-1.09 ns (run `b4`), within the goal of -45 ps ([runs/b4_placement.rst](runs/b4_placement.rst)). **The design is
not signed off.**

No layout stands at present: the build folders of runs `b3`, `c1` and `c2` were lost with the machine that held
them, and only their records remain. Run `b3` was routed, filled and streamed, with its global-route database
patched by a probe to put eight macros' pins on the M4 tracks ([runs/b3_backend.rst](runs/b3_backend.rst)).
Sign-off on it passed every function and logic group (structure, crossings and rtl with the configuration entries
of `8bf9833` and `1e8a2e5`) and failed timing (setup -648 ps at SS, hold -101 to -110 ps at every corner), the
electrical limits, DRC and LVS. Run `c1`, the whole chain by `make` from an empty build folder on the flow of
`1e4eda9` ([runs/c1_chain.rst](runs/c1_chain.rst)), reached the GDS with 9,363 global-route overflow and 33,516
router violations after six iterations; its views and sign-off had not run when it was lost.

Run `d1` ([runs/d1_chain.rst](runs/d1_chain.rst)), the chain of `57bece7` from an empty build folder, left
68,664 global-route overflow, two thirds of it in the south-east corner, where a 60 um clone rule for clock gates
had added 566 gate clones and their small trees; its detailed routing was stopped at 288,077 violations, and its
build folder was lost with the machine. Run `e1` ([runs/e1_chain.rst](runs/e1_chain.rst)) drops the 60 um rule and
mends the tree balance loop's EST-0104: 24,786 overflow before global-route repair, half of it over the PDU FIFO's
2 x 2 block, where only M6 crosses a macro east-west, and the rest in the scheduler's corner. Run `e2`
([runs/e2_floorplan.rst](runs/e2_floorplan.rst)) puts the PDU FIFO in one row with the landing FIFO along the north
edge and turns the east pins round, so that the PDU stream stands beside its FIFO: placed setup -17.3 ps (run
`e1`: -47.6 ps), and 610 overflow on its tree database before repair. Probe `e3` on run `e2`'s placement builds
trees on the four root nets only, each clock gate driving its registers directly: 36 overflow before repair, the
core tree's latest register at 522 ps (run `e2`: 607 ps), setup at SS after the tree's repair -20 ps (run `e2`:
-89 ps). That tree rule is the flow's from `16f15be`. Post-tree repair, though, took run `e2`'s tree database from 610 to
17,576 overflow, now along the PDU FIFO's part of the north row, with 18,702 hold buffers (run `e1`: 7,990), every one a BUFx2; with the plain buffers barred during hold repair
(`9004017`), a probe's FF session took 6,900 HB delay cells where it had taken 12,243 BUFx2. `make signoff` from a clean checkout has
still not completed.

Figures come from these commits. Run `b3` placed the RTL of `ed4f129` with the flow of `fa2bcb2` (run `p7`), took
that placement through the tree, its repair and global routing with the flow of `0aedc22`, and on from detailed
routing with the stage scripts of `7bcf150` and the fill settings of `a7ec05e`; its sign-off groups ran from
checkouts of `7bcf150` (function, logic, decks) and `6483b55` (timing), and structure, crossings and rtl again
with the entries merged in `8bf9833` and `1e8a2e5`. Run `b4` placed with the flow of `9b8e8ba`, run `c1` with
that of `1e4eda9`, run `c2` with that of `d511816`, run `d1` with that of `57bece7`, run `e1` with that of `ac6182d` (global route
before repair), run `e2` with the floorplan of `431bd81` and the tree stage of `1153bfc`, and probe `e3` with the tree stage of
`1153bfc` and the root-net rule that `16f15be` commits, on run `e2`'s placement. Runs `b1` and `b2` synthesized the fifth round (`7d980dc`, 148,670 logic cells) with the flows
of `8198922` and `081f053`. The bench figures come from a clean `.ci/run` on `04f03db` (the RTL and bench of
`755bd16`), the mutant figures from signoff `--only mutants` on `dd6f0d5`, and coverage from signoff `--only
coverage` on `755bd16`. The records of runs `p2` to `p5` and `f1` name commits of an earlier history that this
repository does not hold. Records are in [runs/](runs/), one table in [runs/runs.csv](runs/runs.csv).

| target | limit | measured | from |
|---|---|---|---|
| synthesized logic cells | about 50,000; at most 150,000 (1.5 times the locked 100,000) | 149,561 (run `d1`, arrays kept by name; 149,541 in runs `p7` to `c1`; fifth round: 148,670) | flow synthesis, run `d1` |
| 4 KiB H2CData PDU through the assembler | at most 131 cycles | 129 | bench run `rate`, `.ci/run` on `04f03db` |
| PDU stream rate, 1 KiB blocks, 1 us latency | at least 99% | 100.00 (24 connections, 2 commands each; 99.75 with the fifth round on `ba8528b`) | bench run `workload`, `.ci/run` on `04f03db` |
| coverage, lines and branches | at least 90% each | 98.98% and 96.62%, no exclusions | signoff coverage on `755bd16` |
| mutants caught | 26 of 30 (all), 14 of 20 (control) | 29 of 30 and 19 of 20 (28 of 30 on `04f03db`) | signoff mutants on `dd6f0d5` |
| setup at SS, placed, ideal clocks | WNS within -45 ps | -17.3 ps, TNS -0.35 ns, with the PDU FIFO on the north edge (runs `d1` and `e1`: -47.6 ps; run `b4`: -29 ps) | run `e2` |
| starting utilization | 54% | 53.93% (296.0 x 211.4 um; 299.8 x 214.1 um in run `b4`) | own check on run `b3`'s final layout |
| SLVT share of cells | at most 32% | 12.5% (23,671 of 189,115) | own check on run `b3`'s final layout |
| clock insertion at SS, core, host, net | under 350 ps | 716, 595 and 565 ps at the latest register (core mean 550 ps), extracted parasitics; open. Tree stage, latest register: run `e2` 607, 560 and 577 ps; probe `e3` (trees on the root nets only) 522, 510 and 479 ps | own check on run `b3`'s final layout; tree reports of run `e2` and probe `e3` |
| clock skew at SS | within 80 ps | core 234, host 118, net 68 ps; core and host open. Tree stage: run `e2` 145, 59 and 61 ps; probe `e3` 124, 115 and 64 ps | own check on run `b3`'s final layout; tree reports of run `e2` and probe `e3` |
| setup at SS after the tree, flow constraints | met | -19.8 ps, TNS -0.39 ns (run `e2`: -89.1 ps, -3.7 ns; run `e1`: -71.3 ps, -4.4 ns) | probe `e3`, post-tree repair |
| hold after the tree, SS, FF, TT | met | +1.1, +3.6 and +9.4 ps after legalization, each corner in its own session (run `e1`: -8.6, -3.3, +5.4); setup at TT -34.5 ps | run `e2`, post-tree repair |
| hold-buffer share of cell area | under 10% | 2.65% (11,669 hold buffers) | own check on run `b3`'s final layout |
| lockup crossings | one per chain at most, DLLx1 | 3 in 8 chains of 5,242 to 5,243 flops | own check on run `b3`'s final layout |
| scan shift through every chain | all 8 | 8 of 8 (5,755 shift cycles on the routed netlist) | own check on run `b3`'s final netlist |
| control outputs known after reset | 0 unknown | 0 unknown of 15 control bits (run `b1`: 3, before chains ended on reset copies) | own check on run `b3`'s final netlist |
| global route overflow, M1 to M7 | none | 17,576 after post-tree repair, along the PDU FIFO's part of the north row; 610 on the tree database before repair (probe `e3`, trees on the root nets only: 36). Run `e1`, old floorplan: 24,786; run `d1`: 68,664; run `c1`: 9,363; run `b3`: 522 | run `e2` |
| setup and hold at SS on global-route parasitics, flow constraints | met | -276 ps (TNS -124 ns) and -123 ps after slew, load and one setup repair (run `c1`, no repair: -538 and -31 ps) | run `d1` |
| detailed routing | no violation | 33,516 router violations after six iterations, 3 h 21 min at 12 threads (run `b3`: 2,672 after four; run `d1` stopped at 288,077 after three) | run `c1` |
| DRC, LVS, IR drop, power, timing on extracted parasitics | see the specification | DRC fails 11 rules, LVS 202 shorts; setup in func -648, -288 and -110 ps at SS, TT and FF; hold -101 to -110 ps in both modes at every corner; power and IR drop not reported (the run was stopped to keep memory for run `c1`'s detailed route) | signoff on run `b3` |

Open items that sign-off judges stand in `signoff/pending` with their figures.

## What is closed and what is open

Closed: the specification and its review table ([doc/design_review.rst](doc/design_review.rst)), two Murphi models
with no errors ([doc/model_checking.rst](doc/model_checking.rst)), the Python reference model (31 pytest tests),
unit benches of every unit, all twelve top-level bench runs ([doc/testbench.rst](doc/testbench.rst)), mutants,
the cell ceiling (149,561 logic cells in run `d1`, against 181,548 at the start of the timing rounds), placed setup timing
(run `b4`), the utilization, SLVT and hold-buffer shares, the lockup crossings, the scan shift simulation on the
netlist after the tree, sign-off's structure, crossings and rtl groups on run `b3`'s final netlist, and the project's own sign-off scripts (`make own-checks`, each seen to fail on a bad
input by `make own-tests`).

Open:

* `make signoff` from a clean checkout. Run `c1` reached the GDS by `make` alone, runs `d1` and `e1` global
  routing, and none reached the views or sign-off; no build folder has survived a change of machine. From an
  empty folder the chain takes two hours to global routing at 12 threads, detailed routing two to three and a
  half more, and sign-off took about two and a half hours on run `b3`, so the whole target needs a session of its
  own, or a build folder that survives into the next one.
* Routing. Run `d1` left 68,664 global-route overflow, run `e1` 24,786 before repair, run `c1` 9,363 and run
  `b3` 522, each mostly on the east side: over the PDU FIFO's 2 x 2 block and in the scheduler's south-east
  corner ([runs/e1_chain.rst](runs/e1_chain.rst)). With the PDU FIFO on the north edge (run `e2`) the tree
  database routes globally with 610 overflow before repair, and with trees on the root nets only (probe `e3`)
  with 36 ([runs/e2_floorplan.rst](runs/e2_floorplan.rst)). Post-tree repair (slew, setup and about 8,000 hold
  buffers) more than doubled the overflow in runs `d1` and `e1`, and took run `e2`'s from 610 to 17,576, along the
  PDU FIFO's part of the row, with 18,702 hold buffers (run `e1`: 7,990). No layout of the new
  floorplan has been detail-routed. The router's leftovers are what sign-off's DRC (11 rules) and LVS (202
  shorts) found on run `b3`.
* Timing after routing. Sign-off on run `b3` reads setup -648 ps at SS, -288 at TT and -110 at FF in func, on
  BUFx2 fan-out chains that placement estimates lighter than routing builds them; setup on global-route
  parasitics already read -440 ps there (run `c1`: -538 ps), and no repair ran after global routing in those
  runs (run `d1` repairs there: -276 ps). Hold is -101 to -110 ps in both modes at every corner, and one call of `repair_timing -hold` after the
  tree stops with much left (a second call took run `c1`'s SS hold from -95 to -38 ps). The hold ECO stage on the
  routed layout (`make 5_3_eco`) has not run. A tie cell drove 532 loads with up to 25 ns of slew in run `b3`; from
  run `c1` on there is one tie cell per load.
* The clock trees miss 350 ps of insertion, and the core tree's skew misses 80 ps (R9 in the review table). On
  run `b3`'s routed layout the core mean moved only 22 ps from the tree stage's estimate (528 to 550 ps), and the
  latest register 106 ps (610 to 716 ps): 147 gated clock nets of the issue scheduler were routed at over twice
  their length, since placement had bunched their clock gates away from their registers
  ([runs/b3_clock_routed.rst](runs/b3_clock_routed.rst)). The host and net trees carry about 300 ps of padding
  each to meet the core tree's insertion. Runs `c2` and `d1` place the gates amid their registers; their routed
  trees have not been measured.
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
* The north-row floorplan has not yet been through a whole `.ci/run`: on run `e2`'s scan database its landing
  checks (`flow/ci_checks.tcl`, the floorplan and scan check) passed, and `signoff run --early` passed its five
  items (PARTIAL, as an early run is). A clean `.ci/run` with an empty HOME ran on `2256146` in 24 minutes to its last step; it passed on `04f03db` in 40 minutes, on a machine shared with a layout
  run, against the 20 minutes that CI aims at. Synthesis, global placement and the mutants are most of it.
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

It runs the model's pytest tests, `signoff run signoff/dervock_ntw.toml --only lock,design,bench,mutants`, and the flow
through global placement and scan stitching with its landing checks, the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed database. Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan flop swap, global placement, scan enable tree and chains, placement (build/flow) |
| `make 4_cts`, `5_1_grt`, `5_2_route`, `6_final` | clock trees and post-tree repair, global route, detailed route, fill and GDS |
| `make 5_3_eco` | hold repair on the routed layout, one corner a session (written, not yet run, and not yet in the chain to `6_final`) |
| `make views` | the hand-off views: LEF, Liberty per corner (one session each, side by side), netlist, SPEF, SDC per mode |
| `make signoff` | the whole flow, then `signoff run signoff/dervock_ntw.toml` and the own checks |
| `make own-checks` | the project's own checks on the final layout (utilization, clock trees, hold-buffer and SLVT shares, lockup crossings, scan shift and reset X simulations) |
| `make own-tests` | each own check on its bad input, where it must fail |
| `make bench` | the testbench through signoff |
| `make unit-tests` | the unit benches of each area |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

Each flow stage saves a database under build/flow and reruns only when the content of its inputs changes.
