source flow/common.tcl
source flow/rud_partition/setup.tcl

read_kit
read_def $build/stitch/stitch.def
read_constraints $sdc
set_cell_rules
set_routing_layers -signal M2-M6 -clock M4-M6

# PLACEMENT
# The stitched chains add short wires only, so the first placement is refined, not redone.
global_placement -timing_driven -incremental -density $place_density
buffer_ports
estimate_parasitics -placement
repair_design
detailed_placement

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup
detailed_placement
check_placement

# SUPPLIES OF NEW CELLS
connect_supplies

# REPORTS
estimate_parasitics -placement
report_timing_summary $build/place/timing.rpt
set figure [utilization $sram_master $sram_pin_keepout $sram_keepout]
puts [format "utilization %.1f%% (target %.0f +/- 3%%)" $figure $target_utilization]
set channel [open $build/place/utilization.txt w]
puts $channel [format "utilization_pct %.2f" $figure]
close $channel

# CHECKS
check_supplies
check_constraints $build/place/check_setup.rpt

save_stage $build/place/place
