# Scan shift mode

source constraints/scan_clock.sdc

# Shift mode: the four clock muxes select scan_clk
set_case_analysis 1 [get_ports test_mode]
# Shift mode: every scan flop and clock gate takes its test input
set_case_analysis 1 [get_ports scan_en]

source constraints/environment.sdc
source constraints/ports.sdc
source constraints/test_ports.sdc
source constraints/shift_ports.sdc

# Reset ports: driven by the tester on scan_clk, bounded at the scan budget
set reset_timing {
  core_rst_n scan_clk 2000 10000
  host_rst_n scan_clk 2000 10000
  net_rst_n scan_clk 2000 10000
  reg_rst_n scan_clk 2000 10000
}
source constraints/resets.sdc
