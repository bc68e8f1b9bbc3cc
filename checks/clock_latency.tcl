source checks/flat_design.tcl

set max_insertion 590.0
set max_partition_insertion 350.0
set max_skew 100.0
set max_partition_skew 80.0

# The port budgets play no part in clock arrivals, so the constraints are read as before the tree,
# which spares the search for the mean arrival over every register.
set clock_tree_built 0
if {[catch {set partitions [read_flat_design slow]; read_sdc constraints/ternion_rud_func.sdc} message]} {
  puts "FAIL clock latency: $message"
  exit 1
}
set_propagated_clock [all_clocks]

# ARRIVALS
# Each register's clock arrival at SS is taken midway between early and late, with clock gates and
# macros left out, as the skew limits count it.
proc arrival {pin} {
  expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

set arrivals {}
foreach pin [all_registers -rise_clock clk -edge_triggered -clock_pins] {
  set cell [get_cells -of_objects $pin]
  if {[get_property $cell is_macro] || [string match ICG* [get_property $cell ref_name]]} continue
  dict set arrivals [get_full_name $pin] [arrival $pin]
}
if {![dict size $arrivals]} {
  puts "FAIL clock latency: no register on clk"
  exit 1
}

# A partition's clock pin is timed at the top-level pin that drives it, so the wire from there to
# the partition's edge counts against the partition.
set partition_lines {}
set worst_partition 0.0
set worst_partition_skew 0.0
foreach partition $partitions {
  set name [get_full_name $partition]
  set net [get_nets -of_objects [get_pins $name/clk]]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    set driver [get_ports -quiet -of_objects $net]
  }
  if {[llength $driver] != 1} {
    puts "FAIL clock latency: no single driver of $name/clk"
    exit 1
  }
  set entry [arrival $driver]
  set own [dict filter $arrivals key "$name/*"]
  if {![dict size $own]} {
    puts "FAIL clock latency: no register of $name on clk"
    exit 1
  }
  set low [tcl::mathfunc::min {*}[dict values $own]]
  set high [tcl::mathfunc::max {*}[dict values $own]]
  set worst_partition [expr {max($worst_partition, $high - $entry)}]
  set worst_partition_skew [expr {max($worst_partition_skew, $high - $low)}]
  set line "INFO %s: %d registers, clock pin %.1f ps, registers %.1f to %.1f ps, insertion %.1f ps, skew %.1f ps"
  lappend partition_lines [format $line $name [dict size $own] $entry $low $high [expr {$high - $entry}] \
    [expr {$high - $low}]]
}
puts [join $partition_lines \n]

set top_registers [dict filter $arrivals script {pin time} { expr {![string match u_chain*_sub*/* $pin]} }]
set times [dict values $arrivals]
set low [tcl::mathfunc::min {*}$times]
set high [tcl::mathfunc::max {*}$times]
set top_times [dict values $top_registers]
puts [format "INFO top: %d registers, %.1f to %.1f ps" [llength $top_times] \
  [tcl::mathfunc::min {*}$top_times] [tcl::mathfunc::max {*}$top_times]]

# LIMITS
set spread [expr {$high - $low}]
set judged {}
lappend judged [verdict "block insertion" [expr {$high <= $max_insertion}] \
  [format "%.1f ps from clk to the latest of %d registers, at most %.0f" $high [llength $times] $max_insertion]]
lappend judged [verdict "block skew" [expr {$spread <= $max_skew}] [format "%.1f ps, at most %.0f" $spread $max_skew]]
lappend judged [verdict "partition insertion" [expr {$worst_partition <= $max_partition_insertion}] \
  [format "%.1f ps from a partition's clock pin, at most %.0f" $worst_partition $max_partition_insertion]]
lappend judged [verdict "partition skew" [expr {$worst_partition_skew <= $max_partition_skew}] \
  [format "%.1f ps in the worst partition, at most %.0f" $worst_partition_skew $max_partition_skew]]
if {!$env(CLOCK_TREE)} {
  lappend judged [verdict "clock trees" 0 "a level is read before its clock tree is built ($env(STAGES))"]
}
exit [expr {0 in $judged}]
