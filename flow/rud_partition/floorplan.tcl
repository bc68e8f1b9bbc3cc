source flow/common.tcl
source flow/rud_partition/setup.tcl

read_kit
read_verilog $build/synth/synth.v
link_design $design
read_constraints $sdc
set_cell_rules

# DIE AND ROWS
set rows [expr {int(floor(($die_height - $core_margin_bottom - $core_margin_top) / $row_height + 1e-6))}]
set sites [expr {int(($die_width - 2 * $core_margin_x) / $site_width)}]
set core_left $core_margin_x
set core_bottom $core_margin_bottom
set core_right [format %.3f [expr {$core_left + $sites * $site_width}]]
set core_top [format %.3f [expr {$core_bottom + $rows * $row_height}]]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# SRAMS
set sram_cell [[ord::get_db] findMaster $sram_master]
set sram_width [expr {[$sram_cell getWidth] / 1000.0}]
set sram_height [expr {[$sram_cell getHeight] / 1000.0}]
# SRAM n holds bank n mod 2 of slot n / 2. Bank 0 goes west (MY, pins facing east) and bank 1
# east (R0, pins facing west); slot 0 takes the north row and slot 1 the south row. Both stacks
# sit flush with the core edge.
set block [ord::get_db_block]
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != 4} {
  error "expected four $sram_master instances, found [llength $srams]"
}

# The SRAM's M4 pins lie on the M4 tracks only when its origin is a whole number of M4 pitches
# from the die's, so both rows are lowered or raised to that grid, which the rows do not share.
set north_y [format %.3f [expr {floor(($core_top - $sram_height) / $sram_pin_pitch) * $sram_pin_pitch}]]
set south_y [format %.3f [expr {ceil($core_bottom / $sram_pin_pitch) * $sram_pin_pitch}]]
set west_x $core_left
set east_sites [expr {floor(($core_right - $sram_width - $core_left) / $site_width)}]
set east_x [format %.3f [expr {$core_left + $east_sites * $site_width}]]

set indices {}
foreach inst $srams {
  set name [$inst getName]
  if {[regexp {slot(\d)\D*bank(\d)} $name -> slot bank]} {
    set index [expr {2 * $slot + $bank}]
  } elseif {[regexp {\[(\d)\\?\]} $name -> index]} {
    set slot [expr {$index / 2}]
    set bank [expr {$index % 2}]
  } else {
    error "$name names neither its slot and bank nor its SRAM number"
  }
  if {$index in $indices} {
    error "two SRAMs are number $index"
  }
  lappend indices $index
  set y [expr {$slot == 0 ? $north_y : $south_y}]
  if {$bank == 0} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY -exact
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0 -exact
  }
  $inst setPlacementStatus FIRM
}

# SRAM KEEP-OUTS
# Rows stop 2 um short of the SRAMs' top and bottom edges and 6 um short of their pin sides, so
# that the pin zone is a hard blockage: with rows there, legalization after repair had moved logic
# and flops through a soft blockage into it. Each SRAM's other side lies on the core edge. A soft
# blockage still marks the pin zone as reserved.
foreach inst $srams {
  set box [$inst getBBox]
  set left [expr {[$box xMin] / 1000.0}]
  set bottom [expr {[$box yMin] / 1000.0}]
  set right [expr {[$box xMax] / 1000.0}]
  set top [expr {[$box yMax] / 1000.0}]
  set bottom [expr {max($core_bottom, $bottom - $sram_keepout)}]
  set top [expr {min($core_top, $top + $sram_keepout)}]
  if {[$inst getOrient] eq "MY"} {
    set pin_zone [list $right $bottom [expr {$right + $sram_pin_keepout}] $top]
  } else {
    set pin_zone [list [expr {$left - $sram_pin_keepout}] $bottom $left $top]
  }
  create_blockage -soft -region $pin_zone
}

# FIT
# Growth at placement and from the tree is counted ahead, as when the outline was fixed.
set expected [expr {[utilization $sram_master $sram_pin_keepout $sram_keepout] * $placement_growth}]
puts [format "die %.3f x %.3f um, expected utilization %.1f%%" $die_width $die_height $expected]
check_outline_fit $expected $target_utilization $utilization_tolerance

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $sram_pin_keepout -halo_width_y $sram_keepout

# PINS
source flow/rud_partition/pins.tcl

# POWER GRID
source flow/rud_partition/power.tcl

# CHECKS
check_macros $srams $sram_keepout
check_supplies -floorplanning
check_constraints $build/floorplan/check_setup.rpt

save_stage $build/floorplan/floorplan
