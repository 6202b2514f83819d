# The registers behind and ahead of a box's AND-OR cells (OA*, OR4, AO33),
# through up to six levels of logic, named with bit indices starred.
# PROBE_DB=database PROBE_BOX="x0 y0 x1 y1" openroad -no_init -exit scripts/probes/patch_registers.tcl
set d [odb::dbDatabase_create]
odb::read_db $d $::env(PROBE_DB)
set block [[$d getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(PROBE_BOX) x0 y0 x1 y1
set front {}
foreach inst [$block getInsts] {
  set b [$inst getBBox]
  set x [expr {[$b xMin]/double($dbu)}]; set y [expr {[$b yMin]/double($dbu)}]
  if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
    set m [[$inst getMaster] getName]
    if {[string match "OA*" $m] || [string match "OR4*" $m] || [string match "AO33*" $m]} { lappend front $inst }
  }
}
set seen [dict create]; set srcs [dict create]; set sinks [dict create]
proc trace {inst depth dir} {
  global seen srcs sinks
  if {$depth > 6} return
  foreach it [$inst getITerms] {
    set mt [$it getMTerm]
    if {[$mt getSigType] ne "SIGNAL"} continue
    set isin [expr {[$mt getIoType] eq "INPUT"}]
    if {$dir eq "back" && !$isin} continue
    if {$dir eq "fwd" && $isin} continue
    set net [$it getNet]; if {$net eq "NULL"} continue
    foreach o [$net getITerms] {
      if {$o eq $it} continue
      set oi [$o getInst]; set om [[$oi getMaster] getName]
      set oin [expr {[[$o getMTerm] getIoType] eq "INPUT"}]
      if {$dir eq "back" && $oin} continue
      if {$dir eq "fwd" && !$oin} continue
      if {[dict exists $seen $oi]} continue
      dict set seen $oi 1
      if {[string match "SDF*" $om] || [string match "DFF*" $om] || [string match "fake*" $om]} {
        set nm [$oi getName]; regsub -all {\[[0-9]+\]} $nm {[*]} nm; regsub -all {_[0-9]+_} $nm {_N_} nm
        if {$dir eq "back"} {dict incr srcs $nm} else {dict incr sinks $nm}
      } else { trace $oi [expr {$depth+1}] $dir }
    }
    foreach bt [$net getBTerms] { if {$dir eq "back"} {dict incr srcs "PORT:[$bt getName]"} else {dict incr sinks "PORT:[$bt getName]"} }
  }
}
foreach i $front { trace $i 0 back }
set l {}; dict for {k v} $srcs { lappend l [list $k $v] }
puts "sources: [lrange [lsort -integer -decreasing -index 1 $l] 0 25]"
set seen [dict create]
foreach i $front { trace $i 0 fwd }
set l {}; dict for {k v} $sinks { lappend l [list $k $v] }
puts "sinks: [lrange [lsort -integer -decreasing -index 1 $l] 0 25]"
