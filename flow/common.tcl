# KIT
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set tech_lef $::env(TECH_LEF)
set cell_lefs $::env(CELL_LEFS)
set sram_lib $lib_dir/fakeram_256x64.lib
set site asap7sc7p5t
set site_width 0.054
set row_height 0.27
set tap_master TAPCELL_ASAP7_75t_R

# SPEED GRADES
# GRADE names a speed grade other than the 900 MHz one. Its constraints are
# constraints/LEVEL_GRADE_MODE.sdc beside the 900 MHz grade's constraints/LEVEL_MODE.sdc, and its
# implementation settings flow/LEVEL/grade_GRADE.tcl, which each level's setup reads last.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
proc constraints_file {level mode} {
  if {$::grade eq ""} {
    return constraints/${level}_${mode}.sdc
  }
  return constraints/${level}_${::grade}_${mode}.sdc
}
proc read_grade_settings {level} {
  if {$::grade ne ""} {
    uplevel #0 [list source flow/$level/grade_$::grade.tcl]
  }
}

# SHARED POWER GRID
# The partition's M6 straps and the top's M7 straps use this pitch, and the partition placements
# lie a whole number of pitches apart, so that each copy meets the top's straps at the same points.
set strap_pitch 12.0

# SLOW CORNER
set slow_libs {}
foreach vt {RVT LVT SLVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}

# FAST AND TYPICAL CORNERS
proc corner_libs {corner} {
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $libs
}

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_liberty $::sram_lib
}

# Repair after the clock tree sees setup and hold at SS and FF in one session. The SRAM has one
# view, which both corners take with the derates of constraints/derates.sdc.
proc read_corner_libraries {{blocks {}}} {
  define_corners slow fast
  foreach corner {slow fast} kit {SS FF} {
    foreach lib [corner_libs $kit] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::sram_lib
    if {[dict exists $blocks $corner]} {
      read_liberty -corner $corner [dict get $blocks $corner]
    }
  }
}

proc read_kit {} {
  read_lef $::tech_lef
  foreach lef $::cell_lefs {
    read_lef $lef
  }
  read_libraries
}

# Repair keeps away from the smallest drives, which crowd the pins, and from scan flops and clock
# gates, which only the scan and RTL put in.
proc set_cell_rules {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
  source $::platform/setRC.tcl
}

# A constraint that names anything that the design lacks stops the flow: each pattern of a query
# must match.
proc read_constraints {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach query $queries {
    rename ::$query ::unchecked_$query
    proc ::$query {args} [format {
      set found [::unchecked_%1$s {*}$args]
      if {"-quiet" in $args || "-of_objects" in $args} {
        return $found
      }
      foreach pattern [lindex $args end] {
        if {![llength [::unchecked_%1$s {*}[lrange $args 0 end-1] $pattern]]} {
          error "%1$s $pattern matches nothing"
        }
      }
      return $found
    } $query]
  }
  set failed [catch {read_sdc $file} message]
  foreach query $queries {
    rename ::$query {}
    rename ::unchecked_$query ::$query
  }
  if {$failed} {
    error "$file: $message"
  }
}

# Once port delays have a reference pin, the timer lists an input port that drives nothing as an
# unconstrained endpoint. Such ports (the APB address's byte offset) are named and let pass; any
# other gap stops the flow.
proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  set gaps {}
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (is|are) \d+ (.*)\.$} $line -> verb group]} {
      if {$group ne "unconstrained endpoints"} {
        lappend gaps $line
      }
    } elseif {$group eq "unconstrained endpoints" && [regexp {^\s+(\S+)$} $line -> name]} {
      if {[unloaded_input $name]} {
        puts "unloaded input port $name is not timed"
      } else {
        lappend gaps "unconstrained endpoint $name"
      }
    } elseif {![regexp {^\s} $line]} {
      set group ""
    }
  }
  if {[llength $gaps]} {
    error "check_setup found gaps in the constraints:\n[join $gaps \n]"
  }
}

