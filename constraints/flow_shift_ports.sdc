# Implementation flow, once the trees are built: the functional ports against
# scan_clk as well, as shift mode times them (constraints/shift_ports.sdc)

# A scan flop's D pin has a hold check in shift too, since the Liberty's hold
# arc on D is unconditioned, and shift mode counts a functional input's budget
# from a register near the mean of all scan-clocked registers. In run r1's
# routed layout the host tree came about 180 ps after that register, and 781
# endpoints behind host inputs missed hold in shift at SS, by -137.9 ps at
# worst. The flow's own constraints time these inputs against their functional
# clocks only, which scan_clk excludes, so hold repair did not see them.
# Placement reads no hold, so its stages leave this file out.

source constraints/ports.sdc

set outside [at_mean_arrival scan_clk]
set functional_inputs [concat $host_inputs $net_inputs $reg_inputs]
set functional_outputs [concat $host_outputs $net_outputs $reg_outputs]
set_input_delay {*}$outside -add_delay -max 2000 $functional_inputs
set_input_delay {*}$outside -add_delay -min 0 $functional_inputs
set_output_delay {*}$outside -add_delay -max 2000 $functional_outputs
set_output_delay {*}$outside -add_delay -min 0 $functional_outputs
