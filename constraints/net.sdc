# PDU stream, window credits and R2T headers, net_clk, east edge

set outside [at_mean_arrival net_clk]
set_input_delay {*}$outside -max 500 $net_inputs
set_input_delay {*}$outside -min 0 $net_inputs
set_output_delay {*}$outside -max 500 $net_outputs
set_output_delay {*}$outside -min 0 $net_outputs
