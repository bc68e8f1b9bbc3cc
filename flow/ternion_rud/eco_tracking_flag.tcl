source flow/common.tcl
source flow/ternion_rud/setup.tcl

set eco_dir $::env(ECO_DIR)
set base_db $::env(ECO_BASE)
set partition_views $::env(PARTITION_VIEWS)

read_corner_libraries [list slow $partition_views/rud_partition_slow.lib fast $partition_views/rud_partition_fast.lib]
read_db $base_db
set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
set_cell_rules
set_routing_layers -signal M2-M7 -clock M4-M7
set_extraction_rules_file $platform/rcx_patterns.rules
set block [ord::get_db_block]
set db [ord::get_db]

# TIMING BEFORE
extract_parasitics -for_timing
report_corner_slacks $eco_dir/before.rpt

# The base's place of every cell but fill, to count the moved ones at the end.
set base_places {}
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  dict set base_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}

# The router updates the routes of whatever the edits below touch.
global_route -start_incremental

# GATES
source $::env(ECO_CELLS)

proc find_register {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "register $name is not in the database"
  }
  return $inst
}

# Nets that carry a register's value or its complement, through the buffers and inverters that
# synthesis and repair put after its QN pin. Each entry is {net polarity}, 1 for the value.
proc register_nets {name} {
  set start [[[find_register $name] findITerm QN] getNet]
  set found [list [list $start 0]]
  set queue [list [list $start 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net polarity
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} continue
      set master [[[$term getInst] getMaster] getName]
      if {[string match BUF* $master]} {
        set next [list [[[$term getInst] findITerm Y] getNet] $polarity]
      } elseif {[string match INV* $master]} {
        set next [list [[[$term getInst] findITerm Y] getNet] [expr {!$polarity}]]
      } else {
        continue
      }
      if {[lindex $next 0] eq "NULL"} continue
      lappend found $next
      lappend queue $next
    }
  }
  return $found
}

proc driver_location {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    error "net [$net getName] has no driver"
  }
  return [[$driver getInst] getLocation]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Target places: a cell that reads registers sits at their centre, and the others at the centre of
# the cells that they share nets with, found in a few sweeps.
set targets {}
set net_cells {}
foreach cell $tracking_flag_cells {
  lassign $cell name master pins
  set points {}
  foreach {pin signal} $pins {
    if {[regexp {^(q|qn|d):(.*)$} $signal -> kind register]} {
      lappend points [[find_register $register] getLocation]
    } elseif {[regexp {^net:(.*)$} $signal -> net]} {
      dict lappend net_cells $net $name
    }
  }
  if {[llength $points]} {
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    dict set targets $name [list $x $y]
  }
}
foreach {register neighbour} $tracking_flag_flops {
  if {![dict exists $targets $register]} {
    dict set targets $register [[find_register $neighbour] getLocation]
  }
}
for {set sweep 0} {$sweep < 6} {incr sweep} {
  foreach cell $tracking_flag_cells {
    lassign $cell name master pins
    if {[dict exists $targets $name] && $sweep == 0} continue
    set points {}
    foreach {pin signal} $pins {
      if {![regexp {^net:(.*)$} $signal -> net]} continue
      foreach other [dict get $net_cells $net] {
        if {$other ne $name && [dict exists $targets $other]} {
          lappend points [dict get $targets $other]
        }
      }
    }
    if {[llength $points] && ![dict exists $targets $name]} {
      set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
      set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
      dict set targets $name [list $x $y]
    }
  }
}

# NETS OF THE EXISTING LOGIC
# A register's value or complement is taken from the nearest net that carries it. Where no net
# carries the polarity needed, an inverter is added beside the cell.
set added {}
set touched {}
set inverters 0

