source flow/common.tcl
source flow/rud_partition/setup.tcl

read_libraries
read_db $build/place/place.odb

# VIEWS FOR THE TOP
# One corner is loaded, and the ports have no driving cell, which write_timing_model would
# otherwise count into every arc.
set port_drivers 0
read_constraints $sdc
source $platform/setRC.tcl
estimate_parasitics -placement

write_abstract_lef -bloat_occupied_layers $build/abstract/$design.lef
write_timing_model -library_name ${design}_slow $build/abstract/${design}_slow.lib
