set design rud_partition
set build $::env(BUILD_DIR)

# CONSTRAINTS
set sdc [constraints_file rud_partition func]

# FLOORPLAN
# The outline was fixed at RTL freeze, from that synthesis's cell area: 45% utilization with 8%
# growth from scan, taps, port buffers and repair at placement and 3% from the clock tree and hold
# buffers, the plan's 170 x 90 um aspect, and a width that leaves the partitions a whole number of
# strap pitches apart across 10 um channels. The floorplan stops if a later netlist no longer
# comes to the target within the tolerance.
set die_width 194.000
set die_height 102.870
set target_utilization 45.0
set utilization_tolerance 3.0
set placement_growth 1.11
set core_margin_x 0.216
set core_margin_bottom 1.08
set core_margin_top 0.27

# MACROS
set sram_master fakeram_256x64
set sram_pin_keepout 6.0
set sram_keepout 2.0
set sram_pin_pitch 0.048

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

# CLOCK TREE
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_max_skew 50
# Sign-off holds register clock pins to 60 ps of slew at TT, which is about 80 ps at SS, where the
# tree is built; the aim keeps a quarter of that in hand.
set clock_max_slew 60
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set hold_margin 15
set limit_margin 10

# REPAIR
# On the mended RTL's layout the scan enable's repair buffers reached 380 ps of slew at SS
# against Liberty's 320 ps, unseen by repair under the functional case analysis; global-route
# repair releases it, as at the top.
set repair_test_enables 1

# FILL
set filler_cells {FILLER*_ASAP7_75t_R FILLER*_ASAP7_75t_L FILLER*_ASAP7_75t_SL}

# GRADE
# A speed grade other than the 900 MHz one overrides these settings in a file of its own.
read_grade_settings rud_partition
