# AXI4 read master and doorbell, host_clk, north edge

set outside [at_mean_arrival host_clk]
set_input_delay {*}$outside -max 450 $host_inputs
set_input_delay {*}$outside -min 0 $host_inputs
set_output_delay {*}$outside -max 450 $host_outputs
set_output_delay {*}$outside -min 0 $host_outputs
