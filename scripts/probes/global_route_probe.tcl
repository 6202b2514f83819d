# Global routing alone on a stage's database, with the flow's layer adjustments
# and congestion iterations, to judge a tree or placement before repair. A probe
# for run records, not a stage: it saves nothing.
#   FLOW_DIR=build/flow PROBE_DB=build/flow/4_1_cts.odb PROBE_OUT=/tmp/congestion.rpt \
#     openroad -no_init -no_splash -threads 3 -exit scripts/probes/global_route_probe.tcl
source [pwd]/flow/common.tcl
source $root/flow/settings/route.tcl
read_stage $::env(PROBE_DB) SS
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $grt_congestion_iterations \
  -congestion_report_file $::env(PROBE_OUT) -allow_congestion -verbose
