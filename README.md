# Dervock-NTW

Dervock-NTW is the NVMe/TCP host write engine of one 200GbE port of a storage-offload adapter, built as one
hardened block (`dervock_ntw`) on ASAP7. It reads submission entries from host memory over a 256-bit AXI4 read
master, sends each as a CapsuleCmd PDU with a header digest, and sends the write data in the capsule or, after the
target's R2T, as H2CData PDUs with a CRC32C data digest, on a 256-bit stream to the adapter's TCP engine. The core
runs at 1.125 GHz, with the host (1.0 GHz), network (800 MHz) and register (200 MHz) clocks asynchronous to it,
and twelve SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Layout of run r6 after detailed routing (RTL of a0af0d1, flow of f916a53, make from an empty build folder): landing and PDU FIFO memories in the north row, slot memories on the south edge, context memory on the west edge, keep-out at the south-west](runs/r6_detailed_route.png)

## Status

**The design is not signed off.** The RTL of `f752b2e` mends four defects found after the first full pass (a
connection's earlier life leaking into its next, one connection's descriptor fill stopping the segment walker,
the stream rate with 1 KiB blocks in lists, and the margin of the R2T and AR crossings;
[runs/teardown_walker_rate.rst](runs/teardown_walker_rate.rst)). Its bench, coverage and mutants have run. Run
`r6` ([runs/r6_chain.rst](runs/r6_chain.rst)) is the layout of `a0af0d1`, which mends the crossings by tighter
bounds on their entry paths in place of `f752b2e`'s later capture; it has been routed in detail with no violation and
has not reached sign-off, and its crossings' entry paths show why the bounds were given up. The last
complete sign-off is run `r1`'s, on the RTL before these mends: **SIGNOFF FAIL** on the clocks group, with
slack and electrical open ([runs/r1_chain.rst](runs/r1_chain.rst), excerpt in
[runs/r1_signoff.txt](runs/r1_signoff.txt)). Its misses stand in `signoff/pending`, each row keyed at the items
that missed (for example `dervock_ntw:slack:hold/func/*`), so an item that no row names fails sign-off; rows
without a colon are the project's own checks.

Figures come from these commits: the bench and coverage from `signoff run --only` on `f752b2e`, mutants on
`f44e59b` (the same sources); run `r6` from `a0af0d1` (synthesis to placement) and `f916a53`'s flow from the tree stage on (main's flow has moved on to `93bcfe1`);
run `m0` and trials `x1` to `x3` from `5ed17ee` with the post-tree repair of `f916a53` for `x2` and `x3`; run
`r1` from the flow of `0a086e4`, its sign-off from `cc4c148`; runs `r4` and `r5` as in their record
([runs/r4_chain.rst](runs/r4_chain.rst)). Older runs name their commits in their records; the records of runs
`p2` to `p5` and `f1` name commits of an earlier history that this repository does not hold. One table of runs
is [runs/runs.csv](runs/runs.csv).

