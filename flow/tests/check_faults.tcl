source flow/common.tcl
source flow/rud_partition/setup.tcl

read_libraries
read_db $build/place/place.odb
file mkdir $build/check_faults
set missed 0
set caught 0

proc expect_failure {title script} {
  if {[catch {uplevel #0 $script} message]} {
    puts "caught: $title: [lindex [split $message \n] 0]"
    incr ::caught
  } else {
    puts "missed: $title"
    incr ::missed
  }
}

proc write_file {path text} {
  set channel [open $path w]
  puts $channel $text
  close $channel
}

# UNCONSTRAINED PORTS
set clock_only $build/check_faults/clock_only.sdc
write_file $clock_only "create_clock -name clk -period 1111 \[get_ports clk\]"
expect_failure "ports without delays" {
  read_constraints $clock_only
  check_constraints $build/check_faults/check_setup.rpt
}

# CONSTRAINT ON A MISSING PORT
set missing $build/check_faults/missing_port.sdc
write_file $missing [join {
  "create_clock -name clk -period 1111 \[get_ports clk\]"
  "set_input_delay -clock clk 100 \[get_ports {fft_valid no_such_port}\]"
} "\n"]
expect_failure "constraint naming a missing port" {read_constraints $missing}

# CELLS THAT NO LONGER FIT THE OUTLINE
set placed [utilization $sram_master $sram_pin_keepout $sram_keepout]
expect_failure "cells at 1.2 times the placed area" {
  check_outline_fit [expr {1.2 * $placed}] $target_utilization $utilization_tolerance
}

# ILLEGAL MACROS
set srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
set first [lindex $srams 0]
set second [lindex $srams 1]
$first setPlacementStatus PLACED
expect_failure "macro not fixed" {check_macros $srams $sram_keepout}
$first setPlacementStatus FIRM
lassign [$second getLocation] x y
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
expect_failure "macros overlapping" {check_macros $srams $sram_keepout}
$second setPlacementStatus PLACED
$second setLocation $x $y
$second setPlacementStatus FIRM

# LOOSE SUPPLY PIN
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
expect_failure "unconnected supply pin" {check_supplies}

puts "$caught passed, $missed failed"
if {$missed} {
  error "$missed checks let a bad input through"
}
