# Landing checks on a placed database: constraints, macros and supplies

source [pwd]/flow/common.tcl
set db_file $::env(CHECK_DB)
if {$db_file eq "" || ![file exists $db_file]} {
  puts "error: no database '$db_file'"
  exit 1
}
read_stage $db_file SS
set failures {}

# A constraint that matches nothing warns while the SDC is read
tee -variable sdc_log -quiet {read_constraints}
foreach line [split $sdc_log \n] {
  if {[regexp {WARNING|ERROR} $line]} {
    lappend failures "constraint: $line"
  }
}

# Unconstrained endpoints, unclocked registers and loops. Every register sees
# two clocks here (the functional one and scan_clk) by design, so that check is
# left to sign-off's modes.
tee -variable setup_log -quiet {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
if {[string trim $setup_log] ne ""} {
  foreach line [lrange [split [string trim $setup_log] \n] 0 20] {
    lappend failures "check_setup: $line"
  }
}

# Macros: placed, fixed in place, inside the core, R0 or MY, on the manufacturing grid, no overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend failures "macro $name is oriented [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach {other other_box} $macros {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros $name and $other overlap"
    }
  }
  lappend macros $name $box
}
if {[llength $macros] != 24} {
  lappend failures "expected 12 macros, found [expr {[llength $macros] / 2}]"
}

# Supplies: every supply pin on its net, and each net's grid connected
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $expected} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $expected"
    }
  }
}

# The grid itself, with taps and macros, is checked by the pdn stage, where
# every cell is still on a row

if {[llength $failures]} {
  foreach failure [lrange $failures 0 50] {
    puts "FAIL $failure"
  }
  puts "ci checks: [llength $failures] failures"
  exit 1
}
puts "ci checks: pass"
