proc to_dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc to_microns {dbu} {
  return [expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc all_macros {} {
  set macros {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  return $macros
}

# instances of one master whose hierarchical name matches a pattern, or an error if there are none
proc find_macros {master pattern} {
  set found {}
  foreach inst [all_macros] {
    if {[[$inst getMaster] getName] eq $master && [regexp -- $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {$found eq {}} {
    error "no instance of $master matches $pattern"
  }
  return $found
}

# the one instance of a master whose name matches a pattern
proc find_macro {master pattern} {
  set found [find_macros $master $pattern]
  if {[llength $found] != 1} {
    error "expected one instance of $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

# the named buffer of one filter lane; the lane number follows the filter_lane instance name
proc lane_macro {lane buffer} {
  set found {}
  foreach inst [find_macros RM_IHPSG13_2P_512x32_c2_bm_bist {filter_lane}] {
    set name [$inst getName]
    if {[regexp -- {filter_lane\D{0,3}(\d)} $name -> number] && $number == $lane
        && [string first $buffer $name] >= 0} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $buffer macro in filter lane $lane, found [llength $found]"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  return [list [to_microns [$master getWidth]] [to_microns [$master getHeight]]]
}

proc macro_box {inst} {
  set box [$inst getBBox]
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

# lower-left corner, with x on the vertical tracks
proc place_at {inst x y orient} {
  set x [expr {floor($x / $::track_pitch_x + 1e-6) * $::track_pitch_x}]
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
}

# the edge (N, S, E or W) that the signal pins of a placed macro lie on
proc pin_side {inst} {
  lassign [macro_box $inst] x0 y0 x1 y1
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    set sum_x [expr {$sum_x + [to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]}]
    set sum_y [expr {$sum_y + [to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]}]
    incr count
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set distance [dict create W [expr {$x - $x0}] E [expr {$x1 - $x}] S [expr {$y - $y0}] N [expr {$y1 - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}

# port names whose base name, without a bus index, matches one of the patterns
proc port_bits {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    set base [regsub {\[\d+\]$} $name {}]
    foreach pattern $patterns {
      if {[string match $pattern $base]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

# a regular expression that matches exactly the name of one instance
proc macro_pattern {inst} {
  return "^[regsub -all {[][\\.*+?^${}()|]} [$inst getName] {\\&}]\$"
}

# spans {net low high} across a macro's horizontal supply stripes on one layer, in microns,
# with abutting or overlapping stripes of one net joined
proc supply_stripes {inst layer_name} {
  set spans {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [[$iterm getNet] getName]
    foreach pin [[$iterm getMTerm] getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        set shape [odb::Rect]
        $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        [$inst getTransform] apply $shape
        lappend spans [list $net [to_microns [$shape yMin]] [to_microns [$shape yMax]]]
      }
    }
  }
  set joined {}
  foreach span [lsort -real -index 1 $spans] {
    lassign $span net low high
    set last [lindex $joined end]
    if {$last ne {} && [lindex $last 0] eq $net && $low <= [lindex $last 2]} {
      lset joined end 2 [expr {max($high, [lindex $last 2])}]
    } else {
      lappend joined $span
    }
  }
  return $joined
}
