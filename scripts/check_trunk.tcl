source flow/settings.tcl
source flow/macros.tcl

read_cell_abstracts
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures 0

proc report {ok name detail} {
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}
}

proc box_microns {box} {
  list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]
}

# trunk buffers
set buffers {}
foreach inst [$block getInsts] {
  if {[string match core_trunk_* [$inst getName]]} {
    lappend buffers $inst
  }
}
set names [lmap inst $buffers {$inst getName}]
set taps [llength [lsearch -all -regexp $names {^core_trunk_tap_\d+_\d+$}]]
set branches [llength [lsearch -all -regexp $names {^core_trunk_branch_\d+$}]]
set roots [llength [lsearch -all -exact $names core_trunk_root]]
report [expr {$roots == 1 && $branches == $trunk_bands && $taps == $trunk_bands * $trunk_taps_per_band}] \
  "trunk buffers" "[llength $buffers] found, root $roots, branches $branches, taps $taps\
  (1, $trunk_bands and [expr {$trunk_bands * $trunk_taps_per_band}] planned)"

# keep-outs, from the macros and their halos
set keepouts {}
foreach inst [all_macros] {
  lassign [macro_box $inst] x0 y0 x1 y1
  set side [pin_side $inst]
  foreach edge {W E S N} {
    set margin($edge) [expr {$edge eq $side ? $macro_pin_halo : $macro_halo}]
  }
  set box [list [expr {$x0 - $margin(W)}] [expr {$y0 - $margin(S)}] \
    [expr {$x1 + $margin(E)}] [expr {$y1 + $margin(N)}]]
  lappend keepouts [list [$inst getName] $box]
}

# each buffer placed on a site of a row, clear of the macros and keep-outs
set misplaced {}
foreach inst $buffers {
  set name [$inst getName]
  set box [box_microns [$inst getBBox]]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend misplaced "$name not placed"
    continue
  }
  lassign [$inst getLocation] x y
  set on_site 0
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    lassign [$row getOrigin] row_x row_y
    if {$y != $row_y || $x < [$row_box xMin] || [[$inst getBBox] xMax] > [$row_box xMax]} continue
    if {($x - $row_x) % [[$row getSite] getWidth] == 0} {
      set on_site 1
      break
    }
  }
  if {!$on_site} {
    lappend misplaced "$name at [lrange $box 0 1] is on no site of a row"
  }
  foreach keepout $keepouts {
    lassign $keepout macro keepout_box
    if {[overlaps $box $keepout_box]} {
      lappend misplaced "$name at [lrange $box 0 1] is in the keep-out of $macro"
    }
  }
  foreach blockage [$block getBlockages] {
    if {[overlaps $box [box_microns [$blockage getBBox]]]} {
      lappend misplaced "$name at [lrange $box 0 1] is on a placement blockage"
    }
  }
}
foreach line $misplaced {
  puts "  $line"
}
report [expr {$buffers ne {} && $misplaced eq {}}] "trunk sites" \
  "[expr {[llength $buffers] - [llength [lsort -unique [lmap line $misplaced {lindex $line 0}]]]}] of\
  [llength $buffers] buffers on legal sites outside macros and keep-outs"

# rule on the nets above the taps
set unruled {}
set ruled 0
foreach inst $buffers {
  if {![regexp {^core_trunk_(repeater|root|branch)} [$inst getName]]} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL"} continue
  set rule [$net getNonDefaultRule]
  if {$rule eq "NULL" || [$rule getName] ne "core_trunk_rule"} {
    lappend unruled [$net getName]
  } else {
    incr ruled
  }
}
report [expr {$ruled > 0 && $unruled eq {}}] "trunk rule" \
  "$ruled nets from the port to the taps on the double rule[expr {$unruled eq {} ? "" : ", not: $unruled"}]"

if {$failures} {
  puts "check_trunk: $failures failed"
  exit 1
}
puts "check_trunk: all passed"
