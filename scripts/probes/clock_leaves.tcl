# Probe: where a routed core tree spends its skew. For each clock gate, the
# arrival at its tree driver, its CLK and GCLK pins and the earliest and latest
# of its registers; for each core leaf buffer, the memory clock pins on its net
# and the latest wire delay to its other loads. SS, nominal delays, with the
# given SPEF. Run from the project's root:
#   PROBE_DB=build/flow/6_final.odb PROBE_SPEF=build/views/dervock_ntw_SS.spef \
#   PROBE_OUT=/tmp/leaves openroad -no_init -no_splash -threads 2 -exit scripts/probes/clock_leaves.tcl
# Writes PROBE_OUT.gates.txt and PROBE_OUT.leaves.txt.

source [pwd]/flow/settings/platform.tcl
foreach lib [concat [cell_libs SS] $macro_libs] { read_liberty $lib }
read_db $::env(PROBE_DB)
read_sdc constraints/func.sdc
source $platform/setRC.tcl
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(PROBE_SPEF)
# Pin arrivals need a timed graph
worst_slack -max
set block [ord::get_db_block]
set out $::env(PROBE_OUT)

proc arrival {pin} {
  get_property [get_pins $pin] arrival_max_rise
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set channel [open $out.gates.txt w]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gate [$inst getName]
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  set low 1e9
  set high -1e9
  set count 0
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set value [arrival [pin_name $iterm]]
    if {$value eq ""} continue
    incr count
    set low [expr {min($low, $value)}]
    set high [expr {max($high, $value)}]
  }
  if {!$count} continue
  puts $channel [format "%-70s %-28s drv %7.1f clk %7.1f gclk %7.1f regs %3d lo %7.1f hi %7.1f" $gate \
    [[$driver getInst] getName] [arrival [pin_name $driver]] [arrival $gate/CLK] [arrival $gate/GCLK] $count $low $high]
}
close $channel

set channel [open $out.leaves.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clkbuf_leaf_*_core_clock $name]} continue
  set driven [arrival $name/Y]
  set memories 0
  set count 0
  set latest 0.0
  set worst ""
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    if {[[[$iterm getInst] getMaster] isBlock]} {
      incr memories
      continue
    }
    incr count
    set wire [expr {[arrival [pin_name $iterm]] - $driven}]
    if {$wire > $latest} {
      set latest $wire
      set worst [pin_name $iterm]
    }
  }
  puts $channel [format "%-32s sinks %3d sram %d drv_arr %7.1f max_wire %7.1f %s" $name $count $memories $driven $latest $worst]
}
close $channel
