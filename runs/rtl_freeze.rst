RTL freeze
==========

The RTL is frozen at the sixth timing round, as it stands since commit ``37a376f`` (the same RTL as ``755bd16``,
READ_TRACKER_DEPTH 36). It synthesizes to 149,541 logic cells and 41,937 flops, places at -29 ps in run b4, and
run b3 took it through routing, gate-level simulation and sign-off's functional checks. A later RTL change needs
a reason from a report, a review finding or a failing test, named in its commit message and in the run record
that measures it.
