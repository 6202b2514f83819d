# Dervock-NTW

Dervock-NTW is the NVMe/TCP host write engine of one 200GbE port of a storage-offload adapter, built as one
hardened block (`dervock_ntw`) on ASAP7. It reads submission entries from host memory over a 256-bit AXI4 read
master, sends each as a CapsuleCmd PDU with a header digest, and sends the write data in the capsule or, after the
target's R2T, as H2CData PDUs with a CRC32C data digest, on a 256-bit stream to the adapter's TCP engine. The core
runs at 1.125 GHz, with the host (1.0 GHz), network (800 MHz) and register (200 MHz) clocks asynchronous to it,
and twelve SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Layout of run b1 after the clock trees and post-tree repair (fifth-round RTL of commit 7d980dc, flow of 8198922): landing FIFO memories on the north edge, PDU FIFO memories in the north-east, slot memories on the south edge, context memory on the west edge, keep-out at the south-west](runs/b1_clock_tree.png)

## Status

This repository holds the first full-size pass. The specification, the two model-checked Murphi models, the
Python reference model, the full RTL, the testbench and the constraints for both modes are in place. The RTL is
the sixth timing round (commit `ed4f129`, merged as `755bd16`, READ_TRACKER_DEPTH 36), which places at -91 ps
with the current flow (run `p7`). The back end has run on the fifth round (commit `7d980dc`): run `b1` took it
through placement, the clock trees, post-tree repair at SS, FF and TT, and a first global-route pass, which left
7,207 overflow in the issue scheduler's corner; run `b2` repeated placement, the trees and global routing with
the scan flops swapped in before placement, and left 3,163. Detailed routing, fill, GDS, the hand-off views and
a full sign-off run have not been reached, and `make signoff` has not run from a clean checkout. **The design is
not signed off.** Placed setup timing is still 46 ps short of its goal, so the RTL is not frozen.

Figures come from these commits. Runs `b1` and `b2` synthesized the RTL of `7d980dc` afresh (148,670 logic cells,
the count of run `p5`); run `b1` used the flow of `8198922` with the global-route settings of `e95338a`, and run
`b2` the flow of `081f053`. Run `p7` placed the RTL of `ed4f129` with the flow of `fa2bcb2`. The bench figures
come from a clean `.ci/run` on `04f03db` (the RTL and bench of `755bd16`), the mutant figures from signoff
`--only mutants` on `dd6f0d5`, and coverage from signoff `--only coverage` on `755bd16`. The records of runs
`p2` to `p5` and `f1` name commits of an earlier history that this repository does not hold; their RTL and flow
are described in the records. Records are in [runs/](runs/), one table in [runs/runs.csv](runs/runs.csv).

