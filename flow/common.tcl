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

proc read_libraries {} {
  foreach lib $::slow_libs {
    read_liberty $lib
  }
  read_liberty $::sram_lib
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

proc check_constraints {report} {
  check_setup -verbose > $report
  set channel [open $report]
  set text [read $channel]
  close $channel
  if {[regexp -line {^Warning: There (is|are) .*} $text]} {
    error "check_setup found gaps in the constraints:\n$text"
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

source flow/checks.tcl
