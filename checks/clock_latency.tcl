source checks/flat_design.tcl

set max_insertion 590.0
set max_partition_insertion 350.0
set max_skew 100.0
set max_partition_skew 80.0
set corners {slow fast}

# The port budgets play no part in clock arrivals, so the constraints are read as before the tree,
# which spares the search for the mean arrival over every register.
set clock_tree_built 0
if {[catch {set partitions [read_flat_design $corners]; read_sdc [constraints_file ternion_rud func]} message]} {
  puts "FAIL clock latency: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# ARRIVALS
# Each clock pin's arrival is taken midway between early and late, as the skew limits count it.
# Clock gates are left out, and the SRAMs' clock pins count with the registers.
proc arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} {
    error "no rising clk arrival at [get_full_name $pin] at $corner"
  }
  expr {($early + $late) / 2}
}

set sinks {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[string match ICG* [get_property $cell ref_name]]} continue
  dict set sinks [get_full_name $pin] [list $pin [string match fakeram* [get_property $cell ref_name]]]
}
set sram_count [llength [lmap {name sink} $sinks { if {[lindex $sink 1]} { set name } else continue }]]
if {![dict size $sinks] || $sram_count != 32} {
  puts "FAIL clock latency: [dict size $sinks] clock pins on clk, $sram_count of them SRAMs, 32 SRAMs expected"
  exit 1
}

proc spread {times} {
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

set judged {}
foreach corner $corners {
  set kit [dict get {slow SS fast FF} $corner]
  if {[catch {
    set arrivals [dict map {name sink} $sinks { arrival [lindex $sink 0] $corner }]
  } message]} {
    puts "FAIL clock latency: $message"
    exit 1
  }

  puts "took the arrivals at $corner in [expr {[clock seconds] - $start}] s"

  # PARTITIONS
  # A partition's clock pin is timed at the top-level pin that drives it, so the wire from there to
  # the partition's edge counts against the partition.
  set worst_partition 0.0
  set worst_partition_skew 0.0
  foreach partition $partitions {
    set name [get_full_name $partition]
    set net [get_nets -of_objects [get_pins $name/clk]]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      puts "FAIL clock latency: no single driver of $name/clk"
      exit 1
    }
    set entry [arrival $driver $corner]
    set own [dict filter $arrivals key "$name/*"]
    set srams [dict filter $own script {pin time} { lindex [dict get $sinks $pin] 1 }]
    if {[dict size $srams] != 4 || [dict size $own] == 4} {
      puts "FAIL clock latency: $name has [dict size $own] clock pins on clk, [dict size $srams] of them SRAMs"
      exit 1
    }
    lassign [spread [dict values $own]] low high
    lassign [spread [dict values $srams]] sram_low sram_high
    set worst_partition [expr {max($worst_partition, $high - $entry)}]
    set worst_partition_skew [expr {max($worst_partition_skew, $high - $low)}]
    puts [format "INFO %s %s: clock pin %.1f ps, %d registers and 4 SRAMs %.1f to %.1f ps (SRAMs %.1f to %.1f),\
      insertion %.1f ps, skew %.1f ps" $kit $name $entry [expr {[dict size $own] - 4}] $low $high $sram_low \
      $sram_high [expr {$high - $entry}] [expr {$high - $low}]]
  }

  # BLOCK
  set top_sinks [dict filter $arrivals script {pin time} { expr {![string match u_chain*_sub*/* $pin]} }]
  set registers [dict filter $arrivals script {pin time} { expr {![lindex [dict get $sinks $pin] 1]} }]
  lassign [spread [dict values $top_sinks]] top_low top_high
  lassign [spread [dict values $registers]] register_low register_high
  lassign [spread [dict values $arrivals]] low high
  puts [format "INFO %s top: %d registers %.1f to %.1f ps" $kit [dict size $top_sinks] $top_low $top_high]
  puts [format "INFO %s block: registers alone %.1f to %.1f ps, skew %.1f ps" $kit $register_low $register_high \
    [expr {$register_high - $register_low}]]

  # LIMITS
  set skew [expr {$high - $low}]
  lappend judged [verdict "block insertion $kit" [expr {$high <= $max_insertion}] [format \
    "%.1f ps from clk to the latest of %d clock pins, at most %.0f" $high [dict size $arrivals] $max_insertion]]
  lappend judged [verdict "block skew $kit" [expr {$skew <= $max_skew}] \
    [format "%.1f ps with the SRAMs, at most %.0f" $skew $max_skew]]
  lappend judged [verdict "partition insertion $kit" [expr {$worst_partition <= $max_partition_insertion}] \
    [format "%.1f ps from a partition's clock pin, at most %.0f" $worst_partition $max_partition_insertion]]
  lappend judged [verdict "partition skew $kit" [expr {$worst_partition_skew <= $max_partition_skew}] \
    [format "%.1f ps in the worst partition with its SRAMs, at most %.0f" $worst_partition_skew $max_partition_skew]]
}
if {!$env(CLOCK_TREE)} {
  lappend judged [verdict "clock trees" 0 "a level is read before its clock tree is built ($env(STAGES))"]
}
exit [expr {0 in $judged}]