| target | limit | measured | from |
|---|---|---|---|
| synthesized logic cells | about 50,000; at most 150,000 (1.5 times the locked 100,000) | 149,541 (fifth round: 148,670) | flow synthesis, runs `p7`, `b1` and `b2` |
| 4 KiB H2CData PDU through the assembler | at most 131 cycles | 129 | bench run `rate`, `.ci/run` on `04f03db` |
| PDU stream rate, 1 KiB blocks, 1 us latency | at least 99% | 100.00 (24 connections, 2 commands each; 99.75 with the fifth round on `ba8528b`) | bench run `workload`, `.ci/run` on `04f03db` |
| coverage, lines and branches | at least 90% each | 98.98% and 96.62%, no exclusions | signoff coverage on `755bd16` |
| mutants caught | 26 of 30 (all), 14 of 20 (control) | 29 of 30 and 19 of 20 (28 of 30 on `04f03db`) | signoff mutants on `dd6f0d5` |
| setup at SS, placed, ideal clocks | WNS within -45 ps | -91 ps, TNS -12.2 ns; open (fifth round: -161 ps, run `b2`) | run `p7` |
| starting utilization | 54% | 53.98% (296.0 x 211.4 um) | own check, run `b1` |
| SLVT share of cells | at most 32% | 13.6% | own check on run `b1` after the tree |
| clock insertion at SS, core, host, net | under 350 ps | 393, 417 and 438 ps (latest register); open | own check on run `b1`'s tree |
| clock skew at SS | within 80 ps | core 96, host 30, net 39 ps; core open | own check on run `b1`'s tree |
| setup at SS after the tree, flow constraints | met | -179 ps, TNS -24.6 ns (run `b1`: -216 ps, -83 ns) | run `b2`, post-tree repair |
| hold after the tree, SS, FF, TT | met | -66, -51 and +4 ps, each after its own repair session; open | run `b1`, post-tree repair |
| hold-buffer share of cell area | under 10% | 2.45% (10,840 hold buffers) | own check on run `b1` after the tree |
| lockup crossings | one per chain at most, DLLx1 | 3 in 8 chains | own check on run `b1` |
| scan shift through every chain | all 8 | 8 of 8 (netlist after the tree) | own check on run `b1` |
| control outputs known after reset | 0 unknown | 3 unknown (`scan_out` of three chains; 0 on run `b2`'s scan netlist with the fixed chain ends) | own check on run `b1` |
| global route overflow, M1 to M7 | none | 3,163 after ten congestion iterations, nearly all in one 30 um tile at the south-east corner (run `b1`: 7,207); 570 in a probe with less capacity held back on M4 to M7, now the stage's setting | run `b2` |
| setup and hold at SS on global-route parasitics, flow constraints | met | -769 ps (TNS -341 ns) and -158 ps | run `b2` |
| detailed routing, DRC, LVS, IR drop, GDS, power | see the specification | not reached | |

Open items that sign-off judges stand in `signoff/pending` with their figures.

## What is closed and what is open

Closed: the specification and its review table ([doc/design_review.rst](doc/design_review.rst)), two Murphi models
with no errors ([doc/model_checking.rst](doc/model_checking.rst)), the Python reference model (31 pytest tests),
unit benches of every unit, all twelve top-level bench runs ([doc/testbench.rst](doc/testbench.rst)), mutants,
the cell ceiling (149,541 logic cells, against 181,548 at the start of the timing rounds), the utilization, SLVT
and hold-buffer shares, the lockup crossings, the scan shift simulation on the netlist after the tree, and the
project's own sign-off scripts (`make own-checks`, each seen to fail on a bad input by `make own-tests`).

Open:

* Placed setup timing. Six RTL rounds and a sizing pass over every failing endpoint took the worst placed slack
  from -1,572 ps (run `p2`) to -91 ps (run `p7`). The sixth round keeps carries and compares narrow behind flops,
  since synthesis had mapped wide increments and compares as long ripples
  ([runs/p6_placement.rst](runs/p6_placement.rst)). The worst paths now run from the slot table's `record` into
  the scheduler's `read_select` (-91 to -80 ps). Similar RTL moved by about 30 ps between placements. The
  synthesis script's delay target (888 ps) may not reach the mapper, whose own critical delay is 1,154 ps; this
  was not checked.
* Global routing. After the tree and its repair, the issue scheduler's corner (south-east) holds 77% of its rows
  in cells against about 60% elsewhere, and run `b1` left 7,207 overflow there after ten congestion iterations
  ([runs/b1_backend.rst](runs/b1_backend.rst)). With the scan twins, a quarter wider than the flops, swapped in
  before placement instead of after it, run `b2` left 3,163, nearly all in one 30 um tile at the corner
  ([runs/b2_backend.rst](runs/b2_backend.rst)). That tile holds 489 clock buffers of the scheduler's gated
  clocks, whose gates drive at most 24 registers each; those trees are the next thing to thin. With less
  capacity held back on M4 to M7, as the router asked, a probe on the same database left 570. The repair_design
  that followed global routing stalled for over 50 minutes in run `b1` and is now off. Timing on global-route
  parasitics reads -769 ps, against -179 ps on placement parasitics after the tree; its paths were not read.
* The clock trees miss 350 ps of insertion by 43 to 88 ps, and the core tree's skew misses 80 ps by 16 ps (run
  `b1`; R9 in the review table). The tree stage's own report and the project's check read the same tree about
  130 ps apart (482 against 351 ps mean in run `b1`); the cause is not found yet, and the table gives the check's
  figures.
* Hold after the tree is open at SS and FF. Most of what is left at SS is the AXI read data into
  `u_host_port.beat` (-64 ps): the port budget counts from the host tree's mean arrival taken early, and the
  capture register's clock is taken late, so 5% of derate on each side of a 480 ps tree is most of the miss.
  Scan hops between a clock gate and its clone also remain. The ECO stage on the routed layout (`make 5_3_eco`)
  is written but has not run and is not in the chain to the final layout.
* Reset simulation: in run `b1` three chains ended on registers cleared by a data condition, so their
  `scan_out` was unknown after reset. Chains now end on registered reset copies (commit `fc462b6`), which gave 0
  unknown outputs on run `b2`'s scan netlist but has not run through a whole layout.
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
* A clean `.ci/run` with an empty HOME passed on `04f03db` in 40 minutes, on a machine shared with a layout
  run, against the 20 minutes that CI aims at. Synthesis, global placement and the mutants are most of it.
* Gate-level simulation, equivalence, crossings and every layout check of sign-off have not run, since no final
  netlist or layout exists yet.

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
| `make views` | the hand-off views: LEF, Liberty per corner (one session each), netlist, SPEF, SDC per mode |
| `make signoff` | the whole flow, then `signoff run signoff/dervock_ntw.toml` and the own checks |
| `make own-checks` | the project's own checks on the final layout (utilization, clock trees, hold-buffer and SLVT shares, lockup crossings, scan shift and reset X simulations) |
| `make own-tests` | each own check on its bad input, where it must fail |
| `make bench` | the testbench through signoff |
| `make unit-tests` | the unit benches of each area |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

Each flow stage saves a database under build/flow and reruns only when the content of its inputs changes.
