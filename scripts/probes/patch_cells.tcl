# The cells of a box (um) of a database: count by master, pin count, area
# share, and their nets' fan-out and half-perimeter (over 30 um counted).
# PROBE_DB=database PROBE_BOX="x0 y0 x1 y1" openroad -no_init -exit scripts/probes/patch_cells.tcl
set d [odb::dbDatabase_create]
odb::read_db $d $::env(PROBE_DB)
set block [[$d getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(PROBE_BOX) x0 y0 x1 y1
array unset cnt; set n 0; set pins 0; set area 0.0
set netc [dict create]
foreach inst [$block getInsts] {
  set b [$inst getBBox]
  set x [expr {[$b xMin]/double($dbu)}]; set y [expr {[$b yMin]/double($dbu)}]
  if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
    set m [[$inst getMaster] getName]
    if {[string match "*TAP*" $m] || [string match "*FILL*" $m] || [string match "*DECAP*" $m]} continue
    incr n
    set area [expr {$area + ([$b xMax]-[$b xMin])*([$b yMax]-[$b yMin])/double($dbu)/$dbu}]
    regsub {_ASAP7.*} $m {} m
    incr cnt($m)
    foreach it [$inst getITerms] { set net [$it getNet]; if {$net ne "NULL"} { incr pins; dict incr netc [$net getName] } }
    if {$n < 15} { puts "[$inst getName] $m [expr {[$b xMin]/double($dbu)}] [expr {[$b yMin]/double($dbu)}]" }
  }
}
puts "cells $n pins $pins area $area util [expr {$area/(($x1-$x0)*($y1-$y0))}]"
set l {}; foreach k [array names cnt] { lappend l [list $k $cnt($k)] }
puts [lsort -integer -decreasing -index 1 $l]
# nets: fanout and bbox
set big {}
dict for {nn c} $netc {
  set net [$block findNet $nn]
  set bb [$net getTermBBox]
  set fo [llength [$net getITerms]]
  lappend big [list $nn $c $fo [expr {([$bb xMax]-[$bb xMin])/double($dbu)}] [expr {([$bb yMax]-[$bb yMin])/double($dbu)}]]
}
puts "nets [llength $big]"
puts "by fanout: [lrange [lsort -integer -decreasing -index 2 $big] 0 15]"
set long 0; foreach e $big { if {[lindex $e 3]+[lindex $e 4] > 30} {incr long} }
puts "nets with hpwl>30um: $long"
