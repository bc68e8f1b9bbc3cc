lassign $argv top sdc out_dir threads
set sources [lrange $argv 4 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM

# LIBRARIES
# The same cells and rules as the partition's own synthesis.
set cell_libs {}
foreach vt {RVT LVT} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
read_liberty $cell_libs
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set_thread_count $threads

# SOURCES AND CONSTRAINTS
read_rtl -top $top {*}$sources
read_sdc $sdc

# BUILD
# The fragment is spliced into a routed layout, so it must be combinational and hold no buffer
# that the layout would not need.
synthesize -effort high
write_netlist $out_dir/fragment.v
report_cell_usage > $out_dir/cell_usage.rpt
report_checks -path_delay max > $out_dir/paths.rpt

foreach cell [get_cells *] {
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG)} [get_property $cell ref_name]]} {
    error "the fragment holds a register, [get_full_name $cell]"
  }
}
