# Timing repair on the built trees: setup and hold at SS, then hold at FF and at
# TT, each with SS loaded beside it so that its hold cells leave setup at SS
# whole. Three corners in one session made hold repair too slow to finish at
# this size.

source [pwd]/flow/common.tcl
source $root/flow/settings/cts.tcl
source $root/flow/settings/cts_repair.tcl
source $root/flow/settings/place.tcl
set corner $::env(SESSION_CORNER)
# SS comes first, so that the repair's estimate of a hold cell's delay is SS's:
# with FF first, run r6's FF session put about 300 ps (at SS) of hold cells on
# paths with about 240 ps of setup slack
read_stage $flow_dir/$::env(SESSION_INPUT).odb [lrange [list SS $corner] 0 [expr {$corner ne "SS"}]]
set_wire_rc -clock {*}$cts_wire_rc

# The port budgets count from the built tree's mean arrival, so the SDC is read
# with the tree flagged as built and wires estimated
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
# The functional ports against scan_clk too, for hold repair in shift
read_sdc $root/constraints/flow_shift_ports.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $flow_dir/reports

# Cells placed before this session's repair, with their widths
set block [ord::get_db_block]
set widths [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set widths [$inst getName] [[$inst getMaster] getWidth]
  }
}
proc slack_summary {label} {
  global reports corner
  set channel [open $reports/4_cts_slack.txt a]
  puts $channel [format "%-3s %-14s setup_wns %9.1f setup_tns %12.1f hold_wns %8.1f hold_tns %10.1f" $corner $label \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
  close $channel
}
slack_summary before_repair

buffer_input_ports
buffer_shared_outputs

# Slew, load and fanout at SS first: the cloned clock gates left their enable
# nets with loads spread over the die
if {$corner eq "SS"} {
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  estimate_parasitics -placement
  slack_summary after_repair_design
}

# Setup at SS on the worst endpoints only, by sizing, the scan flops included
if {$corner eq "SS" && $cts_setup_passes > 0} {
  unset_dont_use [get_lib_cells $setup_sized_flops]
  repair_timing -setup -setup_margin $cts_setup_margin -max_passes $cts_setup_passes \
    -repair_tns $cts_setup_tns_pct -sequence $cts_setup_sequence
  set_dont_use $dont_use
  slack_summary after_setup
}

# Hold. Delay cells are freed for this step alone, and a hold cell must leave
# setup at SS within its margin. With one corner a session and setup violations
# allowed, run m0's FF session put 502 ps of hold cells on a path into the
# command context memory's write data, which then missed setup at SS by 347 ps.
unset_dont_use $hold_delay_cells
set_dont_use [get_lib_cells $hold_barred_buffers]
repair_hold_rounds $hold_rounds -hold_margin $hold_margin -max_passes $cts_hold_passes \
  -max_buffer_percent $hold_buffer_pct -setup_margin $hold_setup_margin
unset_dont_use [get_lib_cells $hold_barred_buffers]
set_dont_use $dont_use
set_dont_use $hold_delay_cells
slack_summary after_hold

# Hold buffers crowd some regions (17,109 at FF in run f1, where 21 flops of the
# capsule builder found no site within the default reach): those get a wider one
# Only the new cells and those resized to another width are legalized; the rest
# stay put. On run r8 the FF session's legalization, with every cell free,
# took setup at SS from -58.0 to -95.2 ps and hold at FF from +5.0 to -17.1 ps;
# with the placed cells held (trial on run r8's SS session database) it gave
# -57.4 and +0.9 ps.
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $widths $name] && [dict get $widths $name] == [[$inst getMaster] getWidth]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left $place_padding -right $place_padding
if {[catch {detailed_placement} message]} {
  puts "legalization again with a wider reach: $message"
  detailed_placement -max_displacement $wide_displacement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
slack_summary legalized
puts [exec cat $reports/4_cts_slack.txt]

save_stage $::env(SESSION_OUTPUT)
if {$::env(SESSION_OUTPUT) eq "4_cts"} {
  write_def $flow_dir/4_cts.def
}
