# Unit synthesis of one datapath module on the ASAP7 SS corner, for a logic depth check
yosys -import

set root $::env(ROOT)
set top $::env(TOP)
set out $::env(OUT)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [list \
  $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz]
set seq_lib $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*}

foreach lib [concat $libs [list $seq_lib]] {
  read_liberty -lib $lib
}
read_slang --top $top {*}$::env(SOURCES) {*}$::env(SLANG_OPTIONS)
hierarchy -check -top $top
synth -top $top -flatten

set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $seq_lib {*}$dont_use_args
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
abc -D 888 -constr $out/abc.constr {*}$liberty_args {*}$dont_use_args
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
splitnets -ports
opt_clean -purge
autoname
check -assert
tee -o $out/area.txt stat {*}$liberty_args -liberty $seq_lib
write_verilog -noattr -noexpr -nohex -nodec $out/netlist.v
