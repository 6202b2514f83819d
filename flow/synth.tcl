# Synthesis: SystemVerilog to ASAP7 cells at SS, macros as black boxes

yosys -import
set root [pwd]
source $root/flow/settings/platform.tcl
source $root/flow/settings/synth.tcl

set out_dir $::env(FLOW_DIR)
set top $::env(DESIGN_TOP)
set rtl_files $::env(RTL_FILES)

# Liberty, unpacked once by make, LVT first. ABC merges the files in this order
# and drops a first file that holds only buffers and inverters, so the files are
# sorted by name to put the AO library ahead of INVBUF.
set libs [lsort [glob -nocomplain $out_dir/lib/SS/*.lib]]
set libs [lsort -command {apply {{a b} {
  set rank {LVT 0 RVT 1 SLVT 2}
  regexp {_(S?L?R?VT)_} $a -> va
  regexp {_(S?L?R?VT)_} $b -> vb
  expr {[dict get $rank $va] - [dict get $rank $vb]}
}}} $libs]
if {[llength $libs] != 15} {
  error "expected 15 SS Liberty files under $out_dir/lib/SS, found [llength $libs]"
}

set lib_args {}
foreach lib $libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

foreach lib $libs {
  read_liberty -lib $lib
}
foreach lib $macro_libs {
  read_liberty -lib $lib
}

# Kit cells and macros instantiated in the RTL stay black boxes
set blackbox_args {}
foreach name $macro_names {
  lappend blackbox_args --blackboxed-module $name
}
read_slang -D SYNTHESIS --ignore-assertions --top $top \
  {*}$blackbox_args -j $synth_threads {*}$rtl_files
setattr -unset init
hierarchy -check -top $top

# The fsm pass would re-encode the PDU finish state one-hot and keep a
# nameless copy of the old register beside it. Keep the state as written.
setattr -set fsm_encoding "\"none\"" $top/w:u_net_port.finish

# Coarse and fine synthesis, flat, without the generic ABC pass. Kogge-Stone
# carries only in the slot table, which adds 24-bit offsets right behind a
# memory read, and in the register block's 32-bit counters; Brent-Kung
# elsewhere. Kogge-Stone everywhere took 1,162 more logic cells on f752b2e
# (151,006, over sign-off's ceiling) and placed no faster (-42.4 ps against
# -40.1 at SS, runs r7 and y3).
source $root/flow/synth_steps.tcl
coarse_synthesis
fine_synthesis kogge-stone {t:$alu t:$lcu %u a:src=*ntw_slot_table.sv* a:src=*ntw_regs.sv* %u %i}

# Registers are named after their output wires, so that equivalence and the
# scan step can find them
chformal -remove
delete t:\$print
splitnets
yosys rename -wire t:*DFF*
opt -purge -keepdc

if {$synth_adder_map ne ""} {
  extract_fa
  techmap -map $synth_adder_map
  techmap
  opt -fast -purge -keepdc
}

# Flops come from the first (LVT) Liberty
dfflibmap -liberty [lindex $libs [lsearch -glob $libs *SEQ_LVT*]] {*}$dont_use_args
opt -keepdc

setundef -zero

# ABC maps against every Vt for the core clock's period
set constraint_file $out_dir/abc.constr
set channel [open $constraint_file w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel

# Yosys puts -D only into its own scripts, where it replaces {D}, and a script
# file is sourced untouched. The stock speed script is therefore passed inline,
# with {D} after each command that takes a delay target.
set abc_commands {}
set channel [open $::env(FLOW_HOME)/scripts/abc_speed.script]
foreach line [split [read $channel] "\n"] {
  set line [string trim $line]
  if {$line eq ""} {
    continue
  }
  if {[lindex $line 0] in {&nf upsize dnsize}} {
    append line " {D}"
  }
  lappend abc_commands [string map {" " ,} $line]
}
close $channel
abc -script "+[join $abc_commands {;}]" {*}$lib_args {*}$dont_use_args \
  -constr $constraint_file -D $synth_period

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low

tee -o $out_dir/reports/synth_check.txt check
tee -o $out_dir/reports/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v.tmp
