# Pins of nets over 30 um of half-perimeter (2 to 60 pins) per 10 um bin of
# their cells: where long nets converge.
# PROBE_DB=database openroad -no_init -exit scripts/probes/long_net_pins.tcl
set d [odb::dbDatabase_create]
odb::read_db $d $::env(PROBE_DB)
set block [[$d getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
array unset bin
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set its [$net getITerms]
  if {[llength $its] < 2 || [llength $its] > 60} continue
  set bb [$net getTermBBox]
  if {([$bb xMax]-[$bb xMin]+[$bb yMax]-[$bb yMin]) < 30*$dbu} continue
  foreach it $its {
    set b [[$it getInst] getBBox]
    incr bin([expr {int([$b xMin]/$dbu/10)*10}],[expr {int([$b yMin]/$dbu/10)*10}])
  }
}
set l {}; foreach k [array names bin] { lappend l [list $k $bin($k)] }
set l [lsort -integer -decreasing -index 1 $l]
puts "$::env(PROBE_DB): long-net pins top bins [lrange $l 0 7]"
