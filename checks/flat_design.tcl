source flow/common.tcl

# Reads both levels' netlists and parasitics as one flat design: the partition's netlist and SPEF
# serve all eight placements, each SPEF read under its instance's path.
proc read_flat_design {corners} {
  foreach name {PARTITION_NETLIST PARTITION_SPEF TOP_NETLIST TOP_SPEF} {
    if {![file exists $::env($name)]} {
      error "$::env($name) is missing"
    }
  }
  define_corners {*}$corners
  foreach corner $corners {
    set kit [dict get {slow SS fast FF} $corner]
    foreach lib [corner_libs $kit] {
      read_liberty -corner $corner $lib
    }
    read_liberty -corner $corner $::sram_lib
  }
  read_verilog $::env(PARTITION_NETLIST)
  read_verilog $::env(TOP_NETLIST)
  link_design ternion_rud

  set partitions [get_cells -quiet -filter "ref_name == rud_partition" u_chain*_sub*]
  if {[llength $partitions] != 8} {
    error "the top holds [llength $partitions] partition placements, eight expected"
  }
  foreach corner $corners {
    read_spef -corner $corner $::env(TOP_SPEF)
    foreach partition $partitions {
      read_spef -corner $corner -path [get_full_name $partition] $::env(PARTITION_SPEF)
    }
  }
  return $partitions
}

# Reads a mode's constraints. Once both levels have a clock tree, the clocks are propagated and the
# port budgets count from the registers' mean clock arrival, as after the flow's tree.
proc read_mode {mode} {
  set ::clock_tree_built $::env(CLOCK_TREE)
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
  read_sdc constraints/ternion_rud_$mode.sdc
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }
}

proc verdict {name passed figures} {
  puts "[expr {$passed ? {PASS} : {FAIL}}] $name: $figures"
  return $passed
}
