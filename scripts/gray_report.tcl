source flow/settings.tcl
set_thread_count $::env(THREADS)

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]

# limits: spread of the bits at the first stage, and the delay of each bit from its register's clock
# A variable of the same name in the environment replaces a limit.
foreach {name value} {gray_spread_limit 1.0 gray_delay_limit 5.0} {
  set $name [expr {[info exists ::env($name)] ? $::env($name) : $value}]
}

read_cell_abstracts
read_corner_libraries {slow fast}
read_db $results_dir/$stage.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl
if {$stage eq "final"} {
  read_spef -corner slow $results_dir/final.spef
  read_spef -corner fast $results_dir/final.spef
} else {
  estimate_parasitics -placement
}

# pointer buses
# A bus is a synchronizer of more than one bit inside a lane buffer, and each bit's source is the
# register that starts the paths into its first stage.
set buses {}
foreach cell [get_cells -hierarchical *u_lane_buffer*.stage1_q*] {
  set name [get_full_name $cell]
  if {[regexp {^(.*)\.stage1_q} $name -> synchronizer]} {
    dict lappend buses $synchronizer $cell
  }
}

# latest arrival at a pin of the edges of one clock, from that clock's edge
proc late_arrival {pin clock corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
  set late ""
  foreach line [split $text \n] {
    if {![regexp "^\\($clock \\^\\) r (\\S+) f (\\S+)" $line -> rise fall]} continue
    foreach range [list $rise $fall] {
      set time [lindex [split $range :] 1]
      if {[string is double -strict $time] && ($late eq "" || $time > $late)} {
        set late $time
      }
    }
  }
  return $late
}

# the report goes to standard output, and to a file where REPORT names one
set report_stream ""
if {[info exists ::env(REPORT)]} {
  set report_stream [open $::env(REPORT) w]
}
proc say {text} {
  puts $text
  if {$::report_stream ne ""} {
    puts $::report_stream $text
  }
}

set failed 0
set measured 0
set limit_text [format %.2f/%.2f $gray_spread_limit $gray_delay_limit]
say [format "Gray pointer report, stage %s (ns; limits are spread/delay)" $stage]
say [format "%-6s %-52s %4s %10s %8s %8s %10s  %s" corner bus bits from spread delay limits result]
foreach corner {slow fast} {
  dict for {synchronizer cells} $buses {
    if {[llength $cells] < 2} continue
    set arrivals {}
    set delays {}
    set clocks {}
    set problem ""
    foreach cell $cells {
      set data [get_pins -of_objects $cell -filter "lib_pin_name == D"]
      set sources [lsearch -all -inline -not -exact [lmap pin [get_fanin -to $data -startpoints_only] {
        expr {[get_property $pin is_register_clock] ? $pin : ""}
      }] ""]
      if {[llength $sources] != 1} {
        set problem "[get_full_name $cell] has [llength $sources] source registers"
        break
      }
      set source [lindex $sources 0]
      set clock [get_name [lindex [get_property $source clocks] 0]]
      lappend clocks $clock
      set launch [late_arrival $source $clock $corner]
      set arrival [late_arrival $data $clock $corner]
      if {$launch eq "" || $arrival eq ""} {
        set problem "[get_full_name $cell] has no arrival from $clock"
        break
      }
      lappend arrivals $arrival
      lappend delays [expr {$arrival - $launch}]
    }
    if {$problem ne ""} {
      say [format "%-6s %-52s FAIL %s" $corner $synchronizer $problem]
      set failed 1
      continue
    }
    incr measured
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    set delay [tcl::mathfunc::max {*}$delays]
    set result ok
    if {$spread > $gray_spread_limit} {
      set result "FAIL spread over $gray_spread_limit"
      set failed 1
    }
    if {$delay > $gray_delay_limit} {
      set result "FAIL delay over $gray_delay_limit"
      set failed 1
    }
    say [format "%-6s %-52s %4d %10s %8.3f %8.3f %10s  %s" $corner $synchronizer [llength $cells] \
      [join [lsort -unique $clocks] ,] $spread $delay $limit_text $result]
  }
}

say ""
if {!$measured} {
  say "Gray pointer report: no pointer bus found"
  set failed 1
} elseif {$failed} {
  say "Gray pointer report: FAIL"
} else {
  say "Gray pointer report: PASS"
}
if {$report_stream ne ""} {
  close $report_stream
}
exit $failed