| target | limit | measured | from |
|---|---|---|---|
| synthesized logic cells | at most 150,000 (1.5 times the locked 100,000) | open: 150,882, buffers and ties aside (163,106 cells in all; 149,561 before the mends) | signoff size on run `r6`'s synthesis |
| 4 KiB H2CData PDU through the assembler | at most 131 cycles | 129 | bench run `rate` on `f752b2e` |
| PDU stream rate, 1 KiB blocks in lists, 1 us latency | at least 99% | 100.00 (32 connections, two 8 KiB writes each, lists at 0, 16, 32 and 48 bytes past 64) | bench run `workload` on `f752b2e` |
| coverage, lines and branches | at least 90% each | 98.86% and 96.61%, no exclusions | signoff coverage on `f752b2e` |
| mutants caught | 26 of 30 (all), 14 of 20 (control) | 29 of 30 and 19 of 20; survivors 28 and 92 | signoff mutants on `f44e59b` |
| setup at SS, placed, ideal clocks | WNS within -45 ps | -57.8 ps, TNS -8.99 ns: missed, with the AR entry bound of `a0af0d1` among the worst paths (run `m0`, before the mends: -17.3 ps) | run `r6` |
| setup at SS after the tree, flow constraints | met | open: -142.0 ps, TNS -6.2 ns (-20.9 ps after the SS session; the FF session's hold cells on the R2T entry paths) | post-tree repair, run `r6` |
| hold after the tree, SS, FF, TT | met | +2.3, +3.4 and +5.5 ps, with setup at SS kept by each hold repair | post-tree repair, run `r6` |
| starting utilization | 54% | 53.97% (299.754 x 214.110 um) | own check on run `r1`'s final layout |
| SLVT share of cells | at most 32% | 11.50% | own check on run `r1`'s final layout |
| clock insertion at SS, core, host, net | under 350 ps | open: 534.5, 499.9 and 474.5 ps on run `r1`'s final layout; 493.5, 481.5 and 509.6 ps at run `r6`'s tree stage | own check, run `r1`; tree stage, run `r6` |
| clock skew at SS | within 80 ps | open: core 181.0, host 87.1, net 54.3 ps on run `r1`'s final layout; 74.6, 84.7 and 83.2 ps at run `r6`'s tree stage | own check, run `r1`; tree stage, run `r6` |
| hold-buffer share of cell area, hold closed | under 10% | open: 2.79% on run `r1`'s final layout, whose hold fails in both modes at SS, TT and FF, so the cells that would close those endpoints are not counted | own check on run `r1`'s final layout |
| lockup crossings | one per chain at most, DLLx1 | 3 in 8 chains | own check on run `r1`'s final layout |
| scan shift through every chain | all 8 | 8 of 8 | own check on run `r1`'s final netlist |
| control outputs known after reset | 0 unknown | 0 of 15 | own check on run `r1`'s final netlist |
| global route overflow | none | open: 4 (1 on M2, 3 on M6) on run `r6`, against 59 on run `r5` | run `r6` |
| setup and hold at SS on global-route parasitics | met | open: -100.2 ps (TNS -2.35 ns) and -48.9 ps on run `r6` | run `r6` |
| detailed routing | no violation | 0 after 14 iterations, 1 h 11 min at 14 threads (run `r1`: 0 after 15) | run `r6` |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL on run `r1` (clocks: 5,252 register clock pins over 60 ps at TT); setup in func -175.2 ps at SS; hold in func -60.1 to -87.6 ps and in shift to -137.9 ps; 1,046 slew pins at SS; DRC, LVS, routing, IR drop and power pass; power 146.6 mW | signoff on run `r1` (`cc4c148`) |

## What is closed and what is open

Closed: the specification and interface, the review table ([doc/design_review.rst](doc/design_review.rst)), two
Murphi models with no errors on the design they describe ([doc/model_checking.rst](doc/model_checking.rst)), the
Python reference model, unit benches of every unit, the twelve top-level bench runs with the cases of the four
mended defects ([doc/testbench.rst](doc/testbench.rst)), coverage, the utilization and SLVT share, the lockup
crossings, the scan shift and reset simulations on run `r1`'s netlist, the project's own sign-off scripts (`make
own-checks`, each seen to fail on a bad input by `make own-tests`), and CI with sign-off's lock, design, bench,
coverage and mutants groups (a clean `.ci/run` with an empty HOME passed on `09bc7a1` in 29 minutes, on a
machine shared with a layout run).

Open:

* Sign-off of the mended RTL. Run `r6` is its first layout. The full chain and sign-off take longer than one
  working session (about 19 minutes to placement, 50 to the repaired trees at 8 threads on an unshared machine,
  an hour or more of global routing, about 1.5 hours of detailed routing at 14 threads, the ECO, fill and views,
  then five hours of sign-off), and the build folder has twice not survived from one session to the next.
* Timing. Placement misses its goal after the mends (-57.8 ps): the slot table's new paths into the inline block
  memory's write data and the AR entry paths under `a0af0d1`'s 512 ps bound, since given up. On run `r1`'s layout sign-off found setup
  -175.2 ps at SS and hold misses in both modes. On run `r6`'s routed layout the ECO stage took setup at SS from
  -194.3 to -55.7 ps and hold to +5.0 ps at SS and +3.3 ps at FF on extracted wires (estimates, with the new nets
  unrouted), but its routing session, after one DRT-1231 retry, reworked most of the block (85,970 violations in
  its first iteration) and did not finish in the session, so the ECO has not yet run to its end on any layout. Hold repair now keeps setup at SS (`f916a53`), which leaves hold that cannot be repaired without
  breaking setup at SS for the ECO or sign-off to show. On run `r6` the FF session, which loaded FF ahead of SS
  and so estimated its hold cells' delay at FF (mended in `93bcfe1`, after run `r6`'s tree stage), put about
  300 ps of hold cells on the R2T entry paths, and setup at SS read -142.0 ps after legalization against their
  400 ps bound. Shift-mode hold at FF on those paths needs more delay than that bound left, so from `f752b2e`
  the AR and R2T FIFOs take their samples one read cycle later and the entry paths share the clock-pair bound
  (888 ps); no layout of that RTL has been made.
