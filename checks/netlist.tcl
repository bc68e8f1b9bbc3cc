source flow/common.tcl

set def $::env(LAYOUT_DEF)
set netlist $::env(NETLIST)
set spef $::env(SPEF)

read_lef $tech_lef
foreach lef [concat $cell_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_libraries
foreach lib $::env(BLOCK_LIBS) {
  read_liberty $lib
}
read_def $def

# Taps, fill and decap cells have no function and no timing view, so the netlist leaves them out.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $netlist

# PARASITICS
# A routed layout is extracted with the kit's rules. Before routing the wires are estimated from
# the placement, as the flow's own reports do.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement -spef_file $spef
}
puts "wrote $netlist and $spef from [expr {$routed ? {routed} : {placed}}] $def"
