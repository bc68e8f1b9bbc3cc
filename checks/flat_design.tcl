source flow/common.tcl

# Reads both levels' netlists and parasitics as one flat design, with one scene for each corner. The
# partition's netlist and SPEF serve all eight placements, each SPEF read under its instance's path.
proc read_flat_design {corners} {
  set ::start [clock seconds]
  foreach name {PARTITION_NETLIST PARTITION_SPEF TOP_NETLIST TOP_SPEF} {
    if {![file exists $::env($name)]} {
      error "$::env($name) is missing"
    }
  }

  # LIBRARIES
  set scene_libs {}
  set loaded {}
  foreach corner $corners {
    set libs [concat [corner_libs [dict get {slow SS fast FF} $corner]] [list $::sram_lib]]
    foreach lib $libs {
      if {$lib ni $loaded} {
        read_liberty $lib
        lappend loaded $lib
      }
    }
    dict set scene_libs $corner $libs
  }

  # NETLISTS
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design ternion_rud
  set partitions [get_cells -quiet -filter "ref_name == rud_partition" u_chain*_sub*]
  if {[llength $partitions] != 8} {
    error "the top holds [llength $partitions] partition placements, eight expected"
  }

  # PARASITICS
  # A read with -corner replaces that corner's parasitics, so that only the last of the nine reads
  # would count. Each corner's reads go into one named set instead, which its scene then takes. Only
  # the bad-input case names a placement in SPEF_LEFT_OUT.
  set left_out [expr {[info exists ::env(SPEF_LEFT_OUT)] ? $::env(SPEF_LEFT_OUT) : ""}]
  foreach corner $corners {
    read_spef -name $corner $::env(TOP_SPEF)
    foreach partition $partitions {
      set path [get_full_name $partition]
      if {$path eq $left_out} {
        puts "INFO parasitics of $path left out at [dict get {slow SS fast FF} $corner]"
        continue
      }
      read_spef -name $corner -path $path $::env(PARTITION_SPEF)
    }
  }
  foreach corner $corners {
    define_scene $corner -liberty [dict get $scene_libs $corner] -spef $corner
  }
  puts "read both levels in [expr {[clock seconds] - $::start}] s"
  check_annotation $corners $partitions
  puts "counted the parasitics in [expr {[clock seconds] - $::start}] s"
  return $partitions
}

# ANNOTATION
# Every driver of a placement or of the top is counted, with those that the timer lists as lacking
# parasitics. A driver that has no load has no wire to extract (an adder's unused carry, the APB
# address's byte offset). A placement or the top fails on any other driver without parasitics.
proc check_annotation {corners partitions} {
  set owners [concat [lmap partition $partitions { get_full_name $partition }] top]
  set drivers [dict create]
  foreach owner $owners {
    dict set drivers $owner 0
  }
  foreach pin [get_pins -hierarchical -filter "direction == output" *] {
    if {![get_property $pin is_hierarchical]} {
      dict incr drivers [owner_of [get_full_name $pin] $owners]
    }
  }
  dict incr drivers top [llength [all_inputs]]

  set complete 1
  foreach corner $corners {
    with_output_to_variable text [list report_parasitic_annotation -name $corner -report_unannotated]
    set missing [dict map {owner count} $drivers { list }]
    set unloaded [dict map {owner count} $drivers { expr 0 }]
    set sections 0
    set listed 0
    set found 0
    foreach line [split $text \n] {
      if {[regexp {^Found (\d+) (partially )?unannotated drivers\.$} $line -> count partial]} {
        incr sections
        incr listed $count
      } elseif {[regexp {^ (\S+)$} $line -> name]} {
        incr found
        set owner [owner_of $name $owners]
        if {$partial eq "" && ![loaded $name]} {
          dict incr unloaded $owner
        } else {
          dict lappend missing $owner $name
        }
      }
    }
    if {$sections != 2 || $found != $listed} {
      error "the annotation report at $corner could not be read ($sections sections, $found of $listed drivers)"
    }
    set kit [dict get {slow SS fast FF} $corner]
    set counts {}
    dict for {owner total} $drivers {
      set names [dict get $missing $owner]
      set annotated [expr {$total - [dict get $unloaded $owner] - [llength $names]}]
      set line [format "%s at %s: %d of %d drivers annotated, %d without a load" $owner $kit $annotated $total \
        [dict get $unloaded $owner]]
      if {[llength $names] || !$annotated} {
        puts "FAIL parasitics of $line, [llength $names] without parasitics ([lindex $names 0] first)"
        set complete 0
      } else {
        puts "parasitics of $line"
      }
      lappend counts "$owner $annotated"
    }
    puts "INFO parasitics at $kit, annotated drivers: [join $counts {, }]"
  }
  if {!$complete} {
    error "a placement or the top is timed without its parasitics"
  }
}

proc owner_of {name owners} {
  set head [lindex [split $name /] 0]
  expr {$head in $owners ? $head : "top"}
}

# A name that the timer does not find again counts as loaded, so that it fails.
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    set net [get_nets -quiet -of_objects $pin]
  } elseif {[llength [get_ports -quiet $name]]} {
    set net [get_nets -quiet $name]
  } else {
    return 1
  }
  # An unconnected pin gives the timer's NULL net, which net_load_pins would crash on.
  expr {[llength $net] == 1 && $net ne "NULL" && [llength [sta::net_load_pins $net]]}
}

# Reads a mode's constraints. Once both levels have a clock tree, the clocks are propagated and the
# port budgets count from the registers' mean clock arrival, as after the flow's tree.
proc read_mode {mode} {
  set ::clock_tree_built $::env(CLOCK_TREE)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  read_sdc [constraints_file ternion_rud $mode]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc verdict {name passed figures} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $figures"
  return $passed
}
