# The scheduler's window read: the cells in the fan-in of add_window and
# selected_window back to the flops (nets of up to 40 pins, buffers, flops and
# clock gates not entered), their centroid and their count per 10 um bin.
# PROBE_DB=database openroad -no_init -exit scripts/probes/window_read_cone.tcl
set d [odb::dbDatabase_create]
odb::read_db $d $::env(PROBE_DB)
set block [[$d getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set seen [dict create]
set cells {}
proc back {inst depth} {
  global seen cells
  if {$depth > 8} return
  foreach it [$inst getITerms] {
    set mt [$it getMTerm]
    if {[$mt getSigType] ne "SIGNAL" || [$mt getIoType] ne "INPUT"} continue
    set net [$it getNet]; if {$net eq "NULL"} continue
    if {[llength [$net getITerms]] > 40} continue
    foreach o [$net getITerms] {
      if {[[$o getMTerm] getIoType] eq "INPUT"} continue
      set oi [$o getInst]
      if {[dict exists $seen $oi]} continue
      dict set seen $oi 1
      set om [[$oi getMaster] getName]
      if {[string match "SDF*" $om] || [string match "DFF*" $om] || [string match "ICG*" $om] || [string match "BUF*" $om]} continue
      lappend cells $oi
      back $oi [expr {$depth+1}]
    }
  }
}
foreach inst [$block getInsts] {
  set n [$inst getName]
  if {[string match "u_issue_scheduler.add_window*" $n] || [string match "selected_window*" $n]} { back $inst 0 }
}
array unset bin
set sx 0; set sy 0
foreach c $cells {
  set b [$c getBBox]
  set x [expr {[$b xMin]/double($dbu)}]; set y [expr {[$b yMin]/double($dbu)}]
  set sx [expr {$sx+$x}]; set sy [expr {$sy+$y}]
  incr bin([expr {int($x/10)*10}],[expr {int($y/10)*10}])
}
set n [llength $cells]
puts "$::env(PROBE_DB): cone cells $n centroid [expr {$sx/$n}] [expr {$sy/$n}]"
set l {}; foreach k [array names bin] { lappend l [list $k $bin($k)] }
puts "top 10um bins: [lrange [lsort -integer -decreasing -index 1 $l] 0 11]"
puts "bins with >=100: [llength [lsearch -all -inline -regexp $l {\s([1-9][0-9][0-9])$}]]"
