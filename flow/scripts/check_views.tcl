source flow/common.tcl

set design $::env(VIEW_DESIGN)
set views $::env(VIEW_FOLDER)
set part $::env(CHECK_PART)
set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "FAIL $message"
}

proc read_text {path} {
  if {![file exists $path]} {
    error "$path is missing"
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# Ports of the netlist view, bit by bit, with their direction.
proc netlist_ports {netlist design} {
  if {![file exists $netlist]} {
    error "$netlist is missing"
  }
  set channel [open $netlist]
  set inside 0
  set ports {}
  while {[gets $channel line] >= 0} {
    if {[regexp "^module $design\\M" $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+);} $line -> direction range high low name]} {
      if {$range ne ""} {
        for {set bit [expr {min($low, $high)}]} {$bit <= max($low, $high)} {incr bit} {
          dict set ports "$name\[$bit\]" $direction
        }
      } else {
        dict set ports $name $direction
      }
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    }
  }
  close $channel
  if {!$inside} {
    error "$netlist has no module $design"
  }
  return $ports
}

proc read_lefs {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::env(BLOCK_LEFS)] {
    read_lef $lef
  }
}

# ABSTRACT AND TIMING MODELS
# The LEF must read back as a block of the die's size, with a pin for every port of the netlist and
# both supplies. The three models are then read as the corners of a one-instance design that the
# LEF links, and every clock-to-output arc must be slower at SS than at TT, and at TT than at FF.
proc check_abstract {} {
  set design $::design
  read_lefs
  read_lef $::views/$design.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "$::views/$design.lef has no macro $design"
  }
  if {[$master getType] ne "BLOCK"} {
    fail "$design is of class [$master getType], not BLOCK"
  }

  # DIE SIZE
  set def [open $::env(VIEW_DATABASE)/final.def]
  set head [read $def 20000]
  close $def
  if {![regexp {UNITS DISTANCE MICRONS (\d+)} $head -> units] ||
      ![regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $head -> x0 y0 x1 y1]} {
    error "no die area in $::env(VIEW_DATABASE)/final.def"
  }
  set lef_units [[[ord::get_db] getTech] getLefUnits]
  set die [list [expr {($x1 - $x0) / double($units)}] [expr {($y1 - $y0) / double($units)}]]
  set size [list [expr {[$master getWidth] / double($lef_units)}] [expr {[$master getHeight] / double($lef_units)}]]
  puts [format "abstract %s: %.3f x %.3f um, die %.3f x %.3f um" $design {*}$size {*}$die]
  foreach lef_side $size die_side $die {
    if {abs($lef_side - $die_side) > 0.001} {
      fail "the abstract is [join $size { x }] um, the die [join $die { x }] um"
      break
    }
  }

  # PINS
  set pins {}
  set supplies {}
  foreach mterm [$master getMTerms] {
    set shapes 0
    foreach mpin [$mterm getMPins] {
      incr shapes [llength [$mpin getGeometry]]
    }
    if {!$shapes} {
      fail "pin [$mterm getName] has no shape"
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supplies [$mterm getName]
    } else {
      dict set pins [$mterm getName] [string tolower [$mterm getIoType]]
    }
  }
  foreach supply {VDD VSS} {
    if {$supply ni $supplies} {
      fail "the abstract has no $supply pin"
    }
  }
  set ports [netlist_ports $::views/$design.v $design]
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      fail "port $name of the netlist has no pin in the abstract"
    } elseif {[dict get $pins $name] ne $direction} {
      fail "pin $name is [dict get $pins $name] in the abstract and $direction in the netlist"
    }
  }
  foreach name [dict keys $pins] {
    if {![dict exists $ports $name]} {
      fail "pin $name of the abstract is no port of the netlist"
    }
  }
  puts "abstract $design: [dict size $pins] signal pins, supplies [lsort $supplies]"

  # TIMING MODELS
  set corners {slow typical fast}
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner $::views/${design}_$corner.lib
    set lib_pins {}
    foreach pin [get_lib_pins ${design}_$corner/$design/*] {
      lappend lib_pins [get_full_name $pin]
    }
    foreach name [dict keys $pins] {
      if {[lsearch -exact $lib_pins $name] < 0 && [lsearch -exact $lib_pins [regsub {\[\d+\]$} $name ""]] < 0} {
        fail "pin $name of the abstract is not in the $corner model"
      }
    }
  }
  write_wrapper $::views/check/wrapper.v $design $pins
  read_verilog $::views/check/wrapper.v
  link_design wrapper
  foreach clock $::env(VIEW_CLOCKS) {
    create_clock -name $clock -period 1000 [get_ports $clock]
  }
  # The models give each arc from the clock pin less the clock tree's delay, which only a
  # propagated clock adds back.
  set_propagated_clock [all_clocks]

  set compared 0
  set arrivals {}
  set groups {}
  foreach port [all_outputs] {
    set name [get_full_name $port]
    set arrival {}
    foreach corner $corners {
      dict set arrival $corner [latest_arrival $port $corner]
    }
    if {[dict get $arrival slow] eq ""} {
      fail "output $name has no clock-to-output arc"
      continue
    }
    lassign [dict values $arrival] slow typical fast
    if {!($slow > $typical && $typical > $fast)} {
      fail "output $name arrives at $slow ps at SS, $typical ps at TT and $fast ps at FF"
    }
    incr compared
    set group [regsub {\[\d+\]$} $name ""]
    foreach corner $corners {
      dict lappend arrivals $corner [dict get $arrival $corner]
      dict lappend groups $group $corner [dict get $arrival $corner]
    }
  }
  foreach corner $corners {
    set times [dict get $arrivals $corner]
    puts [format "model %s %s: clock to output %.1f to %.1f ps over %d outputs" $design $corner \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] $compared]
  }
  dict for {group times} $groups {
    set line "clock to output of $group:"
    foreach corner $corners {
      set values [lmap {key time} $times { if {$key ne $corner} continue; set time }]
      append line [format " %s %.1f to %.1f ps" $corner [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
    }
    puts $line
  }
}

proc write_wrapper {path design pins} {
  file mkdir [file dirname $path]
  set buses {}
  dict for {name direction} $pins {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
      dict lappend buses $base $bit
      dict set directions $base $direction
    } else {
      dict set buses $name {}
      dict set directions $name $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {name bits} $buses {
    set range ""
    if {[llength $bits]} {
      set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
    }
    lappend declarations "  [dict get $directions $name] $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set channel [open $path w]
  puts $channel "module wrapper([join [dict keys $buses] {, }]);"
  puts $channel [join $declarations \n]
  puts $channel "  $design u_block (\n[join $connections ",\n"]);"
  puts $channel "endmodule"
  close $channel
}

# Latest arrival at a port over its clocks and edges, in ps, or nothing.
proc latest_arrival {port corner} {
  sta::redirect_string_begin
  report_arrival -scene $corner -digits 3 $port
  set text [sta::redirect_string_end]
  set latest ""
  foreach {match early late} [regexp -all -inline {\([^)]+\) [rf] (-?[0-9.]+):(-?[0-9.]+)} $text] {
    if {$latest eq "" || $late > $latest} {
      set latest $late
    }
  }
  return $latest
}

# The net that a driver pin drives, or that of the same name for a port, or nothing.
proc driven_net {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    return [get_nets -quiet $name]
  }
  set net [sta::Pin_net $pin]
  if {$net eq "NULL" || $net eq ""} {
    return ""
  }
  return [get_nets -quiet [get_full_name $net]]
}

# CONSTRAINTS
# The timing models' constraints must be the functional mode's in all but the driving cells and the
# reference pin of the port delays, which the drivers move.
proc constraint_lines {path} {
  set lines {}
  foreach line [split [read_text $path] \n] {
    if {$line eq "" || [string match #* $line] || [string match set_driving_cell* $line]} continue
    lappend lines [regsub -all {\-reference_pin \[get_pins \{[^\}]*\}\]} $line {-reference_pin REFERENCE}]
  }
  return [lsort $lines]
}

proc check_constraints {} {
  set functional [constraint_lines $::views/${::design}_func.sdc]
  foreach corner {slow typical fast} {
    set model [constraint_lines $::views/${::design}_$corner.constraints.sdc]
    set only_functional 0
    set only_model 0
    foreach line $functional {
      if {[lsearch -exact -sorted $model $line] < 0} {
        incr only_functional
        set example $line
      }
    }
    foreach line $model {
      if {[lsearch -exact -sorted $functional $line] < 0} {
        incr only_model
        set example $line
      }
    }
    if {$only_functional || $only_model} {
      fail "the $corner model's constraints differ from the functional mode's in [expr {$only_functional + $only_model}] lines, such as: $example"
    }
  }
  puts "constraints $::design: the models' constraints are the functional mode's, [llength $functional] lines, without driving cells"
}

# PARASITICS
# The netlist view with one corner's SPEF must leave no driver of a loaded net without parasitics.
proc check_parasitics {corner} {
  set design $::design
  read_lefs
  foreach lib [corner_libs [dict get {slow SS typical TT fast FF} $corner]] {
    read_liberty $lib
  }
  read_liberty $::sram_lib
  foreach model $::env(BLOCK_MODELS) {
    read_liberty ${model}_$corner.lib
  }
  read_verilog $::views/$design.v
  link_design $design
  set spef $::views/${design}_$corner.spef
  read_spef $spef
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
      ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation printed no counts"
  }
  set missing 0
  set dangling 0
  foreach line [split $text \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} continue
    set net [driven_net $name]
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
      fail "driver $name of net [get_full_name $net] has no parasitics in $spef"
      incr missing
    } else {
      incr dangling
    }
  }
  if {$partial} {
    fail "$partial drivers have only part of their parasitics in $spef"
  }
  set nets [regexp -all -line {^\*D_NET} [read_text $spef]]
  puts "parasitics $design $corner: $nets nets, $missing loaded drivers without parasitics, $dangling drivers without a load"
}

if {$part eq "abstract"} {
  check_abstract
  check_constraints
} elseif {[regexp {^parasitics (\w+)$} $part -> corner]} {
  check_parasitics $corner
} else {
  error "CHECK_PART is $part"
}
if {[llength $failures]} {
  error "[llength $failures] view checks failed"
}
puts "PASS views of $design: $part"
