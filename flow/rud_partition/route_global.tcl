source flow/common.tcl
source flow/rud_partition/setup.tcl

read_corner_libraries
read_db $build/cts/cts.odb
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_cell_rules
set_wire_rc -clock -layer M5
set_routing_layers -signal M2-M6 -clock M4-M6

# GLOBAL ROUTE
global_route -congestion_report_file $build/grt/congestion.rpt

# TIMING REPAIR ON GLOBAL ROUTES
# Slew and load keep 10% in hand, since sign-off's extraction reads some long nets 5% slower.
estimate_parasitics -global_routing
repair_design_with_test_enables -slew_margin $limit_margin -cap_margin $limit_margin
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies
global_route -verbose -congestion_report_file $build/grt/congestion.rpt

# REPORTS
estimate_parasitics -global_routing
report_timing_summary $build/grt/timing.rpt
report_corner_slacks $build/grt/corners.rpt
report_clock_tree $build/grt/clock_tree.rpt

# CHECKS
check_supplies
check_constraints $build/grt/check_setup.rpt

save_stage $build/grt/grt
