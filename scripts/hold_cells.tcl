source flow/settings.tcl

set mode $::env(MODE)
set check_dir $::env(CHECK_DIR)
set prefix [expr {[info exists ::env(HOLD_PREFIX)] ? $::env(HOLD_PREFIX) : "hold"}]
set expected_cells [expr {[info exists ::env(HOLD_MIN_CELLS)] ? $::env(HOLD_MIN_CELLS) : 1}]
set timed_modes {func shift}

proc fail {text} {
  puts "hold cells: FAIL, $text"
  exit 1
}

proc csv_line {fields} {
  join [lmap field $fields {expr {[regexp {[",]} $field] ? "\"[string map {\" \"\"} $field]\"" : $field}}] ,
}

proc worst {values} {
  set values [lsearch -all -inline -not -exact $values ""]
  expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : ""}
}

proc slack_text {value} {
  if {$value eq ""} {
    return -
  }
  format %.3f $value
}

# summary of both modes
# Each mode's run leaves the chains and the slack of their end pins in a file, which is read back here.
if {$mode eq "summary"} {
  foreach timed $timed_modes {
    set path $check_dir/hold_cells_$timed.dat
    if {![file exists $path]} {
      fail "no results of mode $timed in $path"
    }
    set stream [open $path]
    set cells($timed) [dict create]
    set ends($timed) [dict create]
    set sources($timed) ""
    while {[gets $stream line] >= 0} {
      switch -- [lindex $line 0] {
        source {set sources($timed) [lrange $line 1 end]}
        cell {dict set cells($timed) [lindex $line 1] [lrange $line 2 end]}
        end {dict set ends($timed) [lindex $line 1] [lrange $line 2 end]}
        default {fail "line not understood in $path: $line"}
      }
    }
    close $stream
  }
  set names [lsort [dict keys $cells(func)]]
  if {$names ne [lsort [dict keys $cells(shift)]]} {
    fail "the hold-repair cells of the two modes' runs differ"
  }
  if {[llength $names] < $expected_cells} {
    fail "[llength $names] hold-repair cells, where at least $expected_cells are expected"
  }

  # Slack of an end without the chains: the estimate without them plus the difference between the
  # extracted and the estimated wires with them, which holds the clock tree to its extracted delays.
  proc corrected {end timed corner} {
    lassign [dict get $::ends($timed) $end] kind unit extracted_fast extracted_slow with_fast with_slow without_fast without_slow
    set extracted [set extracted_$corner]
    set with [set with_$corner]
    set without [set without_$corner]
    if {$without eq ""} {
      return ""
    }
    if {$extracted eq "" || $with eq ""} {
      incr ::uncorrected
      return $without
    }
    expr {$without + $extracted - $with}
  }
  set uncorrected 0
  set correction_spread {}
  foreach timed $timed_modes {
    foreach corner {fast slow} {
      set differences {}
      dict for {end fields} $ends($timed) {
        lassign $fields kind unit extracted_fast extracted_slow with_fast with_slow
        if {[set extracted_$corner] ne "" && [set with_$corner] ne ""} {
          lappend differences [expr {[set extracted_$corner] - [set with_$corner]}]
        }
      }
      set differences [lsort -real $differences]
      set count [llength $differences]
      if {$count} {
        lappend correction_spread [format "%-5s %-4s %6d ends, extracted minus estimated slack: min %+.3f, median %+.3f, max %+.3f ns" \
          $timed $corner $count [lindex $differences 0] [lindex $differences [expr {$count / 2}]] [lindex $differences end]]
      }
    }
  }

  set kinds {scan data both macro port other}
  set mode_classes {functional shift both neither}
  set kind_titles {scan "scan data (SCD)" data "data (D)" both "SCD and D" macro "macro input" port "output port" other other}
  set csv [open $check_dir/hold_cells.csv w]
  puts $csv [csv_line {cell master kind end_pins unit ends chain_depth slack_func_fast slack_shift_fast \
    without_func_fast without_func_slow without_shift_fast without_shift_slow mode}]
  set counts [dict create]
  set unit_counts [dict create]
  set other_pins [dict create]
  set worst_class [dict create]
  set margin_count [dict create]
  set unchecked [dict create func 0 shift 0]
  foreach name $names {
    lassign [dict get $cells(func) $name] master kind detail unit depth end_list
    set figures [dict create]
    foreach timed $timed_modes {
      foreach corner {fast slow} {
        dict set figures without_${timed}_$corner [worst [lmap end $end_list {corrected $end $timed $corner}]]
      }
      set as_built {}
      foreach end $end_list {
        lappend as_built [lindex [dict get $ends($timed) $end] 2]
      }
      dict set figures with_$timed [worst $as_built]
    }
    set needs {}
    foreach timed $timed_modes {
      set slack [worst [list [dict get $figures without_${timed}_fast] [dict get $figures without_${timed}_slow]]]
      if {$slack ne "" && $slack < 0} {
        lappend needs $timed
      }
    }
    set class [expr {[llength $needs] == 2 ? "both" : [llength $needs] ? ($needs eq "func" ? "functional" : "shift") : "neither"}]
    dict incr counts "$kind $class"
    dict incr unit_counts "$unit $kind"
    if {$kind eq "other"} {
      dict incr other_pins $detail
    }
    foreach key [list "kind $kind" "mode $class"] {
      foreach timed $timed_modes {
        foreach corner {fast slow} {
          dict lappend worst_class "$key $timed $corner" [dict get $figures without_${timed}_$corner]
        }
      }
    }
    foreach timed $timed_modes {
      if {[dict get $figures without_${timed}_fast] eq "" && [dict get $figures without_${timed}_slow] eq ""} {
        dict incr unchecked $timed
      }
    }
    if {$class eq "neither"} {
      set least [worst [lmap timed $timed_modes {dict get $figures without_${timed}_fast}]]
      if {$least ne "" && $least < $eco_hold_floor} {
        dict incr margin_count $kind
      }
    }
    puts $csv [csv_line [list $name $master $kind $detail $unit [llength $end_list] $depth \
      {*}[lmap key {with_func with_shift without_func_fast without_func_slow without_shift_fast without_shift_slow} {
        set value [dict get $figures $key]
        expr {$value eq "" ? "" : [format %.4f $value]}
      }] $class]]
  }
  close $csv

  set report [open $check_dir/hold_cells.rpt w]
  proc say {text} {
    puts $text
    puts $::report $text
  }
  say "hold-repair cells of [lindex $sources(func) 0] (instances named ${prefix}*), parasitics [lindex $sources(func) 1]"
  say "constraints: func [lindex $sources(func) 2], shift [lindex $sources(shift) 2]"
  say ""
  say "Each chain of hold-repair cells is followed through further hold-repair cells, buffers, inverters and"
  say "delay cells to the pins that end it. Every hold-repair cell is then taken out of the netlist at once,"
  say "and the hold slack through each end pin is timed again in each mode at both corners. Once the chains"
  say "are gone every wire is estimated from the placement (Steiner trees with the platform's resistance and"
  say "capacitance per layer), with the chains in place and without them; the slack without the chains is"
  say "that estimate plus the difference between the extracted and the estimated slack with them, end by end,"
  say "which holds the clock tree to its extracted delays. A cell is needed in a mode where an end of its"
  say "chain has negative slack without the chains at either corner."
  say ""
  say "estimate against extraction with the chains in place:"
  foreach line $correction_spread {
    say "  $line"
  }
  if {$uncorrected} {
    say "  $uncorrected end figures without an extracted or estimated slack with the chains are left uncorrected"
  }

  say ""
  say "kind of end pin by the mode that needs the cell"
  say [format "%-16s %10s %6s %6s %8s %7s" kind functional shift both neither total]
  set column_totals [dict create]
  set grand_total 0
  foreach kind $kinds {
    set row {}
    set total 0
    foreach class $mode_classes {
      set count [expr {[dict exists $counts "$kind $class"] ? [dict get $counts "$kind $class"] : 0}]
      lappend row $count
      incr total $count
      dict incr column_totals $class $count
    }
    incr grand_total $total
    say [format "%-16s %10d %6d %6d %8d %7d" [dict get $kind_titles $kind] {*}$row $total]
  }
  say [format "%-16s %10d %6d %6d %8d %7d" total {*}[lmap class $mode_classes {dict get $column_totals $class}] $grand_total]

  say ""
  say "unit of the end cell by kind"
  say [format "%-22s %6s %6s %6s %6s %6s %6s %7s" unit scan data both macro port other total]
  set units [lsort -dictionary [lsort -unique [lmap key [dict keys $unit_counts] {lindex $key 0}]]]
  set unit_total 0
  foreach unit $units {
    set row [lmap kind $kinds {expr {[dict exists $unit_counts "$unit $kind"] ? [dict get $unit_counts "$unit $kind"] : 0}}]
    set total [tcl::mathop::+ {*}$row]
    incr unit_total $total
    say [format "%-22s %6d %6d %6d %6d %6d %6d %7d" $unit {*}$row $total]
  }
  say [format "%-22s %6s %6s %6s %6s %6s %6s %7d" total "" "" "" "" "" "" $unit_total]

  say ""
  say "end pins of the other kind (cells)"
  foreach {detail count} [lsort -stride 2 -index 1 -integer -decreasing $other_pins] {
    say [format "  %6d  %s" $count $detail]
  }

  say ""
  say "worst slack without the chains (ns)"
  say [format "%-16s %10s %10s %10s %10s %s" class "func fast" "func slow" "shift fast" "shift slow" ""]
  foreach key [concat [lmap kind $kinds {list kind $kind}] [lmap class $mode_classes {list mode $class}]] {
    lassign $key group class
    set row [lmap column {"func fast" "func slow" "shift fast" "shift slow"} {
      set field "$group $class $column"
      slack_text [expr {[dict exists $worst_class $field] ? [worst [dict get $worst_class $field]] : ""}]
    }]
    set title [expr {$group eq "kind" ? [dict get $kind_titles $class] : "needed $class"}]
    say [format "%-16s %10s %10s %10s %10s" $title {*}$row]
  }
  say ""
  say "cells needed in neither mode whose chain ends under the ECO stage's hold floor ($eco_hold_floor ns) without it, at the fast corner:"
  say "  [expr {[dict size $margin_count] ? [join [lmap {kind count} $margin_count {format "%s %d" $kind $count}] {, }] : "none"}]"

  if {$grand_total != [llength $names] || $unit_total != [llength $names]} {
    say "hold cells: FAIL, the tables hold $grand_total and $unit_total cells of [llength $names]"
    close $report
    exit 1
  }
  say "cells whose chain ends have no hold check: func [dict get $unchecked func], shift [dict get $unchecked shift]"
  say ""
  say "hold cells: PASS, [llength $names] hold-repair cells classified"
  close $report
  exit 0
}

# one mode on the routed design
if {$mode ni $timed_modes} {
  fail "mode $mode is neither func, shift nor summary"
}
set_thread_count $::env(THREADS)
set input $::env(HOLD_DB)
set spef $::env(HOLD_SPEF)
set sdc $::env(MODE_SDC)
foreach {what path} [list database $input parasitics $spef constraints $sdc] {
  if {$path eq "" || ![file exists $path]} {
    fail "no $what file at '$path'"
  }
}

read_cell_abstracts
read_corner_libraries {slow fast}
if {[file extension $input] eq ".v"} {
  read_verilog $input
  link_design [expr {[info exists ::env(HOLD_TOP)] ? $::env(HOLD_TOP) : $design}]
} else {
  read_db $input
}
set ::clock_tree_built 1
read_sdc $sdc
if {![llength [all_clocks]]} {
  fail "$sdc defines no clock"
}
set_propagated_clock [all_clocks]
source flow/rc.tcl
read_spef -corner slow $spef
read_spef -corner fast $spef
read_sdc $sdc
set_propagated_clock [all_clocks]

# chains
set hold_cells [get_cells -quiet ${prefix}*]
if {[llength $hold_cells] < $expected_cells} {
  fail "[llength $hold_cells] cells named ${prefix}* in $input, where at least $expected_cells are expected"
}
set hold_names [dict create]
foreach cell $hold_cells {
  dict set hold_names [get_full_name $cell] 1
}
proc is_repeater {cell} {
  regexp {^sg13g2_(buf|inv|dlygate)} [get_property $cell ref_name]
}

proc unit_of {name} {
  set dot [string first . $name]
  expr {$dot < 0 ? "top" : [string range $name 0 $dot-1]}
}

# The ends of a cell's output: the loads that are neither hold-repair cells nor other repeaters, and
# output ports, each as {pin kind unit}. A net that reaches nothing is an error.
proc ends_of {cell depth} {
  global ends_by_cell hold_names macro_masters
  set name [get_full_name $cell]
  if {[info exists ends_by_cell($name)]} {
    return $ends_by_cell($name)
  }
  if {$depth > 64} {
    fail "$name lies in a loop of buffers"
  }
  set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
  set net [get_nets -quiet -of_objects $output]
  if {[llength $output] != 1 || ![llength $net]} {
    fail "$name ([get_property $cell ref_name]) drives no net"
  }
  set ends {}
  foreach port [get_ports -quiet -of_objects $net] {
    if {[get_property $port direction] ne "output"} {
      fail "$name drives port [get_full_name $port] of direction [get_property $port direction]"
    }
    lappend ends [list [get_full_name $port] port ports]
  }
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set load [get_property $pin instance]
    set load_name [get_full_name $load]
    set master [get_property $load ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {[dict exists $hold_names $load_name] || [is_repeater $load]} {
      lappend ends {*}[ends_of $load [expr {$depth + 1}]]
      continue
    }
    if {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
      fail "$name reaches the clock pin [get_full_name $pin]"
    }
    set flop [expr {[llength [get_pins -quiet -of_objects $load -filter "lib_pin_name == CLK"]] > 0}]
    if {$master in $macro_masters} {
      set kind macro
    } elseif {[string match *lgcp* $master]} {
      set kind "clock gate $pin_name"
    } elseif {$flop && $pin_name eq "SCD"} {
      set kind scan
    } elseif {$flop && $pin_name eq "D"} {
      set kind data
    } elseif {$flop} {
      set kind "flip-flop $pin_name"
    } elseif {[regexp {^sg13g2_} $master]} {
      set kind "logic $pin_name"
    } else {
      fail "$name ends at [get_full_name $pin] of $master, which is no known cell"
    }
    lappend ends [list [get_full_name $pin] $kind [unit_of $load_name]]
  }
  if {![llength $ends]} {
    fail "$name ([get_property $cell ref_name]) drives no load"
  }
  set ends_by_cell($name) [lsort -unique $ends]
  return $ends_by_cell($name)
}

# depth of a cell in its chain, counted in hold-repair cells from the first
proc chain_depth {cell} {
  global hold_names
  set depth 1
  for {set step 0} {$step < 64} {incr step} {
    set input [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
    if {![llength $driver]} {
      break
    }
    set cell [get_property [lindex $driver 0] instance]
    if {![dict exists $hold_names [get_full_name $cell]]} {
      break
    }
    incr depth
  }
  return $depth
}

set cell_lines {}
set end_kinds [dict create]
foreach cell $hold_cells {
  set ends [ends_of $cell 0]
  set kinds [lsort -unique [lmap end $ends {lindex $end 1}]]
  set units [lsort -unique [lmap end $ends {lindex $end 2}]]
  if {$kinds eq "scan"} {
    set kind scan
  } elseif {$kinds eq "data"} {
    set kind data
  } elseif {$kinds eq "data scan"} {
    set kind both
  } elseif {$kinds in {macro port}} {
    set kind $kinds
  } else {
    set kind other
  }
  set unit [expr {[llength $units] == 1 ? [lindex $units 0] : "several"}]
  foreach end $ends {
    dict set end_kinds [lindex $end 0] [lrange $end 1 2]
  }
  lappend cell_lines [list cell [get_full_name $cell] [get_property $cell ref_name] $kind [join $kinds +] $unit \
    [chain_depth $cell] [lmap end $ends {lindex $end 0}]]
}
puts "[llength $hold_cells] hold-repair cells, [dict size $end_kinds] end pins"

# hold slack through each end pin, at each corner
proc end_slacks {} {
  set slacks [dict create]
  dict for {end fields} $::end_kinds {
    set figures {}
    foreach corner {fast slow} {
      if {[lindex $fields 0] eq "port"} {
        set target [list -to [get_ports $end]]
      } else {
        set target [list -through [get_pins $end]]
      }
      with_output_to_variable text {report_checks -path_delay min -scenes $corner {*}$target -format end -digits 4}
      set values [lmap {- value} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {set value}]
      if {![llength $values] && ![string match "*No paths found*" $text]} {
        fail "report of the hold paths through $end not understood"
      }
      lappend figures [worst $values]
    }
    dict set slacks $end $figures
  }
  return $slacks
}

set extracted [end_slacks]
puts [format "worst hold slack on extracted wires, %s: fast %.3f, slow %.3f ns" $mode \
  [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
set estimated [end_slacks]

# Every hold-repair cell goes at once, by an explicit list that is checked first, because an empty
# list takes every buffer of the design out, clock trees included.
set block [ord::get_db_block]
set instances_before [llength [$block getInsts]]
set removal [get_cells [dict keys $hold_names]]
if {![llength $removal] || [llength $removal] != [dict size $hold_names]} {
  fail "the list of cells to take out holds [llength $removal] of [dict size $hold_names]"
}
foreach cell $removal {
  if {![string match ${prefix}* [get_full_name $cell]]} {
    fail "[get_full_name $cell] would be taken out"
  }
}
remove_buffers $removal
set removed [expr {$instances_before - [llength [$block getInsts]]}]
set left [llength [get_cells -quiet ${prefix}*]]
if {$removed != [dict size $hold_names] || $left} {
  fail "taking the chains out removed $removed cells and left $left of [dict size $hold_names]"
}
estimate_parasitics -placement
read_sdc $sdc
set_propagated_clock [all_clocks]
set without [end_slacks]
puts [format "worst hold slack without the chains on estimated wires, %s: fast %.3f, slow %.3f ns" $mode \
  [worst_slack -min -corner fast] [worst_slack -min -corner slow]]

set stream [open $check_dir/hold_cells_$mode.dat w]
puts $stream [list source $input $spef $sdc]
foreach line $cell_lines {
  puts $stream $line
}
dict for {end fields} $end_kinds {
  puts $stream [list end $end {*}$fields {*}[dict get $extracted $end] {*}[dict get $estimated $end] {*}[dict get $without $end]]
}
close $stream
puts "hold cells: mode $mode done"
