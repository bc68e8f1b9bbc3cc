source flow/common.tcl
source flow/rud_partition/setup.tcl

# Each view is written in a session with its one corner loaded, since with several loaded every
# view takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set kit_corner [dict get {slow SS typical TT fast FF} $corner]
foreach lib [corner_libs $kit_corner] {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $build/final/final.odb

# CONSTRAINTS
# The ports have no driving cell, which write_timing_model would otherwise count into every arc.
set port_drivers 0
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_extraction_rules_file $platform/rcx_patterns.rules
extract_parasitics

# VIEWS
write_spef $build/views/${design}_$corner.spef
write_timing_model -library_name ${design}_$corner $build/views/${design}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
  write_verilog $build/views/$design.v
  write_sdc $build/views/$design.sdc
}
