# Scan ports in functional mode

# scan_en and scan_in are static in functional operation and change only while
# the clocks are stopped, and scan_out is not sampled. The input and output
# delays start and end the paths, and the bounds below replace the clock relation.
set_input_delay -clock core_clk 0 $scan_inputs
set_output_delay -clock core_clk 0 $scan_outputs
# Static test inputs: bounded at the scan budget, without clock latency
set_max_delay -ignore_clock_latency 2000 -from $scan_inputs
# Static test inputs: no hold relation to the functional clocks
set_false_path -hold -from $scan_inputs
# Scan outputs are not sampled in functional operation: bounded at the scan budget
set_max_delay -ignore_clock_latency 2000 -to $scan_outputs
# Scan outputs are not sampled in functional operation: no hold requirement
set_false_path -hold -to $scan_outputs
