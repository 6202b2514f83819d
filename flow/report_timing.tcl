# Timing of one sign-off mode on a stage's database, at SS with ideal clocks

source [pwd]/flow/common.tcl
set mode $::env(REPORT_MODE)
set stage $::env(REPORT_STAGE)
read_stage $flow_dir/$stage.odb SS
read_sdc $root/constraints/$mode.sdc
estimate_parasitics -placement

set report $flow_dir/reports/${stage}_${mode}
report_worst_slack -max > $report.wns.txt
report_worst_slack -min >> $report.wns.txt
report_tns >> $report.wns.txt
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -unique_paths_to_endpoint \
  -fields {fanout capacitance slew input_pin} -format full > $report.paths.txt
