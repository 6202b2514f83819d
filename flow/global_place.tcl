# Global placement

source [pwd]/flow/common.tcl
source $root/flow/settings/place.tcl
source $root/flow/settings/cts.tcl
read_stage $flow_dir/2_3_scan_swap.odb SS
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# One tie cell for each load. Synthesis leaves one TIEHI for the whole design,
# whose 532 loads read 25 ns of slew after placement in run b4.
repair_tie_fanout -separation 5 [join $tie_high /]
repair_tie_fanout -separation 5 [join $tie_low /]

# Partial blockages over the channels between the slot memories on the south
# edge, for global placement (detailed placement and repair ignore soft ones).
# Over a memory only M6 runs east and west, and in run r8 the placer drew 1,618
# of the scheduler's cells between them, whose nets then overflowed global
# routing 20,463 times there (M4 and M6). At 45% the channels held 20% cells
# and none of the scheduler's (trial on run r8's scan swap database).
set block [ord::get_db_block]
set core_bottom [[$block getCoreArea] yMin]
set south_row {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMin] - $core_bottom < [$block getDbUnitsPerMicron]} {
    lappend south_row [list [$box xMin] [$box xMax] [$box yMax]]
  }
}
set south_row [lsort -integer -index 0 $south_row]
if {[llength $south_row] < 2} {
  error "expected a row of memories on the south edge, found [llength $south_row]"
}
foreach left [lrange $south_row 0 end-1] right [lrange $south_row 1 end] {
  set channel [odb::dbBlockage_create $block [lindex $left 1] $core_bottom [lindex $right 0] \
    [expr {min([lindex $left 2], [lindex $right 2])}]]
  $channel setSoft
  $channel setMaxDensity $south_channel_density
}

# A partial blockage over the south-east strip, for global placement. The
# scheduler's window read (one-hot read_select over the 64 connections' windows
# of 24 bits, an AND-OR of some 1,000 cells) draws nets from the whole scheduler,
# and the placer's congestion estimate, which spreads each net over its box,
# does not see the spot it makes. In run r14 it packed into x 220 to 230 um,
# y 10 to 25 um against the south edge: 542 cells, 653 of their 1,387 nets over
# 30 um of half-perimeter, and 1,700 of the detailed route's 2,105 violations.
# Held to the strip's density, the read moved north into open core, and the
# stage's global route of run r15c had no overflow (runs/r15_window_read.rst).
set window_strip [odb::dbBlockage_create $block [expr {$window_strip_x * [$block getDbUnitsPerMicron]}] \
  $core_bottom [[$block getCoreArea] xMax] \
  [expr {$window_strip_top * [$block getDbUnitsPerMicron]}]]
$window_strip setSoft
$window_strip setMaxDensity $window_strip_density

# Timing-driven mode is off: at 190,000 cells its rebuffering pass needed about an hour per overflow point
# (17,900 of 179,584 pins in six minutes). Placement repairs timing after the scan step instead.
global_placement -routability_driven -density $place_density \
  -pad_left $global_place_padding -pad_right $global_place_padding

# Clock gates cloned over their registers here rather than after placement,
# then placed again, so that the clones get room. Run r10's tree stage put 599
# clones of the scheduler's next gates into a south-edge strip of 75 by 25 um,
# filled to 64% by placement, and global routing overflowed there by 2,190
# against 3 on the placement alone.
set dbu [$block getDbUnitsPerMicron]
source $root/flow/clock_gates.tcl
clone_clock_gates

# Incremental placement starts from the placed cells and takes the unplaced
# ones in, so the clones are left unplaced for it
foreach inst [$block getInsts] {
  if {[string match *_clone* [$inst getName]] && [[$inst getMaster] getName] eq $clock_gate_master} {
    $inst setPlacementStatus NONE
  }
}
global_placement -incremental -routability_driven -density $place_density \
  -pad_left $global_place_padding -pad_right $global_place_padding

save_stage 3_1_global_place
