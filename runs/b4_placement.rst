Run b4: placement with the synthesis fix, macro pins on tracks and repair margins
==================================================================================

Run b4 builds the sixth round's RTL (the RTL of ``755bd16``) from synthesis with the flow of commit ``9b8e8ba``:
the synthesis fix of ``daa938b`` (run p8), the macros placed with their pins on the M4 tracks (``6da97f0``), and
30% slew and 20% load margins on repair_design (``1000417``). ``make 5_1_grt`` ran at four threads beside run
b3's detailed routing, and this record covers placement.

Synthesis gives 161,635 cells, 149,541 of them logic cells, and 41,937 flops, the same as run p8a. The floorplan
sizes the outline from the synthesized area to 299.8 x 214.1 um (run b3: 296.0 x 211.4 um). Every macro's
signal pins lie on M4 tracks, with the macros at most 42 nm off the row grid.

repair_design inserted 6,531 buffers in 2,335 nets (run p8a, without margins: 2,679). The report after placement
(SS, ideal clocks, the functional constraints and the flow's alike):

===========================  ============  ============  ============
figure                       run p7        run p8a       run b4
===========================  ============  ============  ============
WNS                          -91 ps        -46 ps        -29 ps
TNS                          -12.2 ns      -2.25 ns      -1.09 ns
cell area                    not reported  36,398 um2    36,848 um2
SLVT share of cells          not reported  not reported  10.2%
===========================  ============  ============  ============

The worst paths are spread over the slot table and the scheduler:

::

    -28.71 u_slot_table.issue_data[1]$_DFF_P_ -> u_slot_table.s4_to_end0[22]$_DFF_P_
    -27.73 u_issue_scheduler.push_select[11]$_DFF_P_ -> issue_slot[6]$_SDFFE_PP0N_
    -27.58 u_issue_scheduler.add_forward[1]$_SDFF_PP0_ -> u_issue_scheduler.window_write[2]$_SDFFE_PP0P_

Placed setup is within 5% of the core period (-44 ps) for the first time. The margins cost 450 um2 of buffers
against run p8a, and part of the 17 ps gained over p8a may be placement noise, which is about 30 ps between
placements of similar netlists.

The electrical report lists 136 max-slew violations, up to 25 ns, on two constant nets: synthesis maps every
constant to one TIEHI and one TIELO, and the TIEHI drives 532 pins (2.7 pF) from the west edge to the landing
FIFO's write masks. Runs p7 and b3 had the same nets (168 violations). Commit ``29c8f6e`` gives every load its
own tie cell before global placement (668 tie cells in a probe on this run's database); run b4 itself was
placed before that change.
