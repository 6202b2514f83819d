# Dervock-NTW

Dervock-NTW is the NVMe/TCP host write engine of one 200GbE port of a storage-offload adapter, built as one
hardened block (`dervock_ntw`) on ASAP7. It reads submission entries from host memory over a 256-bit AXI4 read
master, sends each as a CapsuleCmd PDU with a header digest, and sends the write data in the capsule or, after the
target's R2T, as H2CData PDUs with a CRC32C data digest, on a 256-bit stream to the adapter's TCP engine. The core
runs at 1.125 GHz, with the host (1.0 GHz), network (800 MHz) and register (200 MHz) clocks asynchronous to it,
and twelve SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Run r17 after detailed routing (make signoff on this commit, RTL of 42d1071; 67 violations): landing and PDU FIFO memories in the north row, slot memories on the south edge, context memory on the west edge above the keep-out at the south-west, the half-filled strip of the window read's blockage in the south-east](runs/r17_detailed_route.png)

## Status

**The design is not signed off.** The RTL of `42d1071` mends the PDU stream rate: the scheduler's capsule limit is
gone, and the data tracker (44 entries) and the assembler's job queue (24 jobs) are sized from the demand of each
mix of writes ([specification, Sizes and margins](doc/spec.rst)). The testbench passes on it, and its workload run
and the rate draws (`make rate-draws`) reach at least 99% in every draw, where 21 of 48 draws fell below 99% on the
RTL before it ([runs/r16_rate_mend.rst](runs/r16_rate_mend.rst)). Its flow synthesis has 151,524 logic cells, over
sign-off's ceiling of 150,000.

No layout of this RTL has reached sign-off. Run `r17` is `make signoff` on this commit's flow from an empty
build folder, at the Makefile's eight threads ([runs/r17_chain.rst](runs/r17_chain.rst)). Its stages to the global
route give run `r16`'s figures: placement -30.8 ps (TNS -2.43 ns), which meets its setup goal; the post-tree repair
leaves setup at SS at -1.7 ps and hold at +3.4, -0.5 and +5.4 ps at SS, FF and TT; the global route overflows by 38
(17 on M4, 21 on M6) with setup at SS at -120.7 ps (TNS -61.4 ns) and hold at -18.4 ps after its repair. The
detailed route ends with 67 violations after 15 iterations. The ECO stage's sessions, on the extracted wires, take
setup at SS to -31.1 ps and close hold at each corner (+5.1, +5.0 and +6.7 ps on their own figures). The ECO's
routing of the whole block read 48 overflow in its global route and ended its detailed route with 65 violations
after 15 iterations (10 of them shorts); on its extracted wires at TT setup passes by 116.3 ps and hold misses by
32.0 ps. Sign-off of the final layout had, when this was written, passed 13 groups (gate-level simulation,
equivalence, crossings and placement among them), left the cell count open and failed LVS (7 shorts) and DRC (11
markers near x 250 to 261 um, y 53 to 58 um); its timing groups had not reported, so this commit has no sign-off
verdict ([runs/r17_signoff.txt](runs/r17_signoff.txt)). On run `r16`'s
global routes the worst paths are the scheduler's eligibility and grant nets, which cross the block and carry 14
to 26 fF.
Two trials from run `r16`'s placement are in its record ([runs/r16_rate_mend.rst](runs/r16_rate_mend.rst)): trial
`t21` moves far host and net clock gates to their nearest leaf (net skew 93.9 ps, but host 87.7 ps, so not taken),
and trial `t20` estimates signal wires before routing at the global route's mean layer RC, which reads -285.6 ps
(TNS -137.7 ns) on its global routes before their repair against run `r16`'s -303.0 ps (TNS -160.0 ns).

`make signoff` stopped on `c2a9010` in the ECO stage's TT session (`Error: eco.tcl, 257 map::at`), which changed no
net and then estimated parasitics from incremental global routes that it did not hold. From `db37ab4` each
session takes its closing figures as it takes its opening ones, on its input's extracted wires with placement
estimates on nets without wires; on run `r17`'s database the old script stopped there with the same error and the
new one ran through. `.ci/run` installs pytest into the `python3` that runs the model's tests.

