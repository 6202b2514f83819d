# Clock-domain crossings between the functional clocks

# Every crossing goes through a two-flop synchronizer, a Gray-pointer FIFO or a
# handshake whose data is held until the synchronized flag arrives. The clocks
# are asynchronous, so each direction is bounded at the smaller of the two
# periods, which keeps the Gray pointer skew under one period of either side.
foreach {from to} {
  core_clk host_clk  host_clk core_clk
  core_clk net_clk   net_clk core_clk
  core_clk reg_clk   reg_clk core_clk
} {
  set bound [expr {min([get_property [get_clocks $from] period], [get_property [get_clocks $to] period])}]
  # Asynchronous crossing: bounded at the smaller period, without clock latency
  set_max_delay -ignore_clock_latency $bound -from [get_clocks $from] -to [get_clocks $to]
  # Asynchronous crossing: no hold relation between unrelated clocks
  set_false_path -hold -from [get_clocks $from] -to [get_clocks $to]
}

# The AR and R2T FIFOs load their head entries into output registers of the
# reading clock in every cycle, and the reader uses the sample taken on the edge
# where the write pointer's second synchronizer stage first shows the entry. The
# entry's data then has one read period plus the pointer's own delay, and it
# leaves later than the pointer by the latency of the entry's clock gate (75 to
# 90 ps for an ICGx4 over 24 registers in run g1). Their entry paths are held
# to the reader's period less 488 ps, which covers 90 ps of gate latency, 80 ps
# of skew in each tree and setup, with about 200 ps to spare. The Gray pointers
# keep the bound above.

# Host port, core_clk to host_clk
# AR FIFO entries sampled in the synchronizer's own host cycle: bounded at 1000 - 488 ps, without clock latency
set_max_delay -ignore_clock_latency 512 -from [get_cells u_host_port.ar_fifo.g_entry*.value*] \
  -to [get_cells {u_host_port.ar_fifo.g_output_register.even_data* u_host_port.ar_fifo.g_output_register.odd_data*}]

# Net port, net_clk to core_clk
# R2T FIFO entries sampled in the synchronizer's own core cycle: bounded at 888 - 488 ps, without clock latency
set_max_delay -ignore_clock_latency 400 -from [get_cells u_net_port.r2t_fifo.g_entry*.value*] \
  -to [get_cells {u_net_port.r2t_fifo.g_output_register.even_data* u_net_port.r2t_fifo.g_output_register.odd_data*}]
