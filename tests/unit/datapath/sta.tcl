# Setup check of a unit netlist at 888 ps, SS corner, 5% OCV, no wires (the kit's Liberty is in ps and fF)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach lib [list SIMPLE_RVT_SS_nldm_211120.lib.gz AO_RVT_SS_nldm_211120.lib.gz OA_RVT_SS_nldm_211120.lib.gz \
             INVBUF_RVT_SS_nldm_220122.lib.gz SEQ_RVT_SS_nldm_220123.lib] {
  read_liberty $lib_dir/asap7sc7p5t_$lib
}
read_verilog $::env(OUT)/netlist.v
link_design $::env(TOP)

create_clock -name core_clk -period 888 [get_ports clock]
set_clock_uncertainty -setup 27 [get_clocks core_clk]
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Neighbouring units drive from a register and capture into one, with a little logic either side.
set inputs [delete_from_list [all_inputs] [get_ports clock]]
set_input_delay 150 -clock core_clk $inputs
set_output_delay 300 -clock core_clk [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $inputs
set_load 4 [all_outputs]

if {[info exists ::env(QUIET)]} { return }
puts "REPORT register_to_register"
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format full -digits 1 -fields {fanout}
report_checks -path_delay max -from [all_registers -clock_pins] -to [all_registers -data_pins] -format end -group_path_count 6000 -endpoint_path_count 1 -digits 1
puts "REPORT input_paths"
report_checks -path_delay max -from $inputs -format end -group_path_count 10 -digits 1
puts "REPORT output_paths"
report_checks -path_delay max -to [all_outputs] -format end -group_path_count 10 -digits 1
puts "REPORT worst"
report_worst_slack -max -digits 1
report_tns -digits 1
