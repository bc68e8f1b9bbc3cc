# PIN GROUPS
# FFT and pilot references enter on the west edge and the equalizer lanes leave on the east edge,
# both within the spine's span. Signaling, APB, clocks, resets and test sit on the north edge
# above the centre channel, with the core clock and reset in the middle.
set west_ports {pilot_ref_valid pilot_ref_partition* pilot_ref_index* pilot_ref_data* fft_valid* fft_sop* fft_data*}
set east_ports {eq_valid* eq_sop* eq_eop* eq_data*}
set north_ports {scan_in* scan_en test_mode sig_valid sig_field* sig_value* sig_done clk rst_n
  pclk presetn apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_prdata* apb_pready apb_pslverr scan_out*}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
  }
  return $names
}

proc track_offset {layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$axis eq "x"} {
    return [expr {[lindex [$grid getGridX] 0] / 1000.0}]
  }
  return [expr {[lindex [$grid getGridY] 0] / 1000.0}]
}

# Spreads the names over the layers in turn, each layer's share centred on the middle of the edge
# at its own pitch, which is a whole number of that layer's tracks.
proc place_edge {names edge middle layers pitches} {
  set count [llength $layers]
  for {set index 0} {$index < $count} {incr index} {
    set layer [lindex $layers $index]
    set pitch [lindex $pitches $index]
    set share {}
    for {set position $index} {$position < [llength $names]} {incr position $count} {
      lappend share [lindex $names $position]
    }
    set axis [expr {$edge in {north south} ? "x" : "y"}]
    set offset [track_offset $layer $axis]
    set start [expr {$middle - ([llength $share] - 1) * $pitch / 2}]
    set start [expr {$offset + ceil(($start - $offset) / $pitch) * $pitch}]
    foreach name $share {
      set along [format %.3f $start]
      switch $edge {
        north { set location [list $along $::die_height] }
        west { set location [list 0 $along] }
        east { set location [list $::die_width $along] }
      }
      place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
      set start [expr {$start + $pitch}]
    }
  }
}

set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set centre_channel_middle [expr {$die_width / 2}]
place_edge [port_names $west_ports] west $spine_middle $side_pin_layers $side_pin_pitches
place_edge [port_names $east_ports] east $spine_middle $side_pin_layers $side_pin_pitches
place_edge [port_names $north_ports] north $centre_channel_middle $north_pin_layers $north_pin_pitches

set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  error "ports without a pin: $unplaced"
}