* The clock trees miss 350 ps of insertion and the core and host trees 80 ps of skew (review row R9); run `r1`'s
  layout has 5,252 register clock pins over 60 ps at TT, which the tree stage since `ac4cd1a` brings to none on
  the probe of run `r5`'s tree (placement estimates; not yet routed).
* The cell ceiling: the mends took the synthesized netlist from 149,561 to 150,882 logic cells against 150,000
  (sign-off's size group fails on run `r6`'s synthesis; pending row).
* Global-route overflow: 4 on run `r6`, with a quarter of run `r5`'s hold cells.
* The hold-buffer share, until measured on a layout whose hold passes.
* Two mutants survive, and neither changes an output ([doc/testbench.rst](doc/testbench.rst) gives the
  reasoning): an SRAM write clock inverted (28) and a pop that reloads the head of the list it empties (92).
* Weaknesses found by reasoning or probes and not yet tested: an R2T for a WAIT slot of a connection's earlier
  life that arrives after its enable is taken in the new life; a capsule whose PLEN reaches 2^24 wraps in the
  slot table's 24-bit sum (the ICD_SIZE range now keeps every capsule below it); a connection context write in
  flight at a core reset is done again after it with CONN_SELECT and CONTEXT_DATA at 0; a domain reset may need
  each FIFO's read clock period to be at most 1.5 times its write clock period (1.41 for the PDU FIFO at the
  rated clocks), by a reading of the FIFOs' reset paths; the rate drops to 98.84% with reads answered after 1.05
  us and 96.61% after 1.1 us; a grant and a fill on the same slot meeting is covered by an assertion that only
  the unit benches run; the Murphi pipeline model keeps the earlier fill rule and was not run again (rumur is not
  installed); review case 6 (a 1 KiB block 512 bytes past a 1 KiB boundary takes one tracker entry) has no run
  that counts the entries.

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
| `make 4_cts`, `5_1_grt`, `5_2_route`, `5_3_eco`, `6_final` | clock trees and post-tree repair (hold at SS, FF and TT, a session each with SS loaded beside it, keeping setup at SS), global route, detailed route, the ECO on the routed layout (clock trees balanced again, slew, load, setup and hold repair in the same sessions, each on a SPEF extracted in a session of its own), fill and GDS |
| `make views` | the hand-off views: LEF, Liberty per corner (one session each, side by side), netlist, SPEF, SDC per mode |
| `make signoff` | the whole flow, then `signoff run signoff/dervock_ntw.toml` and the own checks |
| `make own-checks` | the project's own checks on the final layout (utilization, clock trees, hold-buffer and SLVT shares, lockup crossings, scan shift and reset X simulations) |
| `make own-tests` | each own check on its bad input, where it must fail |
| `make bench` | the testbench through signoff |
| `make unit-tests` | the unit benches of each area |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

Each flow stage saves a database under build/flow and reruns only when the content of its inputs changes.
