# Global and detailed routing of the ECO's layout, in a session of its own
# after the last corner's session, then the routed layout's slack at TT on its
# extracted wires. The ECO sessions hold the extracted parasitics, the timing
# graph and the repair's state; trial x3's last session, which routed in the
# same process, reached 36.6 GB at a fifth of the router's first pass and was
# killed. Here the router works before any timing is loaded.

source [pwd]/flow/common.tcl
source $root/flow/settings/route.tcl
source $root/flow/settings/detailed_route.tcl
read_stage $flow_dir/5_3_eco_TT.odb TT
set reports $flow_dir/reports

# The router takes its layer range from set_routing_layers, since its default
# reaches M9
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# Every signal wire is destroyed and the block is routed again, globally and
# then in detail. Routing only the ECO's nets stopped with DRT-1231 (a pin
# without an access point) on pins whose nets the ECO had left routed: on run
# r9, three attempts from the sessions' database stopped at 60 to 80% of the
# first iteration on three such pins, one of them twice after its net's wires
# had been destroyed, with every cell within 3 um of it unchanged. Those first
# iterations reworked the whole die anyway (49,110 to 67,412 violations).
# The sessions' guides are not reused: their incremental global routes were
# made around the kept wires (a probe routing the 5,993 nets without wires
# that way read 1,960 overflow), and a detailed route of every net on those
# guides still had 10,422 violations after ten iterations. A fresh global route
# of the same database read 29 overflow.
set block [ord::get_db_block]
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "wires destroyed ahead of routing: $destroyed nets"
# The core trunk and H-tree are routed again on the default rule. On the tree
# stage's wide rule (double width and spacing on M4 to M7) run r15c's detailed
# route left 255 of its 309 violations as 'Rect Only' on those nets, on M4 and
# M5: the kit's M2 to M7 are rect-only layers, and a double-width wire meeting
# a default-width via or pin shape makes a notch that the router cannot remove.
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ruled
  }
}
puts "nets taken off their non-default rule: $ruled"
foreach {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
tee -file $reports/5_3_eco_grt.txt [list global_route -congestion_iterations $grt_congestion_iterations \
  -allow_congestion -verbose]
detailed_route -output_drc $reports/5_3_eco_drc.rpt -droute_end_iter $droute_end_iteration \
  -drc_report_iter_step 5 -verbose 1
global_connect
# Saved ahead of the extraction, which rewrites the wires it measures
save_stage 5_3_eco

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $flow_dir/5_3_eco_routed.spef
read_spef $flow_dir/5_3_eco_routed.spef
set ::clock_tree_built 1
read_constraints
read_sdc $root/constraints/flow_shift_ports.sdc
set_propagated_clock [all_clocks]
set channel [open $reports/5_3_eco_route_slack.txt w]
puts $channel [format "%-3s %-10s setup_wns %9.1f setup_tns %12.1f hold_wns %8.1f hold_tns %10.1f" TT \
  "after (extracted)" [worst_slack -max] [total_negative_slack -max] [worst_slack -min] \
  [total_negative_slack -min]]
close $channel
