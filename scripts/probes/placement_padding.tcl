# Whether global placement counts detailed placement's instance padding: the
# placed cell area that a few Nesterov iterations report with
# set_placement_padding (PROBE_PAD=dpl), with the placer's own padding
# (PROBE_PAD=gpl), or with none (PROBE_PAD=none), three sites a side.
# PROBE_DB=scan swap database PROBE_PAD=... openroad -no_init -exit scripts/probes/placement_padding.tcl
read_db $::env(PROBE_DB)
set pad {}
switch $::env(PROBE_PAD) {
  dpl { set_placement_padding -global -left 3 -right 3 }
  gpl { set pad {-pad_left 3 -pad_right 3} }
  none {}
  default { error "PROBE_PAD is dpl, gpl or none" }
}
global_placement -density 0.70 -skip_initial_place -overflow 0.95 {*}$pad
