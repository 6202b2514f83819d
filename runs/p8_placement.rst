Run p8: ABC's delay target and input drive, and the seventh RTL round
=====================================================================

Run p7 placed the sixth round at -91 ps. Its worst 151 endpoints were the upper address bits of the granted reads
(``u_slot_table.record[94]`` to ``granted_reads[387]``, -91 ps), and the next groups were ``issue_slot`` (-54 ps),
the scheduler's ``decrement_group`` (-52 ps) and the slot memories' write data (-46 to -42 ps). The worst path
leaves a flop that drives 24 fF. (The record of run p7 gives the scheduler's ``read_select`` as the end of these
paths. Its report ends them at ``granted_reads``, and ``read_select`` appears only in the cross-clock group, with
106 ps of slack.)

::

    u_slot_table.record[94]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)   fanout 9   23.88 fF   303 ps slew   176.75 ps
    ...
    granted_reads[387]$_DFF_P_/D                                         arrival 915.18   slack -90.62

Synthesis
---------

Two faults kept ABC from timing the design as the flow asked. The core period never reached it: Yosys puts ``-D``
only into its own scripts, where it replaces ``{D}``, and sources a script file as it stands, so ``&nf``,
``upsize`` and ``dnsize`` ran without a target. The log shows the script sourced whole and no ``-D`` anywhere.
Second, ABC merges the Liberty files in the order given and drops a first file that holds only buffers and
inverters. The unsorted glob put the LVT INVBUF library first, so its 30 cells were missing from the mapping
library, and ABC never found the driver that the constraint file names:

::

    ABC: + read_constr -v /work/wt/p7/build/flow/abc.constr
    ABC: + source /opt/orfs/flow/scripts/abc_speed.script
    ABC: Cannot find the default PI driving cell (BUFx2_ASAP7_75t_L) in the library.

Without an input driver, ABC took every flop output as ideal and left the fanout of flops to repair_design,
which inserted 9,055 buffers into run p7's placement. Commit ``daa938b`` sorts the Liberty files by name (AO first),
passes the speed script inline with ``{D}`` after ``&nf``, ``upsize`` and ``dnsize``, and gives each build its own
Yosys temporary folder, since Yosys caches the merged library there under a key made of the file paths and
reuses it while it is newer than the files, so one worktree's merge could serve another's.

The two changes were first tried on the netlist that Yosys hands to ABC for run p7. With the Liberty order fixed,
ABC maps the same logic (149,541 logic cells either way) and adds 6,026 buffers. The delay target changes
nothing: with and without ``-D 888`` ABC gives 118,526 gates and reports 1,057 ps before sizing, because its
best delay lies above the target and the mapper then works to its best delay, as it did before. Run p8a placed
main's RTL (``0aedc22``) with this synthesis and nothing else. repair_design now inserts 2,679 buffers, and the
placement ends at -46 ps with TNS -2.25 ns, against -91 ps and -12.2 ns in run p7. The outline grows by 1.3% in
area, since the floorplan is sized from the synthesized cell area (24,548 instead of 24,112 um2).

The remaining losses in run p8a are carry and compare chains that ABC maps as ripples, because it recovers area
on every path shorter than its own critical delay: a 32-bit event counter in 15 OR cells (-45 ps), the window
adder of the scheduler (-46 ps), a 25-bit R2T sum (-37 ps).

RTL
---

Commits ``d3fea0f``, ``fa33eee``, ``bab786e``, ``063be2a``, ``75e5914`` and ``ebef52d`` answer the paths of runs
p7 to p8d.
No port sees a change, and the pipeline depth is the same.

* The issue's address adders take a private copy of the current block's address[23:0], and the borrow picks the
  carry out of bit 24 for both carries of the lower half ahead of time, so that carry selects last.
* A capsule's second read takes the rest address, which always held the same value, so the granted reads lose
  64 flops and the read sequencer reads ``rest_address``.
* The R2T's end is compared with DATA_LENGTH in the second cycle, so the accept, which selects every bit written
  back, starts from two flops.
* The scheduler reads a second registered copy of the pushed connection for its bypass checks, picks
  ``decrement_group`` from per-group flags, and gives the slot table its own copy of the issue valid for the
  choice of the 64 connection settings.
* The capsule and H2C counts carry byte by byte, with a flop per byte that says it is all ones.
* The scheduler looks up the pushed list's empty flag a cycle ahead, from the slot table's next push and the
  lists' next empty flags, and the 64 copies of the flag go.
* The slot table picks the setup record with eight registered copies of the choice, each for 48 bits, and sums
  the issue's address[63:24] + 1 and + 2 in the second cycle.
* The issue request's fields hold through a clock gate instead of an enable multiplexer.

Every copy, look-ahead and early sum is asserted equal to what it replaces. Run p8b placed the first two commits
with the new synthesis. The granted reads, the write data, the counters and the window adder no longer fail by
more than 27 ps there, but ``issue_slot`` fell to -68 ps, its bypass check starting at a list's empty flag that
drove a 24 fF wire (150 ps in the flop). Runs p8c, p8d and p8e placed the later commits in turn.

Results
-------

All runs are ``make place`` at three threads in this branch's own build folders. Failing endpoints are counted at
the end of the placement's sizing passes. Placed WNS and TNS are the functional mode's report
(``3_place_func.wns.txt``).

=====================================  =========  =========  =========  =========  =========  =========
figure (SS, ideal clocks, flow SDC)    p7         p8a        p8b        p8c        p8d        p8e
                                       ed4f129    daa938b    fa33eee    063be2a    75e5914    ebef52d
