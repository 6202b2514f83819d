# Detailed routing of the ECO's new and rerouted nets, in a session of its own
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
# On a routed block the router can stop with DRT-1231 (a pin without an
# access point) on a net that the ECO did not touch ('signoff help closing'
# reports 40 hold buffers routed clean once those nets' wires were destroyed
# too). A failed attempt leaves its partial routing in the database: run r6's
# second attempt, in the same session, began with the first one's 37,852
# violations and reworked most of the block. So the net is listed, the session
# ends with status 3, and make starts again from the sessions' database with
# the wires of every listed net destroyed.
set block [ord::get_db_block]
set retry_list $flow_dir/5_3_eco_route_nets.txt
if {[file exists $retry_list]} {
  set channel [open $retry_list]
  set names [split [string trim [read $channel]] "\n"]
  close $channel
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "net $name of $retry_list not found"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "wires of $name destroyed ahead of routing"
  }
}
if {[catch {detailed_route -output_drc $reports/5_3_eco_drc.rpt \
    -droute_end_iter $droute_end_iteration -verbose 1} message]} {
  # The error's message is its code alone; the pin is named in the log line
  # before it, which make writes to the stage's log
  set channel [open $flow_dir/logs/5_3_eco_route.log]
  set log [read $channel]
  close $channel
  set found [regexp -all -inline {Pin (\S+)/(\S+) does not have access point} $log]
  if {![string match *DRT-1231* $message] || ![llength $found]} {
    error $message
  }
  lassign [lrange $found end-2 end] -> inst_name pin
  set net [[[$block findInst $inst_name] findITerm $pin] getNet]
  set channel [open $retry_list a]
  puts $channel [$net getName]
  close $channel
  puts "DRT-1231 on $inst_name/$pin: [$net getName] listed for the next attempt"
  exit 3
}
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
