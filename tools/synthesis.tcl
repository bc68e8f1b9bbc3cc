lassign $argv level design_json out_dir threads partition_lib
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# DESIGN FILES
proc json_string {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\"(\[^\"\]*)\"" $text -> value]} {
    error "$key is missing from the design file"
  }
  return $value
}

proc json_list {text key} {
  if {![regexp "\"$key\"\\s*:\\s*\\\[(\[^\]\]*)\\\]" $text -> body]} {
    error "$key is missing from the design file"
  }
  return [lmap item [regexp -all -inline {"[^"]*"} $body] { string trim $item \" }]
}

set channel [open $design_json]
set design_text [read $channel]
close $channel
set top [json_string $design_text top]
set sources [json_list $design_text files]
set include_dirs [json_list $design_text inc]
if {![llength $sources]} {
  error "$design_json lists no source files"
}

# SPEED GRADE
# GRADE names a speed grade other than the 900 MHz one. It synthesizes with its own functional
# constraints, and its layout settings (flow/LEVEL/grade_GRADE.tcl) may set the threshold voltages
# that synthesis maps to, the first of which sets the units, and a setup margin in ps that
# synthesis adds to the clock's uncertainty.
set grade [expr {[info exists ::env(GRADE)] ? $::env(GRADE) : ""}]
set synth_vts {RVT LVT}
set synth_setup_margin 0
set sdc constraints/${level}_func.sdc
if {$grade ne ""} {
  set sdc constraints/${level}_${grade}_func.sdc
  source flow/$level/grade_$grade.tcl
}

# LIBRARIES
# The SRAM view comes last.
set cell_libs {}
foreach vt $synth_vts {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $cell_libs
read_liberty $lib_dir/fakeram_256x64.lib

# The top reads the partition's timing view, so that the partition is a library cell: its paths are
# timed, and it is written without the RTL's parameters, which layout tools refuse.
if {$partition_lib ne ""} {
  read_liberty $partition_lib
}

# Flops map to DFFHQN only, which has a scan twin of the same polarity (SDFH); scan and clock
# gate cells come in by hand, and the smallest drives crowd the pins.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set_thread_count $threads

# SOURCES
set rtl_options [list -top $top]
foreach dir $include_dirs {
  lappend rtl_options -include $dir
}
if {$partition_lib ne ""} {
  lappend rtl_options -blackbox rud_partition
}
read_rtl {*}$rtl_options {*}$sources

# REGISTERS
# Every register of the RTL stays, under its name and polarity, so that the checks can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc
# A grade's setup margin comes on top of the constraints' 33 ps of setup uncertainty on clk.
if {$synth_setup_margin > 0} {
  set_clock_uncertainty -setup [expr {33 + $synth_setup_margin}] [get_clocks clk]
}

# An always-enabled clock gate is kept only when it is untouchable.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $clock_gates]} {
  set_dont_touch $clock_gates
}

# BUILD
# The inner stages guide the equivalence check of the placed netlist and leave the netlist unchanged.
synthesize -effort high -stages $out_dir/stages
write_netlist $out_dir/synth.v

# REPORTS
report_results > $out_dir/synth_results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_delay max -group_path_count 10 > $out_dir/synth_paths.rpt

set all_cells 0
set buffers 0
set ties 0
set registers 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
  set master [get_property $cell ref_name]
  set cell_area [get_property $cell area]
  incr all_cells
  if {$master eq "rud_partition" || [string match fakeram* $master]} {
    incr macros
    continue
  }
  set area [expr {$area + $cell_area}]
  if {[string match TIE* $master]} {
    incr ties
  } elseif {[get_property $cell is_buffer]} {
    incr buffers
  } elseif {[regexp {^(DFF|SDF)} $master]} {
    incr registers
  }
}
set channel [open $out_dir/cell_counts.txt w]
puts $channel "synth_cells [expr {$all_cells - $macros}]"
puts $channel "logic_cells [expr {$all_cells - $macros - $buffers - $ties}]"
puts $channel "buffers $buffers"
puts $channel "ties $ties"
puts $channel "registers $registers"
puts $channel "macros_and_partitions $macros"
puts $channel [format "standard_cell_area_um2 %.1f" $area]
close $channel
