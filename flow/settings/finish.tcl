# Fill

# Filler only after routing, since decap cells placed there can break spacing
# to wires. The placer fills each gap with cells of its neighbours' implant, so
# every Vt needs its own (DPL-0050 in run b3 with LVT filler alone).
set filler_cells {
  FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
