source checks/flat_design.tcl

set mode $::env(MODE)
set report $::env(REPORT)
if {[catch {read_flat_design {slow fast}; read_mode $mode} message]} {
  puts "FAIL flat timing in $mode mode: $message"
  exit 1
}
puts "read the constraints in [expr {[clock seconds] - $start}] s"
set clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]
puts "INFO $clocks clocks, parasitics of the partition $env(PARTITION_SPEF) and the top $env(TOP_SPEF)"

# SLACK BY CORNER
# Setup is judged at SS, hold at SS and FF. A corner without a constrained path fails.
set met 1
foreach corner {slow fast} sides [list {max min} min] {
  foreach side $sides {
    set worst [sta::worst_slack -scene $corner -$side]
    set total [sta::total_negative_slack -scene $corner -$side]
    set check [dict get {max setup min hold} $side]
    set known [expr {abs($worst) < 1e6}]
    set figures [format "WNS %.1f ps, TNS %.1f ps, worst slack %s" [expr {min($worst, 0.0)}] $total \
      [expr {$known ? [format "%.1f ps" $worst] : "none, no constrained path"}]]
    if {![verdict "$check $mode [dict get {slow SS fast FF} $corner]" [expr {$known && $worst >= 0}] $figures]} {
      set met 0
    }
    report_checks -path_delay $side -scenes $corner -group_path_count 5 -digits 1 >> $report
    puts "timed $check at $corner in [expr {[clock seconds] - $start}] s"
  }
}
exit [expr {$met ? 0 : 1}]
