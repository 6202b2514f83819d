# Functional mode

source constraints/clocks.sdc

# Functional mode: the four clock muxes select the functional clocks
set_case_analysis 0 [get_ports test_mode]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/host.sdc
source constraints/net.sdc
source constraints/reg.sdc
source constraints/test_func.sdc

# Reset ports: side budget against their own clock, bounded at its period
set reset_timing {
  core_rst_n core_clk 0 888
  host_rst_n host_clk 450 1000
  net_rst_n net_clk 500 1250
  reg_rst_n reg_clk 2750 5000
}
source constraints/resets.sdc

source constraints/crossings.sdc
