# Serpentine walk over flops given as {inst x y} (database units): strips of whole rows are walked
# east and west in turn, with the strip height that balances the walk back and forth across the
# flops against the zigzag inside a strip. Used by the stitch and by the chain order after the tree.
proc serpentine {flops row_pitch} {
  if {[llength $flops] < 2} {
    return [lmap flop $flops {lindex $flop 0}]
  }
  set xs [lmap flop $flops {lindex $flop 1}]
  set ys [lmap flop $flops {lindex $flop 2}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $x0)}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - $y0)}]
  set rows [expr {max(1, round(sqrt(3.0 * $width * $height / [llength $flops]) / $row_pitch))}]
  set strip [expr {$rows * $row_pitch}]
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set index [expr {($y - $y0) / $strip}]
    lappend keyed [list $index [expr {$index % 2 ? -$x : $x}] $inst]
  }
  set order [lsort -integer -index 1 $keyed]
  lmap item [lsort -integer -index 0 $order] {lindex $item 2}
}