=====================================  =========  =========  =========  =========  =========  =========
logic cells at synthesis               149,541    149,541    149,879    148,511    149,387    148,883
flops                                  41,937     41,937     41,944     41,887     41,967     41,967
buffers at synthesis                   6,068      12,094     12,108     11,803     12,188     11,901
buffers from repair_design             9,055      2,679      2,638      2,757      2,858      2,815
WNS after repair_design                -418 ps    -510 ps    -611 ps    -512 ps    -589 ps    -512 ps
placed WNS                             -91 ps     -46 ps     -68 ps     -53 ps     -74 ps     -70 ps
placed TNS                             -12.2 ns   -2.25 ns   -1.24 ns   -6.41 ns   -0.85 ns   -9.53 ns
failing endpoints after sizing         399        168        145        487        80         455
placed standard-cell area (um2)        36,820     36,398     36,417     36,291     36,442     36,362
SLVT share, placed                     8.8%       10.0%      9.9%       10.3%      10.1%      10.4%
=====================================  =========  =========  =========  =========  =========  =========

Run p8c ends at -53 ps with TNS -6.41 ns and 487 failing endpoints, worse than run p8b although its RTL only
adds to p8b's. Its synthesis came out 1,368 logic cells smaller, with ABC's critical delay before sizing at
1,045 ps against 986 ps in run p8b. The mapper recovers area on every path shorter than that delay, so a small
change to the RTL moves the whole netlist, and paths that had passed came out as chains: the host port's AR FIFO
output (-45 ps at host_clk), the capsule builder's fetch index (-41 ps), the tracker's entry count (-43 ps). The
worst groups were the granted reads' high bits again, where the mapper had folded the carry select into the byte
increments, and the setup record's choice behind a chain of ten buffers from ``s2_kind[0]``:

::

    -52.65 u_slot_table.s3_issue_base[15]$_DFF_P_ -> granted_reads[197]$_DFF_P_
    -50.89 head_event[121]$_SDFF_PN0_ -> slot_busy[126]$_SDFFE_PP0P_
    -46.97 u_slot_table.s2_kind[0]$_SDFF_PP0_ -> u_slot_table.transfer[26]$_DFF_P_

Run p8d has the best TNS of the round, -0.85 ns over 80 endpoints, and every endpoint but eight lies within
-19 ps. Those eight are the issue request's slot, which the round-robin pick reaches through six cells, one of
them the enable multiplexer that holds the field while a request waits:

::

    -73.52 u_issue_scheduler.eligible_masked[27]$_SDFF_PP0_ -> issue_slot[7]$_SDFFE_PP0N_
    -18.54 u_slot_table.u_inline_a.memory -> u_slot_table.s3_high_two[39]$_DFF_P_
    -17.36 u_issue_scheduler.g_plan[37].length_value[0]$_DFF_P_ -> ...g_window[37].upper_same_lower_covers$_DFF_P_

Commit ``ebef52d`` loads the request's fields through a clock gate that is open while no request waits, which
takes the multiplexer out of that path, and was placed as run p8e. The issue slot left the worst list there, but
the run ends at -70 ps with TNS -9.53 ns over 455 endpoints. Its synthesis again came out smaller (148,883 logic
cells, ABC's critical delay 1,032 ps before sizing), and the worst paths are the R2T's compare after the memory
read, which this round moved into the second cycle, and the granted reads' address bits:

::

    -70.07 u_slot_table.u_inline_b.memory -> u_slot_table.s3_r2t_within$_DFF_P_
    -69.70 u_slot_table.s3_issue_base[13]$_DFF_P_ -> granted_reads[317]$_DFF_P_

No run of the round meets the goal of -45 ps. The best WNS is run p8a's -46 ps (main's RTL with the new
synthesis) and the best TNS run p8d's -0.85 ns. From p8b to p8e the RTL grew by a few changes each time, and
each time the mapper moved the whole netlist, by up to 1,368 logic cells and 8.7 ns of TNS, more than the
changes gained on their own paths. The next step is to bound the mapper's area recovery, for example by mapping
each unit on its own or by shortening the cone that sets its critical delay so that the delay target can take
effect, before more paths are reworked in the RTL.

What was run and what was not checked
-------------------------------------

The top-level bench passes on every commit above (19 of 19, stream rate 100%, a 4 KiB H2C PDU in 129 cycles), and
so do the unit benches of the slot table, scheduler and read sequencer, with assertions on, and of the register
file. Sign-off's mutant group passes on commit ``063be2a`` (``signoff run --only mutants``, 13 minutes): the
bench catches 28 of 30 mutants drawn over all modules and 18 of 20 in control logic, and 4 further draws were
proven equivalent. Survivors 1, 28 and 92 are the ones listed for the sixth round. Survivor 103 is new and lies
in this round's look-ahead: it inverts ``empty_value || (pop_here[c] && single[c])`` in the scheduler's next
empty flag. It has not been analysed yet and needs a better test. The mutants were not run on ``75e5914``.

No clock tree, routing or hold check was run on this round. ABC's delay target is passed now, but it has no
effect while ABC's own critical delay lies above the period, and a tighter target would need that delay brought
down first.

What the main line keeps
------------------------

The main line keeps the synthesis fix of ``daa938b`` and returns the RTL to the sixth round (the state of
``755bd16``), since no RTL commit of this round placed better than run p8a's -46 ps on the sixth round. The
seventh round's commits stay in the history for the next attempt, and mutant 103 goes with them. The sixth
round is also the RTL that run b3 routes.
