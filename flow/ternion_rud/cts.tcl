source flow/common.tcl
source flow/ternion_rud/setup.tcl

read_corner_libraries [list slow $partition_build/views/rud_partition_slow.lib \
  fast $partition_build/views/rud_partition_fast.lib]
read_db $build/place/place.odb
read_constraints $sdc
set_cell_rules
set_wire_rc -clock -layer M5

# CLOCK TREE
# Nets of the tree that reach no register or macro clock pin are priced and routed on the trunk
# layers from the start.
set_routing_layers -signal M2-M7 -clock $trunk_layers
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_slew $clock_max_slew -distance_between_buffers $clock_buffer_distance

# PARTITION CLOCK PINS
# Each partition clock pin gets a buffer of its own beside it. Where one leaf net fed two pins, the
# far pin of the mirrored south row saw the slow edge of the long wire, and that partition's
# registers came about 47 ps later than its twin's.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $partition_master} continue
  set box [[$inst findITerm clk] getBBox]
  set location [list [expr {[$box xCenter] / 1000.0}] [expr {[$box yCenter] / 1000.0}]]
  insert_buffer -buffer_cell $partition_clock_buffer -load_pins [get_pins [$inst getName]/clk] -location $location \
    -buffer_name partition_clock -net_name partition_clock
}
detailed_placement
connect_supplies

set clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $build/cts/clock_tree_built.rpt

# BALANCE TO THE PARTITIONS
# Each branch of the tree that serves only the top's registers starts where it leaves a net that
# also leads to a partition. A copy of the branch's driver goes in at each start, so that the
# branch keeps its drive and its skew, until the top's mean register latency at SS is within half
# a stage of the partitions' pin latency plus their own mean latency.
proc clock_loads {net} {
  set registers 0
  set blocks 0
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      incr blocks
    } elseif {[regexp {^(BUF|INV|CKINV)} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lassign [clock_loads [$output getNet]] more_registers more_blocks
          incr registers $more_registers
          incr blocks $more_blocks
        }
      }
    } else {
      incr registers
    }
  }
  return [list $registers $blocks]
}

proc register_branches {net} {
  lassign [clock_loads $net] registers blocks
  if {!$blocks} {
    return [expr {$registers ? [list $net] : {}}]
  }
  set branches {}
  foreach term [$net getITerms] {
    if {![$term isInputSignal]} continue
    set inst [$term getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend branches {*}[register_branches [$output getNet]]
      }
    }
  }
  return $branches
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

set channel [open $partition_clock_report]
regexp -line {^slow registers \d+ latency_min \S+ latency_mean (\S+)} [read $channel] -> partition_mean
close $channel
set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set added 0
for {set round 0} {$round < 12} {incr round} {
  set target [expr {[mean [register_latencies clk slow 1]] + $partition_mean}]
  set gap [expr {$target - [mean [register_latencies clk slow]]}]
  puts [format "balance round %d: top registers %.1f ps before the partitions" $round $gap]
  if {$round == 1} {
    set step [expr {$last_gap - $gap}]
  }
  if {$round > 0 && $gap < $step / 2} break
  foreach net [register_branches $root] {
    set driver [[$net getFirstOutput] getInst]
    insert_buffer -net [$net getName] -buffer_cell [[$driver getMaster] getName] -buffer_name clock_delay \
      -net_name clock_delay
    incr added
  }
  detailed_placement
  estimate_parasitics -placement
  set last_gap $gap
}
puts "$added delay buffers on the top's branches"

# TRUNK
# Every clock net that reaches no register of the top is trunk: it gets the wide rule and keeps to
# the trunk layers.
create_ndr -name clock_trunk -width {M6:M7 *2} -spacing {M6:M7 *2}
set trunk {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  lassign [clock_loads $net] registers blocks
  if {$blocks && !$registers} {
    lappend trunk [$net getName]
  }
}
foreach name $trunk {
  assign_ndr -ndr clock_trunk -net $name
}
set_net_routing -layers $trunk_layers [get_nets $trunk]
puts "[llength $trunk] trunk nets"
set_routing_layers -signal M2-M7 -clock M4-M7
connect_supplies

# BUDGETS ON THE BALANCED TREE
read_constraints $sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_tree $build/cts/clock_tree.rpt

# TIMING REPAIR AT SS AND FF
repair_timing -setup
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies

# REPORTS
estimate_parasitics -placement
report_timing_summary $build/cts/timing.rpt
report_corner_slacks $build/cts/corners.rpt
report_clock_tree $build/cts/clock_tree_repaired.rpt

# CHECKS
check_supplies
check_constraints $build/cts/check_setup.rpt

save_stage $build/cts/cts