The last layout through sign-off is run `r15c`, of the RTL before the mend (`f06cea9`). Sign-off of its final layout
from the detailed route (five partial runs, every group but coverage and mutants) passed 25 groups and missed slack
(setup at SS -143.8 ps, hold to -16.2 ps), electrical (833 slew pins at SS, two output ports without a buffer),
routing, LVS and DRC (the notches of the tree's wide rule and 11 shorts), the clock-pin slew at TT on 2 of 42,424
pins and the cell ceiling ([runs/r15c_signoff.txt](runs/r15c_signoff.txt)). Its ECO layout, routed again whole
without the wide rule, passes routing, LVS and DRC, but misses setup at SS by 213.4 ps and hold by up to 38.2 ps at
FF ([runs/r15c_eco_signoff.txt](runs/r15c_eco_signoff.txt)). The routed repair stage then closed hold at TT on that
layout (+10.3 ps) and routed its 1,645 touched nets with no violation, but took setup at TT to -154.5 ps, so no
sign-off followed ([runs/r16_rate_mend.rst](runs/r16_rate_mend.rst)). The rows of `signoff/pending` keep run
`r15c`'s figures (the cell count is run `r16`'s), each keyed at the item that missed, so an item that no row names
fails sign-off; rows without a colon are the project's own checks.

Figures come from these commits: the bench, coverage and mutants from CI on `550b25d` (the bench, coverage and
mutants groups passed again in CI on `6d4568e`); run `r17` from `c2a9010` to its placement and `db37ab4` from
there (the same inputs up to the ECO stage), eight threads; the rate draws on `42d1071`
(RTL) with the bench of `654cfb6` and on `ef03f9d`; flow synthesis and run `r16` from `2bc4b5d` (RTL of `42d1071`,
flow of `aea473e`; four threads to the tree stage, five for the post-tree repair and global route); trial `t19` from
`784a112` with the tree rule left empty, trials `t20` and `t21` from branches `t20` (`9608285`) and `t21`
(`fa6f94e`) on run `r16`'s databases; run `r15c` from the RTL of `f06cea9` with the flow of `a16aecb`, its sign-off
from `b9fbea0`, its ECO layout's from `e5df4af`, its routed repair with the scripts of `92a2b65`. Older runs name
their commits in their records, and [runs/runs.csv](runs/runs.csv) is the table of runs. `runs/signoff.csv`, which
sign-off's record group compares a run with, holds the figures that sign-off recorded on run `r1`'s layout (`b1d9f20`)
but for the cell count and the two bench figures, which run `r17`'s partial sign-off renewed on this RTL; a
sign-off of a new layout is compared with run `r1`'s area, power, wire length, endpoint and slack figures until a
whole run renews them.

