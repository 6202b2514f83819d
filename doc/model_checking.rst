Model checking
==============

We check two Murphi models with rumur before the R2T intake and the issue scheduler are written. The message
model (``model/murphi/protocol.m``) follows a write from host software through the engine, the TCP engine and
the target, one atomic step per message or operation. The pipeline model (``model/murphi/pipeline.m``) follows
the core pipeline cycle by cycle: the slot record table with its one port, the job lists, the plans, the grant
and the window. ``make model`` runs both through ``model/murphi/run.sh``, which generates each checker with
rumur, compiles it with ``cc -O2 -mcx16``, runs it for at most five minutes on two threads and fails on any
error, time-out or missing ``No error found`` line. Build products go to ``build/model/``. The run is not part
of CI.

Sizes are in abstract units of bytes. Both models have two connections and two command slots.

=====================  ========================  ========================
size                   message model             pipeline model
=====================  ========================  ========================
MAXH2CDATA             2                         2
DATA_LENGTH            0 to 3                    2
data block             1                         1
ICD_SIZE               1                         no in-capsule data
header and digests     1 per PDU                 1 per PDU
window pool            3 (the minimum window)    3
commands per run       3 (one slot is reused)    2 (one per slot)
faults per run         1                         1 SLOT_RELEASE
=====================  ========================  ========================

The minimum window that the window credit section of :doc:`spec` requires is the larger of 1 + ICD_SIZE and
1 + MAXH2CDATA, so 3 units.

Message model
-------------

Software posts SQEs with any of five shapes (no data, one unit in the capsule, three units in one block, two or
three units in a list of one-unit blocks) on either connection, and reuses a slot with the same CID as soon as
it has the completion. The builder handles SQEs in order and waits on a slot that is not FREE. The walker reads
one or two descriptors at a time, with one read in flight per slot. The intake checks each R2T as the R2T intake
section of :doc:`spec` states. The scheduler grants the head job of a connection when its plan is ready and the
window covers its PLEN, and the TCP engine sends each PDU and returns its PLEN as credit. The target checks every
capsule and H2CData PDU, sends R2Ts in ascending order with one outstanding per command, and completes the
command when its data is in.

One fault of one kind is allowed per run: the target fails a command early (software then writes SLOT_RELEASE),
the target sends a bad R2T (zero length, or one unit past DATA_LENGTH), or a descriptor read returns an error
(software then aborts the command and writes SLOT_RELEASE).

The checks are assertions at the point where a message is taken:

* ownership: a capsule never names a CID that is open at the target, a slot is never freed with a job in a list
  or a descriptor read in flight, a slot is in at most one list, and a queued slot is never FREE or WAIT;
* data: each H2CData PDU has the CID and TTAG of the open R2T, DATAO equal to the bytes received so far, DATAL
  from 1 to MAXH2CDATA, LAST_PDU exactly on the PDU that ends the R2T, and none comes before its R2T; the
  in-capsule decision and the capsule length are right;
* window: window plus the PLEN of PDUs not yet sent equals the pool, and the window never exceeds it;
* bad R2Ts are never accepted;
* deadlock: every run ends with every slot FREE, every command completed or released, and every queue empty.

Every rule spends a budget or moves a command forward, so the state graph has no cycle. The checker is built
with stuck-state detection, and the drained end state has a rule that leaves it unchanged, so any other state
without a successor is reported as a deadlock.

Pipeline model
--------------

Each firing of ``core cycle`` is one core clock edge. Inputs (an SQE for the builder, an R2T, a descriptor read
returning, a SLOT_RELEASE write, a credit) arrive between edges. An R2T may arrive in any cycle in which the
intake holds none, which covers the RTL's intake, where an R2T behind an accepted one arrives a cycle later. The table arbiter starts at most one operation
per cycle in the order issue, R2T, fill, plan, setup, release. An operation reads the record in its first cycle
and writes it in its third. An operation on a slot waits while another on the same slot is in its second or
third cycle, and nothing starts while a writing operation is in its third cycle. Record data is never bypassed.
The intake's job enters its list in the cycle after the intake writes, and when the list is empty its plan takes
part in that cycle's grant. The grant picks round robin on a registered compare of window and PLEN and clears
the winner's ready bit in the same cycle. The RTL's eligibility register drops the winner one cycle later, when
the waiting issue request blocks every grant, and an RTL assertion checks that no grant follows a grant. The
window unit has a read, an add and a write step and takes one operation per cycle: the PLEN of the last cycle's grant, or else the held credit. A granted PLEN leaves the window
at the end of the third cycle after the grant, and the compare ignores a connection while its decrement is in any
step. The R2T operation looks at its connection's window in its first cycle, and the bypass into the grant uses
that look, which counts as not fitting while a decrement of the connection is under way.
The issue operation starts in the cycle after the grant and hands the first read to the tracker in its third
cycle, and the tracker writes the AR FIFO one cycle later.

