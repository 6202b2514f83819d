# Functional ports in shift mode, driven and sampled by the tester on scan_clk

set outside [at_mean_arrival scan_clk]
set functional_inputs [concat $host_inputs $net_inputs $reg_inputs]
set functional_outputs [concat $host_outputs $net_outputs $reg_outputs]
set_input_delay {*}$outside -max 2000 $functional_inputs
set_input_delay {*}$outside -min 0 $functional_inputs
set_output_delay {*}$outside -max 2000 $functional_outputs
set_output_delay {*}$outside -min 0 $functional_outputs
