# Probe: register clock-pin slew at TT on a database, with placement estimates,
# against the specification's 60 ps limit (sign-off judges it on extracted wires).
# PROBE_DB names the database; run with FLOW_DIR set, from the project's root.
# PROBE_SPEF, if set, names a SPEF of that database (a routed one's TT view),
# read in place of the estimates.
source [pwd]/flow/common.tcl
source $root/flow/settings/cts.tcl
read_stage $::env(PROBE_DB) TT
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
if {[info exists ::env(PROBE_SPEF)] && $::env(PROBE_SPEF) ne ""} {
  read_spef $::env(PROBE_SPEF)
  set source "SPEF $::env(PROBE_SPEF)"
} else {
  set_wire_rc -clock {*}$cts_wire_rc
  estimate_parasitics -placement
  set source "placement estimates"
}
set over 0
set total 0
set worst 0
set by {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [$pin instance]
  set cell [get_name [$inst liberty_cell]]
  if {![string match "*DFF*" $cell] && ![string match "SDF*" $cell]} continue
  set slew [get_property $pin slew_max]
  incr total
  set drv [lindex [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"] 0]
  set dcell [regsub {_ASAP7.*} [get_name [[$drv instance] liberty_cell]] {}]
  if {$slew > 60} {
    incr over
    dict incr by $dcell
  }
  if {$slew > $worst} { set worst $slew }
}
puts "PROBE register clock pins $total, over 60 ps at TT: $over, worst [format %.1f $worst] ps ($source)"
puts "PROBE over by driver: $by"