The checks:

* credit: window plus granted bytes not yet returned plus credit in the FIFO, held or in the window unit, less
  the decrements still in the window unit, equals the pool, in every state;
* lost update: an operation never writes a record that another operation wrote after it read it;
* stale plan: a grant of an H2C PDU finds the slot ACTIVE, without a release request, with the plan's offset
  equal to the record's next offset;
* job lists: a slot is in at most one list, and no job enters a list twice;
* data: each issued H2C PDU starts at the target's received offset, lies inside its R2T and the known blocks,
  and carries at most MAXH2CDATA;
* window: a decrement never takes a window below zero, and a credit never takes it above the pool;
* R2T latency: an R2T that meets the conditions that the core pipeline section of :doc:`spec` states (empty
  list, full window as the R2T operation reads it, no other ready plan or waiting grant, first byte in a known
  block), and whose slot sees no SLOT_RELEASE, reaches the AR FIFO in exactly 8 cycles, counted from 0 in the
  cycle it leaves the R2T FIFO;
* deadlock: every run drains. The checker uses rumur's stuttering detection. A run that cannot drain ends in a
  state where every rule leaves the state unchanged, and the drained end state toggles a bit so that it is not
  reported.

Results
-------

Measured with ``model/murphi/run.sh`` on two threads, with the fixes below in both models.

==============================  ==========  ======  ==================
run                             states      time    result
==============================  ==========  ======  ==================
message model                   4,260,706   98 s    no error
pipeline model                  5,000,481   86 s    no error
message model, pool of 2 units  6,254       < 1 s   deadlock, expected
pipeline model, bypass takes a  520,914     16 s    grant beyond the
stale window                                        pool, expected
pipeline model, compare does    5,000,481   170 s   no error
not wait for the decrement
==============================  ==========  ======  ==================

The last three runs are negative checks and are not part of ``make model``. With a pool one unit below the
minimum window, a two-unit H2C PDU (PLEN 3) is never granted and its command never completes, which shows that
the minimum window is needed and, with the first run, that it is enough at these sizes. To repeat it, change
``WINDOW_POOL`` to 2 in a copy of ``protocol.m`` and run rumur on the copy with ``--deadlock-detection stuck``.
The last two runs each take one guard of the window pipeline out of a copy of ``pipeline.m`` and ran on one
thread. Without the stale mark on the R2T operation's window, a bypass grant takes a PLEN that the window no
longer holds, and the checker stops on the out-of-range count of granted bytes. Without the compare's wait for a
pending decrement, nothing changes, because a connection's next plan is ready at the earliest at the edge that
writes its decrement (the end of the third cycle after the grant), and the compare first sees that plan one cycle
later. The RTL, where the next plan comes two cycles later still, keeps the wait so that eligibility does not rest
on that distance.

Counterexamples and fixes
-------------------------

Each fault below was found by a model, fixed in the model as described, and the models were run again until
clean. Each row is also a directed test for the testbench.

