source flow/common.tcl
source flow/rud_partition/setup.tcl

read_kit
read_def $build/scan/scan.def
read_constraints $sdc
set_cell_rules
set_routing_layers -signal M2-M6 -clock M4-M6

# FIRST GLOBAL PLACEMENT
# Timing-driven, with the scan enables wired and the chains still open, so that the chains
# can be stitched by location.
global_placement -timing_driven -density $place_density

save_stage $build/global/global