| target | limit | measured | from |
|---|---|---|---|
| synthesized logic cells | about 50,000; at most 150,000 (1.5 times the locked 100,000) | missed: 151,524, buffers and ties aside (43,129 flops) | flow synthesis of run `r16` (pending row) |
| 4 KiB H2CData PDU through the assembler | at most 131 cycles | 129 | bench run `rate` |
| PDU stream rate, 1 KiB blocks, 1 us host latency | at least 99% | 100.00% in the bench's workload run (specification's mix, packed placement, seed 1, core_clk at 0.889 ns); no draw below 99% in 158 draws on `42d1071` (lowest 99.38%) and 48 on `ef03f9d` (lowest 99.73%) over three mixes and four placements | bench run `workload`; `make rate-draws` |
| coverage, lines and branches | at least 90% each | 98.86% and 96.85%, no exclusions | signoff coverage in CI |
| mutants caught | 26 of 30 (all), 14 of 20 (control) | 29 of 30 and 19 of 20; survivors 28 and 92 | signoff mutants in CI |
| bench runs together | under 40 s | open on a loaded machine: 46.4 s in CI on `93ccecc` beside a global route, 39.4 s in CI on `550b25d`, 34.8 s alone on `b3f20d8` | signoff bench |
| setup at SS, placed, ideal clocks | WNS within -45 ps | met on run `r16`: -30.8 ps, TNS -2.43 ns (run `r15c`: -87.1 ps) | run `r16` placement |
| global route overflow | none | open: 38 on runs `r16` and `r17` (17 on M4, 21 on M6, in two spots at x 244 to 261 um, y 108 to 113 um), 48 in run `r17`'s ECO routing; 0 on run `r15c` | runs `r16`, `r17` |
| setup after the tree, hold at SS, FF, TT | met | open by 0.5 ps: setup at SS -1.7 ps (TNS -7.5 ps), hold +3.4, -0.5 and +5.4 ps at SS, FF and TT on run `r16` (run `r15c`: -34.0 ps, hold +2.8, +3.4 and +5.3 ps) | run `r16` post-tree repair |
| clock insertion at SS, core, host, net | under 350 ps | missed: 408.5, 429.6 and 484.4 ps at run `r16`'s tree stage on the default rule; 363.5, 353.6 and 380.9 ps on run `r15c`'s final layout (wide rule) | tree stage of run `r16`; own check on run `r15c` |
| clock skew at SS | within 80 ps | core 61.1 and host 59.9 ps, net missed at 123.8 ps at run `r16`'s tree stage (one leaf buffer on 51 fF and a clock gate clone behind a wire buffer); met on run `r15c`'s final layout (76.3, 51.7, 54.3 ps) | tree stage of run `r16`; own check on run `r15c` |
| starting utilization | 54% | 53.98% (300.510 x 214.650 um) | CI floorplan check |
| SLVT share of cells | at most 32% | 15.38% | own check on run `r15c` |
| hold-buffer share of cell area, hold closed | under 10% | open: 1.26% on run `r15c`'s layout from its detailed route, whose hold misses | own check on run `r15c` |
| lockup crossings | one per chain at most, DLLx1 | 3 in 8 chains | own check on run `r15c` |
| scan shift through every chain | all 8 | 8 of 8 | own check on run `r15c`'s final netlist |
| control outputs known after reset | 0 unknown | 0 of 15 | own check on run `r15c`'s final netlist |
| detailed routing | no violation | open: 65 after 15 iterations in run `r17`'s ECO routing, its final layout's (67 in its detailed route); met on run `r15c`'s ECO routing (0 after 15 iterations) and its routed repair (0 after 13) | runs `r17`, `r15c` |
| sign-off | SIGNOFF PASS | open: run `r17` (this commit's `make signoff`): 13 groups passed, LVS (7 shorts) and DRC (11 markers) failed, size open, timing groups not reported here; run `r15c` (RTL before the mend) in partial runs, as above | `make signoff` on run `r17`; signoff on run `r15c` |

## What is closed and what is open

Closed: the specification and interface, the review table ([doc/design_review.rst](doc/design_review.rst)), two
Murphi models with no errors on the design they describe ([doc/model_checking.rst](doc/model_checking.rst)), the
Python reference model, unit benches of every unit, the twelve top-level bench runs and the rate draws
([doc/testbench.rst](doc/testbench.rst)), coverage, the stream rate, the utilization and SLVT share, the lockup
crossings, the scan shift and reset simulations on run `r15c`'s netlist, the project's own sign-off scripts (`make
own-checks`, each seen to fail on a bad input by `make own-tests`), and CI with sign-off's lock, design, bench,
coverage and mutants groups and the flow's placement checks (a clean `.ci/run` under `env -i` with an empty HOME
passed on `550b25d` and on `93ccecc`, in 25 minutes each, and on `6d4568e` in 21 minutes with pyenv's `python3`
first on PATH, into which it installed pytest by pip).

Open:

* A layout of the mended RTL through sign-off, and a whole `make signoff` on this commit. Run `r17` reached its
  final layout here (65 routing violations, hold at TT -32.0 ps). At eight threads its chain took 21 minutes to
  placement, 47 minutes to the repaired trees, 45 minutes of global routing, 1 hour 47 minutes of detailed
  routing, 41 minutes of ECO sessions and 1 hour 42 minutes of the ECO's routing; the views follow, then sign-off, which took
  about five hours as one run on run `r1`'s layout and about two hours in partial runs side by side on run
  `r15c`'s. Every stage is keyed by the content of its inputs, so a
  surviving build folder resumes at the stage that changed.
* The cell ceiling: 151,524 logic cells, 1,524 over.
* Closure after routing. The ECO's routing reroutes the whole block after the sessions' hold repair, and on run
  `r15c` hold at FF then missed by 38.2 ps. The routed repair stage closes hold on the new wires but its hold cells
  cost setup (-154.5 ps at TT on run `r15c`), and it repairs no setup after its routing. The hold cells on the PDU
  FIFO's write data (three HB4xp67 at up to 260 ps each at SS) gave run `r15c`'s ECO layout its worst setup path.
* The clock trees miss 350 ps of insertion on every functional tree, by about 47 ps more on the default rule than
  on the wide rule (trial `t19`), and the net tree's skew reads 123.8 ps at run `r16`'s tree stage.
