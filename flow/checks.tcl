# Each macro is placed, fixed, on the manufacturing grid, inside the core and clear of the others.
proc check_macros {insts keepout} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  set boxes {}
  foreach inst $insts {
    set name [$inst getName]
    if {![$inst isFixed]} {
      error "$name is not fixed"
    }
    set box [$inst getBBox]
    foreach value [list [$box xMin] [$box yMin]] {
      if {$value % $grid} {
        error "$name is off the manufacturing grid"
      }
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "$name lies outside the core"
    }
    foreach other $boxes {
      lassign $other other_name x0 y0 x1 y1
      set gap [expr {int(2 * $keepout * 1000)}]
      if {[$box xMin] < $x1 + $gap && [$box xMax] + $gap > $x0
          && [$box yMin] < $y1 + $gap && [$box yMax] + $gap > $y0} {
        error "$name and $other_name are closer than their keep-outs"
      }
    }
    lappend boxes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Every supply pin of every instance is on its net, and each net's grid is joined up.
proc check_supplies {args} {
  set loose {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
      set type [[$term getMTerm] getSigType]
      if {$type in {POWER GROUND} && [$term getNet] eq "NULL"} {
        lappend loose "[$inst getName]/[[$term getMTerm] getName]"
      }
    }
  }
  if {[llength $loose]} {
    error "[llength $loose] supply pins are not connected, such as [lrange $loose 0 4]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net {*}$args
  }
}

# Standard-cell area (taps, buffers and ties in; fill and decap out) over the core area less the
# macros and their keep-outs, in percent.
proc utilization {macro_master pin_keepout keepout} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy]}]
  set cell_area 0.0
  set rims {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq $macro_master} {
      set box [$inst getBBox]
      set pin_margin [expr {int($pin_keepout * 1000)}]
      set margin [expr {int($keepout * 1000)}]
      if {[$inst getOrient] eq "MY"} {
        set left [expr {[$box xMin] - $margin}]
        set right [expr {[$box xMax] + $pin_margin}]
      } else {
        set left [expr {[$box xMin] - $pin_margin}]
        set right [expr {[$box xMax] + $margin}]
      }
      set left [expr {max($left, [$core xMin])}]
      set right [expr {min($right, [$core xMax])}]
      set bottom [expr {max([$box yMin] - $margin, [$core yMin])}]
      set top [expr {min([$box yMax] + $margin, [$core yMax])}]
      lappend rims [list $left $bottom $right $top]
    } elseif {![$master isBlock] && ![string match FILLER* $name] && ![string match DECAP* $name]} {
      set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    }
  }
  set taken 0.0
  foreach rim $rims {
    lassign $rim left bottom right top
    set taken [expr {$taken + double($right - $left) * ($top - $bottom)}]
  }
  foreach first $rims {
    foreach second $rims {
      if {$first eq $second} continue
      set dx [expr {min([lindex $first 2], [lindex $second 2]) - max([lindex $first 0], [lindex $second 0])}]
      set dy [expr {min([lindex $first 3], [lindex $second 3]) - max([lindex $first 1], [lindex $second 1])}]
      if {$dx > 0 && $dy > 0} {
        set taken [expr {$taken - 0.5 * $dx * $dy}]
      }
    }
  }
  expr {100.0 * $cell_area / ($core_area - $taken)}
}

# The outline is fixed, so a netlist whose cells no longer come to the target stops the floorplan.
proc check_outline_fit {expected target tolerance} {
  if {abs($expected - $target) > $tolerance} {
    error [format "the cells come to %.1f%% of the fixed outline, outside %.0f +/- %.0f%%" $expected $target \
      $tolerance]
  }
}

proc report_timing_summary {file} {
  report_tns > $file
  report_wns >> $file
  report_worst_slack -max >> $file
  report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $file
}
