# Dervock-NTW

Dervock-NTW is the NVMe/TCP host write engine of one 200GbE port of a storage-offload adapter, built as one
hardened block (`dervock_ntw`) on ASAP7. It reads submission entries from host memory over a 256-bit AXI4 read
master, sends each as a CapsuleCmd PDU with a header digest, and sends the write data in the capsule or, after the
target's R2T, as H2CData PDUs with a CRC32C data digest, on a 256-bit stream to the adapter's TCP engine. The core
runs at 1.125 GHz, with the host (1.0 GHz), network (800 MHz) and register (200 MHz) clocks asynchronous to it,
and twelve SRAM macros. The specification is [doc/spec.rst](doc/spec.rst), the ports and registers are in
[doc/interface.rst](doc/interface.rst).

![Placed layout](runs/layout.png)

## Status

This repository holds the first full-size pass: specification, model-checked protocol and pipeline, full RTL,
testbench, constraints for both modes, and the flow through placement. Clock trees, routing, GDS and sign-off
come next. **The design is not signed off.** Bench figures below come from commit `36461ce`; synthesis and placement figures
from commit `a38a465` (run `p1`, [runs/p1_placement.rst](runs/p1_placement.rst)).

| target | limit | measured | from |
|---|---|---|---|
| synthesized cells (logic) | about 50,000 (locked ceiling 150,000) | 179,279 | flow synthesis, run `p1` |
| 4 KiB H2CData PDU through the assembler | at most 131 cycles | 130 | bench run `rate` (500 ns host latency) |
| PDU stream rate, 1 KiB blocks, 1 us latency | at least 99% | 99.02 (32 connections; 98.73 one commit earlier) | bench run `workload` |
| setup at SS, placed, ideal clocks, func | WNS within -45 ps | -1,492 ps after repair_design, 18,521 endpoints failing; open | run `p1` |
| starting utilization | 54% | 53.9% (303.5 x 216.8 um) | run `p1` floorplan |
| SLVT share of cells | at most 32% | 6.4% | flow synthesis |
| hold at SS/TT/FF, skew, insertion, IR drop, hold-buffer share | see the specification | not run yet | clock tree and routing stages |

Open items are listed in `signoff/pending` and `tb/pending`, with their figures.

## What is closed and what is open

Closed in this pass: the specification and its review table ([doc/design_review.rst](doc/design_review.rst)),
two Murphi models with no errors after seven fixes ([doc/model_checking.rst](doc/model_checking.rst)), the Python
reference model (31 pytest tests), unit benches of every unit, and nine of the ten top-level bench runs.

Open:

* The block is far above its estimated size: 179,279 logic cells against about 50,000. Most of it is per-connection
  state in flops (job lists, plans, windows, SQ indices) and the assembler's pipeline. The sign-off size check
  (1.5 times the locked 100,000) fails.
* The workload reaches 99% only with 32 connections, and only just (99.02%, and 98.73% one commit earlier). With
  16 connections it reaches 76% to 87%, because each connection advances one command at a time and a command waits
  one host latency for every two descriptors. Letting a job that waits for its descriptors yield the head of its
  connection's list is the intended fix. [runs/workload_rate.rst](runs/workload_rate.rst) has the measurements.
* Two bench runs fail and are listed in `signoff/pending`: the host reset run on the count of dropped R2Ts, and the
  review run on one idle cycle inside one H2CData PDU.
* Mutation testing and coverage are not run yet: the bench does not pass every run.
* Placement timing is far from closed (-1,492 ps after repair_design). The failing paths are RTL depth in the
  scheduler, builder and port logic, see [runs/p1_placement.rst](runs/p1_placement.rst).

## Using it

The tools are those installed on the machine: Yosys (with read_slang), OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3 with pytest, and `signoff`, the machine's sign-off command, which the project needs
for its checks. The ASAP7 platform files are read where ORFS installs them ($FLOW_HOME). Only a run that ends in
SIGNOFF PASS counts as signed off.

The test command, which `.ci/run` calls:

    make ci

It runs the model's pytest tests, `signoff run signoff/dervock_ntw.toml --only lock,design,bench`, and the flow
through global placement and scan stitching with its landing checks, the floorplan and scan check
(`scripts/check_floorplan.py`) and `signoff run --early` on the placed database. Other targets:

| target | what it does |
|---|---|
| `make place` | synthesis, floorplan, power grid, global placement, scan, placement (build/flow) |
| `make bench` | the testbench through signoff |
| `make unit-tests` | the unit benches of each area |
| `make model` | the Murphi models (needs the Debian package rumur; outside CI) |

Each flow stage saves a database under build/flow and reruns only when the content of its inputs changes.
