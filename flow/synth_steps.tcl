# Yosys's synth steps, run by hand so that every opt pass has -keepdc. Registers
# carry no initial value here, so -keepdc keeps opt_merge from merging registers
# with the same next state. Merged, one register of the scheduler's grant fed
# 2,160 loads across the die (run p1). Shared by the flow and the unit scripts.

proc coarse_synthesis {} {
  yosys proc
  check
  flatten
  opt_expr -keepdc
  opt_clean
  check
  opt -nodffe -nosdff -keepdc
  fsm
  opt -keepdc
  wreduce -keepdc
  peepopt
  opt_clean
  alumacc
  share
  opt -keepdc
  # Without -nowiden, an array whose elements are all written together is
  # packed into a few wide words, and its flops are named by word and bit.
  memory -nomap -nowiden
  opt_clean
  opt -purge -keepdc
}

# carry_map: a Yosys choice map for carry chains (kogge-stone, sklansky), or
# empty; carry_cells: the cells it maps, as a selection. The rest keep Yosys's
# own Brent-Kung carries.
proc fine_synthesis {carry_map {carry_cells *}} {
  if {$carry_map ne ""} {
    select -assert-min 1 {*}$carry_cells
    techmap -map +/techmap.v -map +/choices/$carry_map.v {*}$carry_cells
    opt -fast -keepdc
  }
  opt -fast -full -keepdc
  memory_map
  opt -full -keepdc
  techmap
  opt -fast -keepdc
}