* The hold-buffer share, until measured on a layout whose hold passes.
* Two mutants survive, and neither changes an output ([doc/testbench.rst](doc/testbench.rst) gives the
  reasoning): an SRAM write clock inverted (28) and a pop that reloads the head of the list it empties (92).
* Weaknesses found by reasoning or probes and not yet tested: the rate moves sharply and not steadily with the
  sizes (22 instead of 24 assembler jobs put 29 of 72 draws below 99%) and with the core period (a draw at 98.77%
  at 0.889 ns gave 100% at 0.888 ns on the RTL before the mend), and the draws repeat some figures across seeds, so
  they cover fewer distinct cases than their count; only 1 us of host latency at the rated clocks was measured; the
  capsule still reads its SQE a second time and holds a job and a tracker entry for a host latency, which the sizes
  absorb; the walker's 16 reads stay nearly always in use on the specification's mix, so single microseconds still
  dip to about 90%; the list of PDUs in flight (40, the grant waiting at 36) rests on an observed peak of 31, not a
  proof; 4 KiB writes use about 6.8 of the 8 SQE buffers, and the workload's end gives an open command 3 us to show
  its slot busy; an R2T for a WAIT slot of a connection's earlier life that arrives after its enable is taken in the
  new life; a capsule whose PLEN reaches 2^24 wraps in the slot table's 24-bit sum (the ICD_SIZE range keeps every
  capsule below it); a domain reset may need each FIFO's read clock period to be at most 1.5 times its write clock
  period (1.41 for the PDU FIFO at the rated clocks), by a reading of the FIFOs' reset paths; a grant and a fill on
  the same slot meeting is covered by an assertion that only the unit benches run; the Murphi pipeline model keeps
  the earlier fill rule and was not run again (rumur is not installed); ABC's mapping moves by several hundred cells
  with one equivalent line of RTL; an access held through a reg reset is done twice against registers that kept
  their values, and a SLOT_RELEASE still waiting for the slot table at a reg reset could end the next access early
  (by reasoning); the core-reset sweep tries 8 moments per command code, all within 15 core cycles of reg_req; the
  shorter resets of the bench and a first register access right at reset release have not run at gate level; the
  floorplan's keep-out obstructions end 1 nm past the rows' edge (a floating-point ceiling in `flow/floorplan.py`).

## Using it

The tools are those installed on the machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and `signoff`, the machine's sign-off command, which the project needs
for its checks. The ASAP7 platform files are read where ORFS installs them ($FLOW_HOME). Only a run that ends in
SIGNOFF PASS counts as signed off.

The test command, which `.ci/run` calls after installing pytest for `python3` (by pip, or where pip may not
install into it, Debian's python3-pytest for the system Python, which then runs the tests):

    make ci

It runs the model's pytest tests (`PYTHON`, `python3` by default), `signoff run signoff/dervock_ntw.toml --only lock,design,bench,coverage,mutants`, and the flow
through global placement and scan stitching with its landing checks, the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed database. Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, scan flop swap, global placement, scan enable tree and chains, placement (build/flow) |
| `make 4_cts`, `5_1_grt`, `5_2_route`, `5_3_eco`, `5_4_repair`, `6_final` | clock trees and post-tree repair (hold at SS, FF and TT, a session each with SS loaded beside it, keeping setup at SS), global route, detailed route, the ECO on the routed layout (clock trees balanced again, slew, load, setup and hold repair in the same sessions, each on a SPEF extracted in a session of its own), slew and hold repair again on the ECO's routed layout with only the nets it touched routed again, fill and GDS from the database that `FINAL_INPUT` names (`5_3_eco`, the default, `5_4_repair` or `5_2_route`) |
| `make views` | the hand-off views: LEF, Liberty per corner (one session each, side by side), netlist, SPEF, SDC per mode |
| `make signoff` | the whole flow, then `signoff run signoff/dervock_ntw.toml` and the own checks |
| `make own-checks` | the project's own checks on the final layout (utilization, clock trees, hold-buffer and SLVT shares, lockup crossings, scan shift and reset X simulations) |
| `make own-tests` | each own check on its bad input, where it must fail |
| `make bench` | the testbench through signoff |
| `make unit-tests` | the unit benches of each area |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

Each flow stage saves a database under build/flow and reruns only when the content of its inputs changes.
