source flow/common.tcl
source flow/ternion_rud/setup.tcl
source flow/views.tcl

# The partitions are timed through their own views of the same corner.
read_view_libraries [lmap model $::env(BLOCK_MODELS) { string cat $model _$corner.lib }]
read_db $database/final.odb

if {$view_kind eq "corner"} {
  write_corner_views $design $model_sdc
} else {
  write_mode_views $design [constraints_file ternion_rud $view]
}