proc new_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc register_signal {register polarity target} {
  global added touched inverters
  set best ""
  set best_distance 0
  set other ""
  foreach item [register_nets $register] {
    lassign $item net net_polarity
    set far [distance [driver_location $net] $target]
    if {$net_polarity == $polarity} {
      if {$best eq "" || $far < $best_distance} {
        set best $net
        set best_distance $far
      }
    } elseif {$other eq ""} {
      set other $net
    }
  }
  if {$best ne ""} {
    lappend touched [$best getName]
    return $best
  }
  set master [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
  set inverter [odb::dbInst_create [ord::get_db_block] $master tracking_flag_inverter$inverters]
  incr inverters
  set output [new_net tracking_flag_net_inverted$inverters]
  [$inverter findITerm A] connect $other
  [$inverter findITerm Y] connect $output
  lappend added [list [$inverter getName] $target]
  lappend touched [$other getName]
  return $output
}

set read_register [find_register $tracking_flag_read_register]
set read_input [[$read_register findITerm D] getNet]

foreach cell $tracking_flag_cells {
  lassign $cell name master pins
  set master_cell [$db findMaster $master]
  if {$master_cell eq "NULL"} {
    error "cell $master is not in the libraries"
  }
  if {[$block findInst $name] ne "NULL"} {
    error "$name is already in the database"
  }
  set inst [odb::dbInst_create $block $master_cell $name]
  set target [dict get $targets $name]
  lappend added [list $name $target]
  foreach {pin signal} $pins {
    if {[regexp {^q:(.*)$} $signal -> register]} {
      set net [register_signal $register 1 $target]
    } elseif {[regexp {^qn:(.*)$} $signal -> register]} {
      set net [register_signal $register 0 $target]
    } elseif {[regexp {^d:(.*)$} $signal -> register]} {
      set net [[[find_register $register] findITerm D] getNet]
      lappend touched [$net getName]
    } elseif {[regexp {^net:(.*)$} $signal -> net_name]} {
      set net [new_net $net_name]
    } else {
      error "$name: signal $signal is not understood"
    }
    [$inst findITerm $pin] connect $net
  }
}

# The read data's register takes the merged bit.
set read_term [$read_register findITerm D]
$read_term disconnect
$read_term connect [$block findNet $tracking_flag_read_net]

# CLOCK AND SCAN
# Each new flop takes the clock leaf net of the register beside it, so that no clock cell is added
# and the two see the same latency, and enters the scan chain just ahead of that register.
foreach {register neighbour} $tracking_flag_flops {
  set flop [find_register $register]
  set beside [find_register $neighbour]
  set clock [[$beside findITerm CLK] getNet]
  set enable [[$beside findITerm SE] getNet]
  set chain [[$beside findITerm SI] getNet]
  [$flop findITerm CLK] connect $clock
  [$flop findITerm SE] connect $enable
  [$flop findITerm SI] connect $chain
  [$beside findITerm SI] disconnect
  [$beside findITerm SI] connect [[$flop findITerm QN] getNet]
  lappend touched [$clock getName] [$enable getName] [$chain getName]
  puts "$register clocked by [$clock getName], scanned ahead of $neighbour"
}
connect_supplies

# PLACEMENT
# Fill is taken out around each target, the new cells are legalized there with every other cell
# locked, and the rows are filled again.
set fill_half_width 5000
set fill_half_height 1100
set boxes [lmap item $added {
  lassign [lindex $item 1] x y
  list [expr {$x - $fill_half_width}] [expr {$y - $fill_half_height}] [expr {$x + $fill_half_width}] \
    [expr {$y + $fill_half_height}]
}]
proc in_boxes {inst boxes} {
  set box [$inst getBBox]
  foreach area $boxes {
    lassign $area left bottom right top
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMax] > $bottom && [$box yMin] < $top} {
      return 1
    }
  }
  return 0
}
set removed_fill 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]] && [in_boxes $inst $boxes]} {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "fill cells taken out: $removed_fill"

set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
foreach item $added {
  lassign $item name target
  set inst [$block findInst $name]
  $inst setLocation {*}$target
  $inst setPlacementStatus PLACED
}
detailed_placement -max_displacement {20 4}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
filler_placement $filler_cells
connect_supplies
check_placement

# ROUTING
# Nets whose pins changed lose their wires and are routed again. An untouched net can be left with
# a pin that the router cannot reach once a new cell sits beside it (DRT-1231); its wires go too.
proc unroute {names} {
  foreach name [lsort -unique $names] {
    set net [[ord::get_db_block] findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

unroute $touched
global_route -end_incremental
set route_options [list -bottom_routing_layer M2 -top_routing_layer M7 -output_drc $eco_dir/drc.rpt]
if {[catch {detailed_route {*}$route_options} message]} {
  if {![string match *DRT-1231* $message]} {
    error $message
  }
  puts "detailed route stopped: $message"
  set beside {}
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]] || ![in_boxes $inst $boxes]} continue
    foreach term [$inst getITerms] {
      set net [$term getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        lappend beside [$net getName]
      }
    }
  }
  puts "routing again [llength [lsort -unique $beside]] nets beside the new cells"
  global_route -start_incremental
  unroute $beside
  global_route -end_incremental
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $eco_dir/antenna.rpt]
set markers [finish_route]
set faults [check_wiring]
puts "antenna violations $antennas, router markers $markers, wiring faults $faults"

# TIMING AFTER
extract_parasitics -for_timing
report_corner_slacks $eco_dir/corners.rpt
report_timing_summary $eco_dir/timing.rpt
report_checks -path_delay max -scenes slow -through [get_pins tracking_flag_next/Y] -format full_clock_expanded \
  > $eco_dir/flag_path.rpt
report_checks -path_delay min -scenes fast -to [get_pins -of_objects [get_cells {u_control.u_core_registers.events\[4\]$_DFF_P_ u_control.u_core_registers.first_symbol_delayed$_DFF_P_}] -filter "direction == input"] \
  -format full_clock_expanded > $eco_dir/flag_hold.rpt

# COUNTS
set moved 0
set new 0
foreach inst [$block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  if {![dict exists $base_places $name]} {
    incr new
  } elseif {[dict get $base_places $name] ne [list {*}[$inst getLocation] [$inst getOrient]]} {
    incr moved
    puts "moved: $name"
  }
}
set channel [open $eco_dir/figures.txt w]
puts $channel "cells_added $new"
puts $channel "cells_moved $moved"
puts $channel "inverters_added $inverters"
puts $channel "fill_removed $removed_fill"
puts $channel "router_markers $markers"
puts $channel "wiring_faults $faults"
puts $channel "antenna_violations $antennas"
close $channel

save_stage $eco_dir/final

# NETLIST
set physical_only {}
foreach lib [$db getLibs] {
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
write_verilog -remove_cells $physical_only $eco_dir/final.v
if {$markers || $faults || $antennas} {
  error "$markers router markers, $faults wiring faults and $antennas antenna violations remain"
}

# A corner left with negative slack stops the script: repair would spend the cell budget, so the
# gate list is mended instead.
set channel [open $eco_dir/corners.rpt]
foreach {corner check slack} [read $channel] {
  if {$slack < 0} {
    error "$check slack at $corner is $slack ps after the ECO"
  }
}
close $channel
