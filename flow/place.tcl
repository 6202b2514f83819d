# Placement repair and legalization after the scan step

source [pwd]/flow/common.tcl
source $root/flow/settings/place.tcl
source $root/flow/settings/repair.tcl
read_stage $flow_dir/3_2_scan.odb SS
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
global_connect

estimate_parasitics -placement
report_worst_slack -max > $flow_dir/reports/3_place_before_repair.txt

repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
report_worst_slack -max > $flow_dir/reports/3_place_after_repair_design.txt

# Bounded, so that the stage ends while thousands of endpoints still fail
if {$setup_repair_passes > 0} {
  repair_timing -setup -setup_margin $setup_slack_margin -sequence $setup_repair_sequence \
    -repair_tns $setup_repair_tns_pct -max_passes $setup_repair_passes -max_buffer_percent $setup_buffer_pct
}

set_placement_padding -global -left $place_padding -right $place_padding
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
set reports $flow_dir/reports
report_worst_slack -max > $reports/3_place_wns.txt
report_tns > $reports/3_place_tns.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew} -format full > $reports/3_place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_electrical.txt
tee -file $reports/3_place_area.txt -quiet {report_design_area}

# Vt mix of the standard cells; the requirements allow at most 32% SLVT
set counts [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt] && ![[$inst getMaster] isEndCap]
      && ![string match TAPCELL* [[$inst getMaster] getName]]} {
    dict incr counts $vt
  }
}
set cells [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
set channel [open $reports/3_place_vt.txt w]
puts $channel [format "cells %d LVT %d RVT %d SLVT %d slvt_pct %.1f" $cells [dict get $counts L] [dict get $counts R] \
  [dict get $counts SL] [expr {100.0 * [dict get $counts SL] / $cells}]]
close $channel

save_stage 3_place
