source flow/common.tcl
source flow/ternion_rud/setup.tcl

read_corner_libraries [list slow $partition_build/views/rud_partition_slow.lib \
  fast $partition_build/views/rud_partition_fast.lib]
read_db $build/eco/eco.odb
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_cell_rules
set_extraction_rules_file $platform/rcx_patterns.rules

# FILL
filler_placement $filler_cells
connect_supplies
check_placement

# CHECKS
detailed_route -check_only -output_drc $build/final/drc.rpt
set markers [count_markers $build/final/drc.rpt]
set faults [check_wiring]
set antennas [check_antennas -report_file $build/final/antenna.rpt]
check_supplies

# SAVE BEFORE EXTRACTION
# Extraction drops the router's patches from the database, so it comes after the final save.
save_stage $build/final/final

# REPORTS
extract_parasitics -for_timing
report_timing_summary $build/final/timing.rpt
report_corner_slacks $build/final/corners.rpt
report_clock_tree $build/final/clock_tree.rpt
set figure [utilization $partition_master $partition_halo $partition_halo]
set channel [open $build/final/figures.txt w]
puts $channel [format "utilization_pct %.2f" $figure]
puts $channel "router_markers $markers"
puts $channel "wiring_faults $faults"
puts $channel "antenna_violations $antennas"
close $channel
if {$markers || $faults || $antennas} {
  error "$markers router markers, $faults wiring faults and $antennas antenna violations remain"
}
