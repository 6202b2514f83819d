# Clock-domain crossings between the functional clocks

# Every crossing goes through a two-flop synchronizer, a Gray-pointer FIFO or a
# handshake whose data is held until the synchronized flag arrives. The clocks
# are asynchronous, so each direction is bounded at the smaller of the two
# periods, which keeps the Gray pointer skew under one period of either side.
# FIFO readers use a word no earlier than one read cycle after the synchronizer
# shows its entry, so a word's path under this bound still leaves a read period
# for the entry's clock gate latency and the skew of both trees.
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
