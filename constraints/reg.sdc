# Register port, reg_clk, west edge

set outside [at_mean_arrival reg_clk]
set_input_delay {*}$outside -max 2750 $reg_inputs
set_input_delay {*}$outside -min 0 $reg_inputs
set_output_delay {*}$outside -max 2750 $reg_outputs
set_output_delay {*}$outside -min 0 $reg_outputs
