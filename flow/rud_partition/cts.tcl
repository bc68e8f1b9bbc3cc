source flow/common.tcl
source flow/rud_partition/setup.tcl

read_corner_libraries
read_db $build/place/place.odb
read_constraints $sdc
set_cell_rules
set_routing_layers -signal M2-M6 -clock M4-M6

# Clock wires are estimated on M5, the low-resistance layer that the tree is routed on, in place
# of the platform's 51 ohm/um average.
set_wire_rc -clock -layer M5

# CLOCK TREE
set detached [detach_macro_clocks $sram_master clk]
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew
attach_macro_clocks $detached $sram_clock_buffer
detailed_placement
connect_supplies

# BUDGETS ON THE BUILT TREE
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $build/cts/clock_tree.rpt

# TIMING REPAIR AT SS AND FF
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies

# REPORTS
estimate_parasitics -placement
report_timing_summary $build/cts/timing.rpt
report_corner_slacks $build/cts/corners.rpt
report_clock_tree $build/cts/clock_tree_repaired.rpt

# CHECKS
check_supplies
check_constraints $build/cts/check_setup.rpt

save_stage $build/cts/cts
