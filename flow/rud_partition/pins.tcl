# PIN ORDER
# Every pin lies on the south edge, which faces the spine in both rows. From west to east, in the
# order that the spine carries them: tone, pilot-reference and configuration inputs, sequencing,
# reset and test, then the pilot sums and corrections on either side of the clock at the middle of
# the edge, and the status and tone outputs, which leave toward the east port.
set west_groups {
  {fft_valid fft_sop fft_slot fft_data*}
  {pilot_ref_valid pilot_ref_index* pilot_ref_data*}
  {cfg_valid cfg_addr* cfg_data*}
  {subblock* chain sym_start sym_drop sym_slot sym_first}
  {rst_n scan_en test_mode scan_in*}
  {pilot_sum_valid pilot_sum_plain* pilot_sum_weighted*}
}
set east_groups {
  {corr_valid corr_phase* corr_slope*}
  {status*}
  {out_valid out_sop out_eop out_data*}
  {scan_out*}
}

proc group_ports {patterns} {
  set names {}
  foreach pattern $patterns {
    set found [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
    lappend names {*}$found
  }
  return $names
}

proc on_track {x} {
  format %.3f [expr {0.012 + round(($x - 0.012) / 0.048) * 0.048}]
}

proc place_groups {groups x} {
  foreach group $groups {
    foreach name [group_ports $group] {
      set location [list [on_track $x] [expr {[lindex $::pin_size 1] / 2}]]
      place_pin -pin_name $name -layer $::pin_layer -location $location -pin_size $::pin_size -force_to_die_boundary
      set x [expr {$x + $::pin_pitch}]
    }
    set x [expr {$x + $::pin_group_gap}]
  }
}

set clock_x [on_track [expr {$die_width / 2}]]
set location [list $clock_x [expr {[lindex $pin_size 1] / 2}]]
place_pin -pin_name clk -layer $pin_layer -location $location -pin_size $pin_size -force_to_die_boundary

set west_count [llength [group_ports [join $west_groups]]]
set west_span [expr {($west_count - 1) * $pin_pitch + ([llength $west_groups] - 1) * $pin_group_gap}]
set west_start [expr {$clock_x - $pin_group_gap - $west_span}]
set east_start [expr {$clock_x + $pin_group_gap}]
set east_count [llength [group_ports [join $east_groups]]]
set east_end [expr {$east_start + ($east_count - 1) * $pin_pitch + ([llength $east_groups] - 1) * $pin_group_gap}]

set logic_left [expr {$core_left + $sram_width + $sram_pin_keepout}]
set logic_right [expr {$east_x - $sram_pin_keepout}]
if {$west_start < $logic_left || $east_end > $logic_right} {
  error "the pins span $west_start to $east_end um, beyond the logic between the SRAM keep-outs"
}
place_groups $west_groups $west_start
place_groups $east_groups $east_start

set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
