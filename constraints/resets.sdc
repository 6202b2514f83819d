# Reset ports, asynchronous, each feeding the reset synchronizer of its domain

# reset_timing lists port, clock, input delay and bound, set by the mode. The
# input delay starts the path from the port's own side, and the bound and the
# hold exception below replace the clock relation.
foreach {port clock budget bound} $reset_timing {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max $budget [get_ports $port]
  set_input_delay {*}$outside -min 0 [get_ports $port]
  # Asynchronous reset into a two-flop synchronizer: bounded, without clock latency
  set_max_delay -ignore_clock_latency $bound -from [get_ports $port]
  # Asynchronous reset into a two-flop synchronizer: no hold relation to any clock
  set_false_path -hold -from [get_ports $port]
}