.. list-table::
   :header-rows: 1
   :widths: 4 32 32 32

   * - id
     - fault found
     - fix
     - directed test and expected outcome
   * - M1
     - A descriptor read error puts a slot in FAILED while its capsule job is queued. SLOT_RELEASE frees the slot at once, so a new SQE sets the slot up again and the slot has two jobs in the lists.
     - A FAILED slot whose job is still in a list keeps its release request and is freed when the job reaches the head. The job of a FAILED slot leaves the list at the head without a PDU.
     - Window of connection 0 held at zero. Slot 0: capsule job without data. Slot 1: list write with DATA_LENGTH above ICD_SIZE behind it on connection 0, whose descriptor read returns DECERR. Write SLOT_RELEASE(1), post a new SQE with CID 1, then give credit. Expected: SLOT_BUSY[1] stays set until the failed job reaches the head, no capsule leaves for the failed command, and the new command's capsule leaves once.
   * - M2
     - SLOT_RELEASE of a WAIT slot with a walker read in flight frees it. The slot is set up for a new command, and the old read fills the new command's blocks.
     - A slot with a descriptor read in flight is freed when the read returns. Until then its release request stays set, and an R2T for a slot with a release request is dropped.
     - List write, walker descriptor read held for 2 us. The target fails the command with no R2T. Write SLOT_RELEASE and post a new SQE with the same CID and another list. Expected: SLOT_BUSY stays set until the old read returns, and the new command's H2C data comes only from its own buffers.
   * - M3
     - The target sends an R2T and then fails the command. The slot is released and set up again with the same CID before the R2T reaches the intake, so the stale R2T is taken for the new command and H2C data leaves before the target asked for it. A CID[15:8] change on reuse only moves the fault to the next wrap. The same happens after a normal completion with a bad R2T still queued.
     - The builder sets up a slot only when the core side of the R2T FIFO is empty, and the TCP engine passes an R2T to the engine before it passes any later PDU of the connection to host software. (The model lets setup wait until no R2T for the slot is between target and intake.)
     - Target sends an R2T (CID 5, TTAG 1, offset 0) for a command and then fails it. Software releases slot 5 and posts a new SQE with CID 5 on the same connection. Sweep the arrival of the R2T at net_r2t over the cycles around the new setup. Expected: the stale R2T is dropped and counted in BAD_R2T_COUNT, no H2C PDU with TTAG 1 leaves, and the new command completes on its own R2T.
   * - M4
     - SLOT_RELEASE arrives while the head plan of its ACTIVE slot is ready. The next grant sends one more H2C PDU after the release.
     - The release operation clears the ready bit of its slot's head plan, and the plan operation then frees the slot. A PDU granted before the release is written is still sent.
     - R2T for three MAXH2CDATA PDUs, window for one PDU. After the first PDU is issued, write SLOT_RELEASE, then give credit. Expected: no H2C PDU of the slot is granted after the release operation, and SLOT_BUSY clears.
   * - M5
     - A descriptor read of the same slot returns in cycle 1 to 3 of an R2T. Its fill operation starts in the grant cycle, the issue operation waits two cycles, and the R2T reaches the AR FIFO in 10 cycles.
     - A fill starts only in the second cycle of its offer, and the scheduler keeps a connection out of the grant while a fill for its head slot is offered, so no grant of the slot comes in the fill's first two cycles. The 8-cycle bound also assumes no SLOT_RELEASE of the slot while the R2T is in flight.
     - List write with 1 KiB blocks, R2T within the known blocks. Return the slot's next descriptor read 1, 2 and 3 cycles after the R2T leaves the R2T FIFO. Expected: the first read enters the AR FIFO in cycle 7 in each case.
   * - M6
     - An R2T starts in the current block and runs past it while the next block is not known yet. The plan waits for the walker for a host latency, so the 8-cycle bound fails although the R2T offset is in the current block.
     - An H2C plan is ready once its first byte lies in a known block, and its data ends at the end of the last known block. An H2C PDU therefore ends at MAXH2CDATA, at the end of the R2T or at the end of the known blocks.
     - List write with 1 KiB blocks. Hold the walker's read of the next block for 2 us. R2T at offset 512 for 4096 bytes. Expected: the first read enters the AR FIFO in cycle 7, the first PDU carries 512 bytes without LAST_PDU, and the rest follows once the block is known.
   * - M7
     - A SLOT_RELEASE write still in the register path is overtaken by the slot's next SQE. The release then hits the new command, frees it at its capsule, and the new command hangs.
     - SLOT_RELEASE is acknowledged only after its release operation has read the slot, and software posts the slot's next SQE only after that acknowledge.
     - Let the last PDU of slot 3 free the slot while SLOT_RELEASE(3) is in flight, and ring the doorbell of a new SQE with CID 3 right after reg_ack. Expected: the new command is not released, its R2T is accepted and all its data leaves.

Decisions the models make
-------------------------

