set design ternion_rud
set build $::env(BUILD_DIR)
set partition_build $::env(PARTITION_BUILD)

# CONSTRAINTS
set sdc constraints/ternion_rud_func.sdc

# FLOORPLAN
# Two rows of four partitions astride a 48 um spine, with 10 um to each die edge. The first
# partition sits 10.08 um from the west edge, on the M5 track pitch, so that every partition pin
# lands on a top-level track; the 10 um channels then keep each placement a whole number of strap
# pitches from the next.
set partition_master rud_partition
set partition_lef $partition_build/views/rud_partition.lef
set partition_lib $partition_build/views/rud_partition_slow.lib
set partition_channel 10.0
set edge_channel_x 10.08
set edge_channel_y 10.0
set spine_height 48.0
set partition_halo 1.0

# PINS
set side_pin_layers {M4 M6}
set side_pin_pitches {0.096 0.128}
set north_pin_layers {M5 M7}
set north_pin_pitches {0.144 0.192}

# POWER GRID
set m5_pitch [expr {$strap_pitch / 4}]

# TAPS
set tap_distance 25

# PLACEMENT
set place_density 0.50
