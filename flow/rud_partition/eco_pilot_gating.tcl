source flow/common.tcl
source flow/rud_partition/setup.tcl

set base $::env(ECO_BASE)
set out $::env(ECO_OUT)
set fragment_file $::env(ECO_FRAGMENT)
set prefix pilot_gating_

read_corner_libraries
read_db $base/final.odb
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_cell_rules
set_routing_layers -signal M2-M6 -clock M4-M6
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set database [ord::get_db]

# TIMING OF THE BASE
extract_parasitics -for_timing
report_corner_slacks $out/before.rpt

# The router's session of edits opens before the first change, so that it sees every one.
global_route -start_incremental

# REGISTERS BY THEIR RTL NAMES
# Synthesis adds the kind of register after a dollar sign, and the database escapes brackets.
set registers {}
set placed_status {}
foreach inst [$block getInsts] {
  dict set placed_status [$inst getName] [$inst getPlacementStatus]
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set name [string map {\\ {}} [lindex [split [$inst getName] \$] 0]]
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "register $name is not in the base layout"
  }
  return [dict get $::registers $name]
}

proc output_of {name} {
  return [[[register $name] findITerm QN] getNet]
}

# Centre of an instance in database units.
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The net of the given ones whose driver lies nearest a point.
proc nearest_net {nets point} {
  set best ""
  foreach net $nets {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set gap [distance [centre [$driver getInst]] $point]
    if {$best eq "" || $gap < $best_gap} {
      set best $net
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no driven net among [llength $nets] candidates"
  }
  return $best
}

# FRAGMENT
# The synthesized logic: its cells, each pin's net, and its ports.
set channel [open $fragment_file]
set text [read $channel]
close $channel
if {[regexp {\massign\M} $text]} {
  error "$fragment_file joins nets by assign, which the ECO cannot place"
}
set fragment_cells {}
foreach {match master name pins} [regexp -all -inline {\n\s*(\S+_ASAP7_75t_\S+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {pin_match pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    if {[regexp {'b} $net]} {
      error "$fragment_file ties $name/$pin to a constant"
    }
    lappend connections $pin [string trim $net]
  }
  lappend fragment_cells [list $master [string trim $name _] $connections]
}
puts "fragment: [llength $fragment_cells] cells"

# NEW FLOPS
# Each takes the scan twin of the single-drive flop that synthesis gives it.
set flop_master [$database findMaster SDFHx1_ASAP7_75t_R]
set threshold_flops {}
for {set bit 0} {$bit < 8} {incr bit} {
  set flop [odb::dbInst_create $block $flop_master "u_config.pilot_threshold\\\[$bit\\\]\$_SDFFE_PP0P_"]
  lappend threshold_flops $flop
}
set gated_flops {}
for {set lane 0} {$lane < 2} {incr lane} {
  set flop [odb::dbInst_create $block $flop_master "u_correlator.product_gated\\\[$lane\\\]\$_DFF_P_"]
  lappend gated_flops $flop
}
foreach flop $threshold_flops bit {0 1 2 3 4 5 6 7} {
  [$flop findITerm QN] connect [odb::dbNet_create $block ${prefix}threshold_n_$bit]
}
foreach flop $gated_flops lane {0 1} {
  [$flop findITerm QN] connect [odb::dbNet_create $block ${prefix}gated_n_$lane]
}

# PORTS OF THE FRAGMENT
# Inputs join the nets that the base has; outputs and inner nets are new.
set port_nets {}
for {set bit 0} {$bit < 32} {incr bit} {
  dict set port_nets "sample_lane0_n\[$bit\]" [output_of "u_gather.u_pilot_reader.pilot_sample_lane0\[$bit\]"]
  dict set port_nets "sample_lane1_n\[$bit\]" [output_of "u_gather.u_pilot_reader.pilot_sample_lane1\[$bit\]"]
}
for {set bit 0} {$bit < 8} {incr bit} {
  dict set port_nets "threshold_n\[$bit\]" [[[lindex $threshold_flops $bit] findITerm QN] getNet]
  dict set port_nets "cfg_data_n\[$bit\]" [output_of "cfg_data_q\[$bit\]"]
}
for {set bit 0} {$bit < 6} {incr bit} {
  dict set port_nets "cfg_addr_n\[$bit\]" [output_of "cfg_addr_q\[$bit\]"]
}
dict set port_nets cfg_valid_n [output_of cfg_valid_q]
set term_enable_flops {}
for {set lane 0} {$lane < 2} {incr lane} {
  dict set port_nets "gated_n\[$lane\]" [[[lindex $gated_flops $lane] findITerm QN] getNet]
  set flop [register "u_correlator.term_enable\[$lane\]"]
  lappend term_enable_flops $flop
  dict set port_nets "enable\[$lane\]" [[$flop findITerm D] getNet]
}

# RESET
# The reset of the configuration registers is the registered rst_n; the fragment takes it active
# high, as the reset flop's QN gives it. The tree below that pin is searched for the net of that
# sense whose driver lies nearest the configuration's address registers.
set address_centre {0 0}
for {set bit 0} {$bit < 6} {incr bit} {
  lassign [centre [register "cfg_addr_q\[$bit\]"]] x y
  lset address_centre 0 [expr {[lindex $address_centre 0] + $x / 6}]
  lset address_centre 1 [expr {[lindex $address_centre 1] + $y / 6}]
}
set reset_nets {}
set pending [list [list [output_of reset_n] 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inverted
  if {!$inverted} {
    lappend reset_nets $net
  }
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set master [[[$term getInst] getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set next [[[$term getInst] findITerm Y] getNet]
      lappend pending [list $next [expr {$inverted ^ [string match INV* $master]}]]
    }
  }
}
dict set port_nets reset [nearest_net $reset_nets $address_centre]
puts "reset from [[dict get $port_nets reset] getName], one of [llength $reset_nets] nets of that sense"

# The base's term_enable next state now goes through the fragment.
foreach flop $term_enable_flops {
  [$flop findITerm D] disconnect
}

# CELLS AND NETS OF THE FRAGMENT
set new_cells [concat $threshold_flops $gated_flops]
set touched_nets {}

# BUFFERED INPUTS
# A sample's sign bit feeds ten of the fragment's gates. Hung on the register's own net, they slowed
# the base's multiplier paths from that register by 37 ps at SS, so a base net that would take
# more than two of the fragment's pins drives them through one buffer of their own.
set base_ports {sample_lane0_n sample_lane1_n cfg_data_n cfg_addr_n cfg_valid_n enable reset}
set pin_counts {}
foreach cell $fragment_cells {
  foreach {pin net_name} [lindex $cell 2] {
    dict incr pin_counts $net_name
  }
}
set buffer_master [$database findMaster BUFx2_ASAP7_75t_R]
set input_buffers {}
dict for {name count} $pin_counts {
  if {$count <= 2 || [lindex [split $name {[}] 0] ni $base_ports} continue
  set base_net [dict get $port_nets $name]
  set label [string map {\[ _ \] {}} $name]
  set buffer [odb::dbInst_create $block $buffer_master ${prefix}buffer_$label]
  [$buffer findITerm A] connect $base_net
  set buffered [odb::dbNet_create $block ${prefix}buffered_$label]
  [$buffer findITerm Y] connect $buffered
  dict set port_nets $name $buffered
  dict set touched_nets [$base_net getName] $base_net
  dict set touched_nets [$buffered getName] $buffered
  lappend new_cells $buffer
  lappend input_buffers $buffer
}
puts "[llength $input_buffers] fragment inputs buffered"
proc fragment_net {name} {
  if {[dict exists $::port_nets $name]} {
    set net [dict get $::port_nets $name]
  } else {
    set net [odb::dbNet_create $::block "$::prefix[string map {\[ _ \] {}} [string trim $name _]]"]
    dict set ::port_nets $name $net
  }
  dict set ::touched_nets [$net getName] $net
  return $net
}
foreach cell $fragment_cells {
  lassign $cell master_name name connections
  set master [$database findMaster $master_name]
  if {$master eq "NULL"} {
    error "cell $master_name of the fragment is not in the kit"
  }
  set inst [odb::dbInst_create $block $master "$prefix$name"]
  lappend new_cells $inst
  foreach {pin net_name} $connections {
    [$inst findITerm $pin] connect [fragment_net $net_name]
  }
}
for {set bit 0} {$bit < 8} {incr bit} {
  [[lindex $threshold_flops $bit] findITerm D] connect [fragment_net "threshold_next\[$bit\]"]
}
for {set lane 0} {$lane < 2} {incr lane} {
  [[lindex $gated_flops $lane] findITerm D] connect [fragment_net "below\[$lane\]"]
  [[lindex $term_enable_flops $lane] findITerm D] connect [fragment_net "enable_next\[$lane\]"]
}
foreach flop [concat $threshold_flops $gated_flops] {
  dict set touched_nets [[[$flop findITerm QN] getNet] getName] [[$flop findITerm QN] getNet]
}
puts "[llength $new_cells] cells added"

# FIRST PLACES
# Each new cell goes to the mean of the pins that its nets reach, the other new cells' places
# included, which a few rounds settle.
set is_new {}
foreach inst $new_cells {
  dict set is_new [$inst getName] 1
}
set places {}
foreach inst $new_cells {
  dict set places [$inst getName] $address_centre
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_cells {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
      if {[llength [$net getITerms]] > 40} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} continue
        if {[dict exists $is_new [$other_inst getName]]} {
          lassign [dict get $places [$other_inst getName]] x y
        } else {
          lassign [centre $other_inst] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set places [$inst getName] [list [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}]]
    }
  }
}

# CLOCK, SCAN ENABLE AND CHAINS OF THE NEW FLOPS
# Each flop joins the nearest leaf net of the clock that its RTL register uses: the ungated clock
# of the configuration registers, or the gated clock of the first multiplier stage. No clock
# buffer is added. Every flop of the partition is on clk, so each new one goes in front of the
# nearest scan flop on its own leaf net, and takes that flop's scan enable. A scan hop from the
# gated leaf into a flop of the ungated tree had only 5 ps of hold slack at FF.
proc leaf_nets {pattern} {
  set nets {}
  dict for {name inst} $::registers {
    if {[string match $pattern $name]} {
      set net [[$inst findITerm CLK] getNet]
      dict set nets [$net getName] $net
    }
  }
  if {![dict size $nets]} {
    error "no register matches $pattern"
  }
  return [dict values $nets]
}
set clock_leaves [dict create \
  config [leaf_nets "u_config.*"] \
  multiplier [leaf_nets "u_correlator.u_*_lane?.*"]]

foreach flop [concat $threshold_flops $gated_flops] kind {config config config config config config config config
  multiplier multiplier} {
  set place [dict get $places [$flop getName]]
  set leaf [nearest_net [dict get $clock_leaves $kind] $place]
  [$flop findITerm CLK] connect $leaf
  dict set touched_nets [$leaf getName] $leaf

  set best ""
  dict for {name other} $registers {
    if {[dict exists $is_new [$other getName]]} continue
    set si [[$other findITerm SI] getNet]
    if {$si eq "NULL" || [[[$other findITerm CLK] getNet] getName] ne [$leaf getName]} continue
    set gap [distance [centre $other] $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $other
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    error "no scan flop of the base on [$leaf getName]"
  }
  set previous [[$best findITerm SI] getNet]
  set enable [[$best findITerm SE] getNet]
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $enable
  [$best findITerm SI] disconnect
  [$best findITerm SI] connect [[$flop findITerm QN] getNet]
  foreach net [list $previous $enable] {
    dict set touched_nets [$net getName] $net
  }
  puts "[$flop getName] on [$leaf getName], in front of [$best getName] in its chain"
}
connect_supplies

# LEGAL PLACES
# Fill is taken out around the first places, the base's cells are locked, and only the new cells
# move. Fill that the new cells leave clear goes back under its own name and place.
set clear_radius 4
set cleared {}
foreach inst $new_cells {
  lassign [dict get $places [$inst getName]] x y
  set x [expr {$x / 1000}]
  set y [expr {$y / 1000}]
  for {set i [expr {$x - $clear_radius}]} {$i <= $x + $clear_radius} {incr i} {
    for {set j [expr {$y - $clear_radius}]} {$j <= $y + $clear_radius} {incr j} {
      dict set cleared $i,$j 1
    }
  }
}
set removed_fill {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} continue
  lassign [centre $inst] x y
  if {[dict exists $cleared [expr {$x / 1000}],[expr {$y / 1000}]]} {
    lappend removed_fill [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}
puts "[llength $removed_fill] fill cells taken out"

foreach inst [$block getInsts] {
  if {[dict exists $is_new [$inst getName]]} {
    lassign [dict get $places [$inst getName]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {6 3}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_status $name]} {
    $inst setPlacementStatus [dict get $placed_status $name]
  }
}

set restored 0
foreach item $removed_fill {
  lassign $item name master_name x y orient status
  set master [$database findMaster $master_name]
  set width [$master getWidth]
  set height [$master getHeight]
  set clear 1
  foreach inst $new_cells {
    set box [$inst getBBox]
    if {$x < [$box xMax] && $x + $width > [$box xMin] && $y < [$box yMax] && $y + $height > [$box yMin]} {
      set clear 0
      break
    }
  }
  if {$clear} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    incr restored
  }
}
filler_placement -prefix ${prefix}fill_ $filler_cells
connect_supplies
check_placement
puts "[expr {[llength $removed_fill] - $restored}] fill cells gave way to the new cells"

# ROUTES OF THE CHANGED NETS
# Every net whose pins changed loses its wires, and the router takes them again from new guides.
foreach net [dict values $touched_nets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $out/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
set markers [count_markers $out/drc.rpt]
set antennas [check_antennas -report_file $out/antenna.rpt]
set faults [check_wiring]
check_supplies

# SAVE BEFORE EXTRACTION
save_stage $out/final
set physical_only {}
foreach lib [$database getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/final.v

# REPORTS
extract_parasitics -for_timing
report_corner_slacks $out/corners.rpt
report_timing_summary $out/timing.rpt
report_clock_tree $out/clock_tree.rpt
set channel [open $out/figures.txt w]
puts $channel "cells_added [llength $new_cells]"
puts $channel "fill_replaced [expr {[llength $removed_fill] - $restored}]"
puts $channel "router_markers $markers"
puts $channel "wiring_faults $faults"
puts $channel "antenna_violations $antennas"
close $channel
if {$markers || $faults || $antennas} {
  error "$markers router markers, $faults wiring faults and $antennas antenna violations remain"
}

# The ECO needed no timing repair on the base it was built on. A base on which it leaves a
# negative slack stops here, so that a repair is planned within the cell budget.
set channel [open $out/corners.rpt]
foreach {corner check slack} [read $channel] {
  if {$slack < 0} {
    error "$check slack at $corner is $slack ps after the ECO"
  }
}
close $channel
