# VIEW SESSION
# Each session writes the views of one corner or one mode. A session with several corners loaded
# gives every corner's timing model the slow clock-to-output, which hides hold at the next level.
set database $::env(VIEW_DATABASE)
set views $::env(VIEW_FOLDER)
set view $::env(VIEW)
set model_sdc [constraints_file $design views]
if {[info exists ::env(VIEW_MODEL_SDC)]} {
  set model_sdc $::env(VIEW_MODEL_SDC)
}
set view_corners {slow SS typical TT fast FF}
set view_modes {func shift}
if {[dict exists $view_corners $view]} {
  set view_kind corner
  set corner $view
  set kit_corner [dict get $view_corners $view]
} elseif {$view in $view_modes} {
  set view_kind mode
  set corner slow
  set kit_corner SS
} else {
  error "VIEW is $view, not a corner ([dict keys $view_corners]) or a mode ($view_modes)"
}

proc read_view_libraries {blocks} {
  foreach lib [corner_libs $::kit_corner] {
    read_liberty $lib
  }
  read_liberty $::sram_lib
  foreach block $blocks {
    read_liberty $block
  }
}

# The kit's rules hold one RC corner, so every corner's SPEF carries the same parasitics. The timer
# sees an extraction only once its SPEF is read back, and a model written before that has no wires.
proc extract_view_parasitics {spef} {
  source $::platform/setRC.tcl
  set_extraction_rules_file $::platform/rcx_patterns.rules
  extract_parasitics
  write_spef $spef
  read_spef $spef
}

# Cells without signal pins (taps, fill, decap) are left out of the netlist view.
proc physical_only_masters {} {
  set masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      if {!$signal_pins} {
        lappend masters [$master getName]
      }
    }
  }
  return $masters
}

# The constraints that a timing model is written from must give no port a driving cell, since
# write_timing_model counts that cell's delay into every arc.
proc check_no_drivers {scratch} {
  write_sdc -no_timestamp $scratch
  set channel [open $scratch]
  set text [read $channel]
  close $channel
  set drivers [regexp -all -line {^set_driving_cell} $text]
  if {$drivers} {
    error "the constraints for the timing views set $drivers driving cells ($scratch)"
  }
}

# CORNER SESSION
proc write_corner_views {design sdc} {
  set ::clock_tree_built 1
  extract_view_parasitics $::views/${design}_$::corner.spef
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  check_no_drivers $::views/${design}_$::corner.constraints.sdc
  write_timing_model -library_name ${design}_$::corner $::views/${design}_$::corner.lib
}

# MODE SESSION
# The layout views come first, since extraction drops the router's patches from the database.
proc write_mode_views {design sdc} {
  if {$::view eq "func"} {
    write_abstract_lef -bloat_occupied_layers $::views/$design.lef
    write_verilog -remove_cells [physical_only_masters] $::views/$design.v
  }
  source $::platform/setRC.tcl
  set_extraction_rules_file $::platform/rcx_patterns.rules
  extract_parasitics -for_timing
  set ::clock_tree_built 1
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::views/${design}_$::view.sdc
}
