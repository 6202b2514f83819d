# Setup at SS on a tree-stage database with placement estimates, read as the
# post-tree repair reads it, and the delay that hold cells add to the worst
# paths. A probe for run records: it saves nothing.
#   FLOW_DIR=build/flow PROBE_DB=build/flow/4_cts.odb \
#     openroad -no_init -no_splash -threads 4 -exit scripts/probes/hold_cells_on_setup_paths.tcl
source [pwd]/flow/common.tcl
source $root/flow/settings/cts.tcl
set path_count [expr {[info exists ::env(PROBE_PATHS)] ? $::env(PROBE_PATHS) : 200}]
read_stage $::env(PROBE_DB) SS
set_wire_rc -clock {*}$cts_wire_rc
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
read_sdc $root/constraints/flow_shift_ports.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

puts [format "setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f" [worst_slack -max] \
  [total_negative_slack -max] [worst_slack -min]]

# Hold cells are the repair's hold* instances and the HB delay cells
proc hold_cell {pin_name} {
  set slash [string last / $pin_name]
  if {$slash < 0} {
    return 0
  }
  set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
  if {[string match hold* $inst_name]} {
    return 1
  }
  string match HB* [get_property [get_cells $inst_name] ref_name]
}

set paths [find_timing_paths -path_delay max -group_path_count $path_count -endpoint_path_count 1 \
  -unique_paths_to_endpoint]
if {[llength $paths] == 0} {
  error "no setup path found"
}
set with_hold 0
set hold_delay_total 0.0
foreach path $paths {
  set hold_delay 0.0
  set previous_arrival ""
  set previous_hold 0
  foreach point [get_property $path points] {
    set pin_name [get_full_name [get_property $point pin]]
    set arrival [get_property $point arrival]
    set is_hold [hold_cell $pin_name]
    # A hold cell's delay is the arrival step from its input to its output,
    # plus the wire into its input
    if {$previous_arrival ne "" && ($is_hold || $previous_hold)} {
      set hold_delay [expr {$hold_delay + $arrival - $previous_arrival}]
    }
    set previous_arrival $arrival
    set previous_hold $is_hold
  }
  if {$hold_delay > 0} {
    incr with_hold
  }
  set hold_delay_total [expr {$hold_delay_total + $hold_delay}]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "path %-70s slack_ps %8.1f hold_cells_ps %6.1f" $endpoint [get_property $path slack] $hold_delay]
}
puts [format "paths %d with_hold_cells %d mean_hold_cell_delay_ps %.1f" [llength $paths] $with_hold \
  [expr {$hold_delay_total / [llength $paths]}]]
