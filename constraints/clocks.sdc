# Functional clocks, mutually asynchronous, each from its own port

create_clock -name core_clk -period 888 [get_ports core_clk]
create_clock -name host_clk -period 1000 [get_ports host_clk]
create_clock -name net_clk -period 1250 [get_ports net_clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]

set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_clock_uncertainty -setup 30 [get_clocks host_clk]
set_clock_uncertainty -setup 37.5 [get_clocks net_clk]
set_clock_uncertainty -setup 150 [get_clocks reg_clk]
set_clock_uncertainty -hold 10 [get_clocks {core_clk host_clk net_clk reg_clk}]
