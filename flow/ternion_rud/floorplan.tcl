source flow/common.tcl
source flow/ternion_rud/setup.tcl

read_kit
read_lef $partition_lef
read_liberty $partition_lib
read_verilog $build/synth/synth.v
link_design $design
read_constraints $sdc
set_cell_rules

# DIE
set partition_cell [[ord::get_db] findMaster $partition_master]
set partition_width [expr {[$partition_cell getWidth] / 1000.0}]
set partition_height [expr {[$partition_cell getHeight] / 1000.0}]
set partition_pitch [expr {$partition_width + $partition_channel}]
if {abs($partition_pitch / $strap_pitch - round($partition_pitch / $strap_pitch)) > 1e-6} {
  error "partitions $partition_pitch um apart are not a whole number of $strap_pitch um strap pitches"
}
set die_width [format %.3f [expr {2 * $edge_channel_x + 4 * $partition_width + 3 * $partition_channel}]]
set die_height [format %.3f [expr {2 * $edge_channel_y + 2 * $partition_height + $spine_height}]]
set rows [expr {int(($die_height - 2 * $row_height) / $row_height)}]
set sites [expr {int(($die_width - 2 * 0.216) / $site_width)}]
set core_bottom [format %.3f [expr {($die_height - $rows * $row_height) / 2}]]
set core_left 0.216
set core_right [expr {$core_left + $sites * $site_width}]
set core_top [expr {$core_bottom + $rows * $row_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# PARTITIONS
# Chain 0 forms the north row (R0) and chain 1 the south row (MX), so that both pin edges face the
# spine; subblock 0 is at the west end.
set spine_bottom [expr {$edge_channel_y + $partition_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
set partitions {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set name [$inst getName]
  if {![regexp {^u_chain(\d)_sub(\d)$} $name -> chain subblock]} {
    error "$name is not a partition placement of the plan"
  }
  set x [expr {$edge_channel_x + $subblock * $partition_pitch}]
  if {$chain == 0} {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation R0 -exact
  } else {
    place_macro -macro_name $name -location [list $x $edge_channel_y] -orientation MX -exact
  }
  $inst setPlacementStatus FIRM
  lappend partitions $inst
}
if {[llength $partitions] != 8} {
  error "expected eight partitions, found [llength $partitions]"
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $partition_halo -halo_width_y $partition_halo

# PINS
source flow/ternion_rud/pins.tcl

# POWER GRID
source flow/ternion_rud/power.tcl

# CHECKS
check_macros $partitions [expr {$partition_channel / 2}]
check_supplies -floorplanning
check_constraints $build/floorplan/check_setup.rpt

save_stage $build/floorplan/floorplan
