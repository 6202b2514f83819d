# Probe: how far each clock tree buffer stands from its loads. For every tree
# buffer of the builder (clkbuf*), the Manhattan distance from the buffer to its
# loads' centroid, the half-perimeter of its loads and the number of register
# loads, one line a buffer, then the count over the tree stage's offset limit
# among the leaf buffers that drive registers. No timing is read. Run from the
# project's root with FLOW_DIR set and PROBE_DB naming the database:
#   FLOW_DIR=build/flow PROBE_DB=build/flow/4_1_cts.odb openroad -exit scripts/probes/clock_leaf_offsets.tcl
source [pwd]/flow/common.tcl
source $root/flow/settings/cts.tcl
read_db $::env(PROBE_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set leaves 0
set over 0
set worst 0.0
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]] || [[$inst getMaster] getName] ni $cts_buffers} continue
  set net [[$inst getFirstOutput] getNet]
  set xs {}
  set ys {}
  set registers 0
  set leaf 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master getName] in $cts_buffers} {
      set leaf 0
    }
    if {[$master isSequential] && ![string match ICG* [$master getName]]} {
      incr registers
    }
    lassign [$iterm getAvgXY] found x y
    lappend xs [expr {$x / $dbu}]
    lappend ys [expr {$y / $dbu}]
  }
  if {![llength $xs]} continue
  set cx [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set cy [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  set box [$inst getBBox]
  set bx [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set by [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set offset [expr {abs($bx - $cx) + abs($by - $cy)}]
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  puts [format "BUFFER %-44s leaf %d loads %3d registers %3d offset %6.1f span %6.1f" [$inst getName] $leaf \
    [llength $xs] $registers $offset $span]
  if {$leaf && $registers} {
    incr leaves
    if {$offset > $leaf_offset_limit} {
      incr over
    }
    set worst [expr {max($worst, $offset)}]
  }
}
if {!$leaves} {
  error "no leaf buffer with register loads in $::env(PROBE_DB)"
}
puts [format "PROBE leaf buffers with register loads %d, over %.1f um from their loads' centroid: %d, worst %.1f um" \
  $leaves $leaf_offset_limit $over $worst]
