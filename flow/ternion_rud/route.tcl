source flow/common.tcl
source flow/ternion_rud/setup.tcl

read_corner_libraries [list slow $partition_build/views/rud_partition_slow.lib \
  fast $partition_build/views/rud_partition_fast.lib]
read_db $build/grt/grt.odb
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_cell_rules
set_routing_layers -signal M2-M7 -clock M4-M7

# DETAILED ROUTE
detailed_route -output_drc $build/route/drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
set antennas [check_antennas -report_file $build/route/antenna.rpt]
set markers [finish_route]
set faults [check_wiring]
puts "antenna violations $antennas, router markers $markers, wiring faults $faults"

save_stage $build/route/route
