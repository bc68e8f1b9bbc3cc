set design ternion_rud
set build $::env(BUILD_DIR)
set partition_build $::env(PARTITION_BUILD)

# CONSTRAINTS
set sdc [constraints_file ternion_rud func]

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
# The north ports take three layers at two tracks each, which keeps them within the 10 um span
# of the centre channel.
set north_pin_layers {M3 M5 M7}
set north_pin_pitches {0.072 0.096 0.128}

# POWER GRID
set m5_pitch [expr {$strap_pitch / 4}]

# TAPS
set tap_distance 25

# PLACEMENT
set place_density 0.50

# CLOCK TREE
# The trunk runs from the clock pin down the centre channel and along the spine on M6 and M7, in
# LVT buffers, at double width and spacing.
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_max_skew 60
# Sign-off holds register clock pins to 60 ps of slew at TT, which is about 80 ps at SS, where the
# tree is built; the aim keeps a quarter of that in hand.
set clock_max_slew 60
set clock_buffer_distance 300
set trunk_layers M6-M7
set partition_clock_buffer BUFx12f_ASAP7_75t_L
set hold_margin 15
set limit_margin 10
set eco_setup_margin 0

# The top's registers are delayed to the partitions' mean register latency, which the partition's
# final clock report gives.
set partition_clock_report $partition_build/final/clock_tree.rpt

# FILL
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# GRADE
# A speed grade other than the 900 MHz one overrides these settings in a file of its own.
read_grade_settings ternion_rud
