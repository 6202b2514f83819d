# Implementation flow: functional and shift timing in one session

# test_mode and scan_en stay free here, so that repair sees every shift path,
# gated registers included. Sign-off times each mode with its case analysis.

source constraints/clocks.sdc
source constraints/scan_clock.sdc

# scan_clk and the functional clocks meet only at the clock muxes, and never run together
set_clock_groups -physically_exclusive -group [get_clocks scan_clk] -group [get_clocks {core_clk host_clk net_clk reg_clk}]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/host.sdc
source constraints/net.sdc
source constraints/reg.sdc
source constraints/test_ports.sdc

# Reset ports: side budget against their own clock, bounded at its period
set reset_timing {
  core_rst_n core_clk 0 888
  host_rst_n host_clk 450 1000
  net_rst_n net_clk 500 1250
  reg_rst_n reg_clk 2750 5000
}
source constraints/resets.sdc

source constraints/crossings.sdc
