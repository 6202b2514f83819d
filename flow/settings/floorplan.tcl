# Floorplan

# Starting utilization: synthesized cells plus macros over the core less the keep-out
set core_utilization 0.54
set aspect_ratio 1.4
set core_margin 1.08

# Keep-out for the adapter's process and thermal monitor, south-west corner,
# as fractions of the outline
set keepout_width_fraction 0.2
set keepout_height_fraction 0.25

# Macros
set macro_channel 15.0
set macro_halo 1.0
set cmd_context_x_min 48.0

# Pins: east and west on M4, north and south on M5
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_corner_gap 4.0
