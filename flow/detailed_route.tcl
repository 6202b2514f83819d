# Detailed routing

source [pwd]/flow/common.tcl
source $root/flow/settings/route.tcl
source $root/flow/settings/detailed_route.tcl
read_stage $flow_dir/5_1_grt.odb SS
set reports $flow_dir/reports

if {![grt::have_routes]} {
  error "the database holds no global routes"
}

# The router takes its layer range from set_routing_layers, since its default reaches M9
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
detailed_route -output_drc $reports/5_2_route_drc.rpt \
  -droute_end_iter $droute_end_iteration -drc_report_iter_step 5 -verbose 1

# Repairs reroute their nets, so the check is repeated
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $reports/5_2_route_drc.rpt -droute_end_iter $droute_end_iteration \
    -verbose 1
}
check_antennas -report_file $reports/5_2_route_antennas.txt

save_stage 5_2_route
write_def $flow_dir/5_2_route.def
