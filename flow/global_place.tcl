# Global placement

source [pwd]/flow/common.tcl
source $root/flow/settings/place.tcl
read_stage $flow_dir/2_3_scan_swap.odb SS
read_constraints

set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_routing_layer_adjustment [join $signal_layers -] 0.25

# One tie cell for each load. Synthesis leaves one TIEHI for the whole design,
# whose 532 loads read 25 ns of slew after placement in run b4.
repair_tie_fanout -separation 5 [join $tie_high /]
repair_tie_fanout -separation 5 [join $tie_low /]

# Timing-driven mode is off: at 190,000 cells its rebuffering pass needed about an hour per overflow point
# (17,900 of 179,584 pins in six minutes). Placement repairs timing after the scan step instead.
global_placement -routability_driven -density $place_density \
  -pad_left $place_padding -pad_right $place_padding

save_stage 3_1_global_place
