source flow/common.tcl
source flow/rud_partition/setup.tcl
source flow/views.tcl

read_view_libraries {}
read_db $database/final.odb

if {$view_kind eq "corner"} {
  write_corner_views $design $model_sdc
} else {
  write_mode_views $design [constraints_file rud_partition $view]
}
