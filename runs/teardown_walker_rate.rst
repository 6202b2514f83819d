Connection teardown, the shared segment walker, the stream rate and the R2T crossing
====================================================================================

Four defects were mended in the RTL and the constraints: a connection's earlier life that leaked
into its next one, one connection's descriptor fill that stopped the segment walker for every connection, a stream
rate short of 99% with 1 KiB blocks in lists over 1 us of host latency, and the R2T and AR crossings, whose output
registers sample an entry on the edge where the synchronized pointer first shows it. The bench cases were written
from the interface's and the specification's rules and run on the RTL before the mends (``5ed17ee``) and after
them (``a0af0d1``, and ``f752b2e`` for the crossings), with sign-off's bench (``signoff run --only design,bench``).

Connection teardown
-------------------

Cause: the job lists were cleared only by a reset or an abort, enable only zeroed the window, a release of a
CAPSULE slot only marked the request, and the capsule builder's head advance counted the capsules of both lives.
Fix (``a62daf4``, ``268015d``): a disable drops the SQEs that the builder holds for the connection and lets every
queued job leave without a PDU (its command FAILED, or freed if released); SLOT_RELEASE on a disabled connection
frees a slot in any state once its job has left and its descriptor read has landed; enable waits until the
connection's list is empty and its granted PDUs are in the PDU FIFO (a 32-entry list of granted connections in
the scheduler), and only then sets tail, fetch index, head and window to 0.

Cases (errors and controls runs, connections 46 and 47), before the fix::

    9566000: unexpected capsule of CID 3d0b on connection 46, expected none
    CONN_SQ_HEAD after the enable: register 01c reads 00000001, expected 00000000
    teardown: CAPSULE slot: slot 36 still busy 2 us after its release
    teardown: ACTIVE slot behind two capsules: slot 34 still busy 2 us after its release
    teardown: CID_WAIT after the reuse: register 0c0 reads 00000108, expected 00000000 under mask 00000100

After it both runs pass. The earlier SQE-error case of the errors run, which waited for the earlier life's
command to be sent after the enable, now expects it never to be sent.

Segment walker and stream rate
------------------------------

Cause of the hold: the slot table would not start a fill on a slot whose head plan was ready or granted, and the
walker hands its fills over one at a time from the head of its queue, so a plan that waited for window or for a
disabled connection held every later fill. Fix (``679081f``): the fill no longer waits for the plan; the
scheduler keeps the connection out of the grant while a fill for its head slot is offered.

Cause of the rate: the walker read a single descriptor where a pair would cross a 64-byte boundary, and the
assembler's 16 jobs were full 99% of the time once pairs were read. Fix (``188e5e9``): a pair at any 16-byte
position, and 20 assembler jobs.

=============================================================  ===========  ========  ==========
workload run: 32 connections, two 8 KiB writes each, 1 KiB      5ed17ee      679081f   a0af0d1
blocks in 128-byte lists at 0, 16, 32, 48 past 64 bytes,
every read after 1 us, 8000 net_clk cycles
=============================================================  ===========  ========  ==========
net_rate_pct                                                    95.14        97.15     100.00
=============================================================  ===========  ========  ==========

The lists run's window case (2a) failed before the fix with ``connection 53's write by list (CID 61cf) not
complete after 4 us`` and the disable case (2b) with ``CID 65d3 not complete after 4 us``; both pass after it.
The margin is thin: in a scratch harness (not committed) with reads answered after 1.05 us the rate was 98.84%,
after 1.1 us 96.61%, with the 16 walker reads and the 36 tracker entries both nearly always in use.

Crossings
---------

The AR and R2T FIFOs' output registers load their head entries in every read cycle, and the reader used the
sample taken on the edge where the second synchronizer stage first shows the entry, so the entry had one read
period plus the pointer's delay, less its clock gate's latency.

The first fix (``2a967e1``) kept the RTL and bounded the entry-to-output paths without clock latency at 400 ps
(R2T, read in core_clk) and 512 ps (AR, read in host_clk). Before placement the worst AR entry path read 407 ps
and the R2T 108 ps (OpenSTA on a synthesized netlist). The layouts showed that those bounds conflict with hold
in shift mode, where all four domains run on scan_clk: on run m0's tree the AR entry paths carried about 240 ps
of hold cells for shift-mode hold, and on run r6's the R2T entry paths about 300 ps, missing the 400 ps bound by
up to 142 ps (runs/r6_chain.rst).

The fix that stands (``f752b2e``) takes the capture one read cycle later: in the configuration with output
registers the synchronized write pointer passes one more read-clock flop before it shows an entry, so the entry
has two read periods less its gate's latency, and the entry paths are bounded with the pointers by the
clock-pair bound (888 ps). An R2T now raises host_axi_arvalid within 1 net_clk, 13 core_clk and 5 host_clk
cycles (12 and 4 before). The async FIFO unit bench (``tests/unit/ports/run.sh async_fifo``) models 80 ps of
gate latency, a 40 ps pointer path and the entry path at the bound that the constraints give (read from them),
400 words one at a time:

======================================================  ================  ================
RTL, entry path at 888 ps                               R2T run           AR run (160 ps skew)
======================================================  ================  ================
sample on the second stage's edge (``b778c7f``)         25 of 400 stale   33 of 400 stale
sample one read cycle later (``f752b2e``)               0 stale, PASS     0 stale, PASS
======================================================  ================  ================

With the first fix's bounds (400 and 512 ps) and the earlier RTL the same runs read no stale word, and with no
bound in the constraints they failed; the bench now fails when the constraints give no single bound for the
clock pair.

Unchecked
---------

The bench's twelve runs took 41 s together in sign-off on ``a0af0d1`` on a loaded machine, and 36.1 s on
``a112389``. Two mutants that the new bench first let survive were caught by moving review case R3 to connection
23 (103, a pop of a job list with jobs behind it) and by giving each run its own range of slots (4, slot 244's
descriptor-pending bit): 29 of 30 and 19 of 20 on ``c39b9a0``. The grant hold against a fill on the same slot is covered by an assertion in the unit benches
only, since sign-off builds the bench without assertions. An R2T for a WAIT slot of the earlier life that
arrives after an enable is still taken in the new life. The Murphi pipeline model keeps the earlier fill rule and
has not been run again.