proc unloaded_input {name} {
  set port [get_ports -quiet $name]
  if {![llength $port] || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [[ord::get_db_block] findNet $name]
  expr {$net ne "NULL" && ![llength [$net getITerms]]}
}

# The functional constraints hold scan_en and test_mode by case analysis, which hides the slew of
# their nets from repair, while sign-off holds those nets to Liberty's limits in every mode. A level
# whose settings set repair_test_enables to 1 repairs the design with the two released, then holds
# them again.
set repair_test_enables 0
proc repair_design_with_test_enables {args} {
  if {$::repair_test_enables} {
    unset_case_analysis [get_ports {scan_en test_mode}]
  }
  repair_design {*}$args
  if {$::repair_test_enables} {
    set_case_analysis 0 [get_ports {scan_en test_mode}]
  }
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

proc save_stage {name} {
  write_db $name.odb
  write_def $name.def
}

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well apart from the
# registers that talk to them. Their clock pins are taken off the clock before the tree, and each
# is then put on the nearest leaf net that its own clock net reaches through buffers alone, never
# through a clock gate, so that it shares the registers' latency and keeps its function. Its own
# buffer beside the pin hangs from the net above that leaf, as a sibling of the leaf's driver, so
# that the SRAM is clocked with the registers and its load stays off their net.
proc detach_macro_clocks {master pin} {
  set detached {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    set term [$inst findITerm $pin]
    lappend detached [list $term [[$term getNet] getName]]
    $term disconnect
  }
  return $detached
}

# The net at the head of the chain of buffers that drives a net.
proc buffered_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

proc attach_macro_clocks {detached buffer} {
  set block [ord::get_db_block]
  set leaves {}
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match DFF* $name] && ![string match SDF* $name]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [dict exists $leaves [$net getName]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    dict set leaves [$net getName] [list [buffered_root $net] {*}[[$driver getInst] getLocation]]
  }
  foreach item $detached {
    lassign $item term root
    set box [$term getBBox]
    set x [$box xCenter]
    set y [$box yCenter]
    set best ""
    set best_distance 0
    dict for {name leaf} $leaves {
      lassign $leaf leaf_root leaf_x leaf_y
      if {$leaf_root ne $root} continue
      set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $name
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      error "no leaf net of the $root tree for [[$term getInst] getName]"
    }
    set leaf_driver [[[$block findNet $best] getFirstOutput] getInst]
    $term connect [[$leaf_driver findITerm A] getNet]
    set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
    insert_buffer -buffer_cell $buffer -load_pins $pin -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
      -buffer_name macro_clock -net_name macro_clock
    puts [format "%s on %s, %.1f um from its driver" [[$term getInst] getName] $best [expr {$best_distance / 1000.0}]]
  }
}

# Latency of each register's clock pin at each corner, midway between early and late, with clock
# gates and macros left out, as the skew limits count it.
proc clock_pin_latency {pin clock corner} {
  set head "([get_name [get_clocks $clock]] ^) r "
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  set at [string first $head $text]
  if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
    return [expr {($early + $late) / 2}]
  }
  return ""
}

proc register_latencies {clock corner {macros 0}} {
  set head "([get_name [get_clocks $clock]] ^) r "
  set times {}
  foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set master [[[ord::get_db_block] findInst [get_full_name $cell]] getMaster]
    if {[$master isBlock] != $macros || [string match ICG* [$master getName]]} continue
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend times [expr {($early + $late) / 2}]
    }
  }
  return $times
}

proc report_clock_tree {file {corners {slow fast}}} {
  set channel [open $file w]
  foreach corner $corners {
    set times [register_latencies clk $corner]
    if {![llength $times]} {
      close $channel
      error "no register latencies at $corner"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $channel [format "%s registers %d latency_min %.1f latency_mean %.1f latency_max %.1f skew %.1f" \
      $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    set times [register_latencies clk $corner 1]
    if {[llength $times]} {
      set low [tcl::mathfunc::min {*}$times]
      set high [tcl::mathfunc::max {*}$times]
      set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
      puts $channel [format "%s macro_pins %d latency_min %.1f latency_mean %.1f latency_max %.1f skew %.1f" \
        $corner [llength $times] $low $mean $high [expr {$high - $low}]]
    }
  }
  close $channel
  report_clock_latency >> $file
}

proc count_markers {report} {
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
  return $count
}

# Worst setup and hold slack at each corner, one line each.
proc report_corner_slacks {file} {
  set channel [open $file w]
  foreach corner {slow fast} {
    foreach side {max min} check {setup hold} {
      with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
      set slacks [regexp -all -inline -line {^\S+\s+(-?[0-9.]+)$} $text]
      set worst [tcl::mathfunc::min {*}[lmap {line slack} $slacks { set slack }]]
      puts $channel [format "%s %s %.2f" $corner $check $worst]
    }
  }
  close $channel
}

source flow/checks.tcl
