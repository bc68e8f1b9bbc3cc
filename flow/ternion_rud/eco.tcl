source flow/common.tcl
source flow/ternion_rud/setup.tcl

read_corner_libraries [list slow $partition_build/views/rud_partition_slow.lib \
  fast $partition_build/views/rud_partition_fast.lib]
read_db $build/route/route.odb
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_cell_rules
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $platform/rcx_patterns.rules

# ROUTED TIMING
extract_parasitics -for_timing
report_corner_slacks $build/eco/before.rpt

# ECO ROUNDS
# Each round repairs on extracted wires, routes the changed nets again and keeps the round only if
# it gained; the hold margin is the one that the tree stage aimed at, and a grade may ask for setup
# slack in hand.
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $hold_margin \
  -design_args [list -slew_margin $limit_margin -cap_margin $limit_margin] \
  -route_args [list -bottom_routing_layer M2 -top_routing_layer M7]
connect_supplies

# REPORTS
extract_parasitics -for_timing
report_corner_slacks $build/eco/corners.rpt
report_timing_summary $build/eco/timing.rpt

save_stage $build/eco/eco
