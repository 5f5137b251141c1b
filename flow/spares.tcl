source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
read_slow_libraries
read_db $results_dir/place.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  expr {double($value) / $::units}
}

# placed logic by tile, from global placement
set core [$block getCoreArea]
set core_x0 [$core xMin]
set core_y0 [$core yMin]
set tile_width [expr {round($spare_tile_width * $units)}]
set tile_height [expr {([$core yMax] - $core_y0) / $spare_tile_rows}]
set columns [expr {int(ceil(double([$core xMax] - $core_x0) / $tile_width))}]
set tile_rows $spare_tile_rows
set tile_cells [dict create]
set tile_area [dict create]
set registers {}
set logic_cells 0
set logic_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set key [list [expr {min($columns - 1, max(0, ($x - $core_x0) / $tile_width))}] \
    [expr {min($tile_rows - 1, max(0, ($y - $core_y0) / $tile_height))}]]
  dict lappend tile_cells $key [list $x $y $area]
  dict set tile_area $key [expr {([dict exists $tile_area $key] ? [dict get $tile_area $key] : 0.0) + $area}]
  set logic_area [expr {$logic_area + $area}]
  incr logic_cells
  if {[$master isSequential]} {
    lappend registers [list $x $y]
  }
}

# group sites
# A tile gets one group for each share of cell area that its logic fills, counted with the growth that
# the clock trees and repair bring, and at most three. Several groups split the tile's cells into
# equal slices by x. Each site is the placed cell nearest the area centroid of its slice, so that
# it lies among the rows; detailed placement then legalizes the groups.
proc nearest_cell {cells x y} {
  set best {}
  set best_distance {}
  foreach cell $cells {
    set distance [expr {abs([lindex $cell 0] - $x) + abs([lindex $cell 1] - $y)}]
    if {$best eq {} || $distance < $best_distance} {
      set best $cell
      set best_distance $distance
    }
  }
  return [lrange $best 0 1]
}

proc centroid_site {cells} {
  set sum_x 0.0
  set sum_y 0.0
  set sum_area 0.0
  foreach cell $cells {
    lassign $cell x y area
    set sum_x [expr {$sum_x + $x * $area}]
    set sum_y [expr {$sum_y + $y * $area}]
    set sum_area [expr {$sum_area + $area}]
  }
  nearest_cell $cells [expr {$sum_x / $sum_area}] [expr {$sum_y / $sum_area}]
}

set sites {}
foreach key [lsort -dictionary [dict keys $tile_cells]] {
  set cells [lsort -real -index 0 [dict get $tile_cells $key]]
  set area [expr {[dict get $tile_area $key] * $cell_growth}]
  set groups [expr {min(3, max(1, int(ceil($area / $spare_area_per_group))))}]
  for {set slice 0} {$slice < $groups} {incr slice} {
    set first [expr {$slice * [llength $cells] / $groups}]
    set last [expr {($slice + 1) * [llength $cells] / $groups - 1}]
    lappend sites [centroid_site [lrange $cells $first $last]]
  }
}

# registers to the nearest site, before legalization; the floorplan check judges the legal places
set worst 0
set total 0.0
foreach register $registers {
  lassign $register x y
  set nearest {}
  foreach site $sites {
    set distance [expr {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
    }
  }
  set worst [expr {max($worst, $nearest)}]
  set total [expr {$total + $nearest}]
}

# the groups
# Every input is tied by the group's own tie cells, those of the NAND, AOI and XOR high and all others
# low, so that each output rests at a known value; outputs stay open.
set tie_high [[ord::get_db] findMaster sg13g2_tiehi]
set tie_low [[ord::get_db] findMaster sg13g2_tielo]
set group_index 0
set spare_cells 0
set tie_cells 0
set spare_area 0.0
foreach site $sites {
  lassign $site site_x site_y
  set prefix [format "%sg%03d" $spare_prefix $group_index]
  set offset 0
  set high_pins {}
  set low_pins {}
  foreach master_name $spare_group_masters {
    set master [[ord::get_db] findMaster $master_name]
    set inst [odb::dbInst_create $block $master ${prefix}_[string map {sg13g2_ ""} $master_name]]
    $inst setLocation [expr {$site_x + $offset}] $site_y
    $inst setPlacementStatus PLACED
    incr offset [$master getWidth]
    foreach mterm [$master getMTerms] {
      if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[lsearch -exact $spare_tie_high_masters $master_name] >= 0} {
        lappend high_pins [$inst getITerm $mterm]
      } else {
        lappend low_pins [$inst getITerm $mterm]
      }
    }
    incr spare_cells
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  foreach {value master pins} [list hi $tie_high $high_pins lo $tie_low $low_pins] {
    set tie_index 0
    for {set first 0} {$first < [llength $pins]} {incr first $spare_tie_fanout} {
      set name ${prefix}_tie${value}$tie_index
      set tie [odb::dbInst_create $block $master $name]
      $tie setLocation [expr {$site_x + $offset}] $site_y
      $tie setPlacementStatus PLACED
      incr offset [$master getWidth]
      set net [odb::dbNet_create $block ${name}_net]
      [$tie findITerm L_[string toupper $value]] connect $net
      foreach iterm [lrange $pins $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
      incr tie_index
      incr tie_cells
      incr spare_cells
      set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  incr group_index
}
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
global_connect

set report $results_dir/spares.rpt
set channel [open $report w]
puts $channel [format "spare groups: %d, cells %d (%d ties), %.2f%% of %d placed cells, area %.0f um2" \
  $group_index $spare_cells $tie_cells [expr {100.0 * $spare_cells / $logic_cells}] $logic_cells $spare_area]
puts $channel [format "registers to the nearest site before legalization: mean %.0f um, worst %.0f um" \
  [expr {[microns $total] / [llength $registers]}] [microns $worst]]
set index 0
foreach site $sites {
  puts $channel [format "g%03d %.1f %.1f" $index [microns [lindex $site 0]] [microns [lindex $site 1]]]
  incr index
}
close $channel
puts [exec head -2 $report]

write_db $results_dir/spares.odb
