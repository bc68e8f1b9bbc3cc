set design rud_partition
set build $::env(BUILD_DIR)

# CONSTRAINTS
set sdc constraints/rud_partition_func.sdc

# FLOORPLAN
# 27,000 cells of about 0.15 um2 with 20% growth, at 45% utilization, plus four SRAMs with keep-outs.
set die_width 170.0
set die_height 90.0
set core_margin_x 0.216
set core_margin_bottom 1.08
set core_margin_top 0.27
set target_utilization 45.0

# MACROS
set sram_master fakeram_256x64
set sram_pin_keepout 6.0
set sram_keepout 2.0

# PINS
set pin_layer M5
set pin_pitch 0.24
set pin_group_gap 0.96
set pin_size {0.024 0.48}

# POWER GRID
set m5_pitch [expr {$strap_pitch / 4}]

# TAPS
# The kit allows 30 um from any cell to a tap, so taps 25 um apart in alternate rows leave margin.
set tap_distance 25

# PLACEMENT
set place_density 0.60
