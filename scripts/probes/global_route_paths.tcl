# Setup at SS on a global-route database as the stage's repair sees it
# (layer RC scaled as flow/settings/route.tcl gives), routed again when its
# guides cannot be used: worst slack, TNS, 40 endpoints a group and 3 paths.
# FLOW_DIR=flow folder PROBE_DB=database openroad -no_init -exit scripts/probes/global_route_paths.tcl
source [pwd]/flow/common.tcl
source $root/flow/settings/cts.tcl
source $root/flow/settings/cts_repair.tcl
source $root/flow/settings/place.tcl
source $root/flow/settings/route.tcl
read_stage $::env(PROBE_DB) SS
set_wire_rc -clock {*}$cts_wire_rc
foreach {layer resistance capacitance} $grt_layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {estimate_parasitics -global_routing} err]} {
  puts "PROBE: no guides usable ($err); routing again"
  global_route -congestion_iterations 2 -allow_congestion
  estimate_parasitics -global_routing
}
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 40 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew input_pins} -digits 1
foreach g [sta::path_group_names] { puts "group $g" }