The specification leaves these open, and both models take the choice below.

* The job of a FAILED slot leaves its list at the head without a PDU, also a capsule job. The specification
  later chose to issue the capsule job of a FAILED slot without data, so that every SQE becomes a capsule and
  the SQ head moves on. The message model was not run again with that choice; slot ownership is the same in both,
  because the slot stays FAILED until its job has left the list.
* The table arbiter passes over a request that is stalled on its slot and starts the next one in priority.
* At most one grant waits for its issue operation, and no connection is granted while one waits.
* The bypass into the grant applies only when the list was empty at the start of the cycle. A job that joins a
  list emptied in the same cycle waits for a plan operation.
* A fill operation that adds blocks to a head job whose plan waits for them makes the scheduler plan that job
  again.
* The target sends the R2Ts of a command in ascending, contiguous order, one at a time. An R2T below the current
  block is dropped, as the R2T intake section of :doc:`spec` states, and such a target would leave the command hanging.
* Software uses the same CID each time it reuses a slot, the worst case for stale R2Ts.

What the models leave out
-------------------------

The pipeline model follows the window unit step by step, but it applies an operation to the window in its write
step as a whole, which is what the RTL's forwarding between the steps gives. The forwarding itself, the
saturation of a credit and the byte arithmetic are left to the unit bench (window test and mix). The scheduler's
copy of the slot after each head is not in the model either. The RTL asserts at every pop that the copy equals
the next table's entry, and the unit bench runs with those assertions.

The pipeline model holds a fill while its slot's head plan is ready or granted. The RTL instead starts a fill in
the second cycle of its offer and keeps the connection of the slot out of the grant while the fill is offered,
so that a plan that is never granted holds back no fill. The models were not run again for this rule. The unit
bench's M5 case and an RTL assertion that no issue request waits for a fill of its slot cover it.

When the window unit's three steps and the registered compare went into the pipeline model, the model at
DATA_LENGTH 3 ran past five minutes (more than 20 million states in 15 minutes on one thread), so it was cut to
DATA_LENGTH 2. An R2T then carries at most MAXH2CDATA, so the pipeline model no longer splits an R2T at MAXH2CDATA.
It still splits one at the end of the known blocks (M6), and the message model covers the split at MAXH2CDATA.

Three later timing changes of the RTL are not in the pipeline model, and the models were not run again for them.
The arbiter holds an R2T operation back while the issue request waits on its slot, and a plan operation while the
issue or R2T request waits. The eligibility joins a compare that is registered a cycle earlier and waits one more
cycle after a new PLEN or a lowered window. The plan pick works from the open heads of the cycle before. Each only
delays an operation or a grant that the model makes at once, and none holds a request for more than two cycles,
so the safety checks keep their meaning. The R2T latency check keeps its conditions, since none of the three
delays lies on that path when no other grant or request waits.

Neither model covers the resets of one domain, which are left to the testbench. Neither has connection enable
and disable either. The zeroing of a window on an enable and the drop of a credit for a disabled connection are
left to the unit bench (enable test) and the testbench, and no run checks the bypass that is closed after an
enable. The drop of a disabled connection's SQEs and jobs and the enable's wait for them are left to the unit
benches and the testbench too. Earlier versions of the message model with a fault budget per kind, unbounded slot
reuse and a separate credit step ran past five minutes, and were cut down to the sizes above.
The message model also leaves out the SQ ring and head, doorbells, capsules whose in-capsule data spans more than
two blocks, host data read errors, the assembler and digests, and the timing of the credit FIFO (a credit is
added to the window when the TCP engine sends the PDU). It allows one fault per run and three commands.

The pipeline model leaves out the FAILED state and SGL errors, in-capsule data, slot reuse, the read tracker's
entries (a free entry is always there) and the AR FIFO's back-pressure. Every command has DATA_LENGTH 2, a credit
arrives straight in the scheduler's holding register without the credit FIFO's crossing, and the number of
descriptors a fill adds is taken when the fill starts. The deadlock check relies on every non-draining run ending
in a single unchanged state, which holds here because budgets are finite and the round-robin pointer moves only on
a grant.

Both models abstract bytes to units, so they check the rules of the specification, not its byte arithmetic
(PDO, padding, 4 KiB splits), which the testbench covers.
