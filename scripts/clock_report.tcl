source flow/settings.tcl
set_thread_count $::env(THREADS)

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set mode $::env(MODE)

# limits: insertion and skew, at every corner
# A variable of the same name in the environment replaces a limit.
set limits {
  core_insertion_limit 3.0
  core_skew_limit 0.6
  lane_insertion_limit 2.7
  lane_skew_limit 0.5
}
foreach {name value} $limits {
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

# trees
# Each sink is traced back through buffers, inverters, delay cells and clock gates to a clock port or to a clock
# multiplexer, which names its tree in both modes.
proc tree_of_net {net} {
  global tree_by_net
  # a pin left without a net gives no name
  if {![llength $net] || [catch {get_full_name $net} name]} {
    return none
  }
  if {[info exists tree_by_net($name)]} {
    return $tree_by_net($name)
  }
  set port [get_ports -quiet -of_objects $net]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $port]} {
    set tree [get_name [lindex $port 0]]
  } elseif {![llength $driver]} {
    set tree none
  } else {
    set inst [get_property [lindex $driver 0] instance]
    set cell [get_property $inst ref_name]
    set inst_name [get_full_name $inst]
    if {[regexp {g_lane_clock\[(\d)\]\.u_lane_clock_mux} $inst_name -> lane]} {
      set tree lane_clk$lane
    } elseif {[string match *u_apb_clock_mux* $inst_name]} {
      set tree pclk
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $cell]} {
      set tree [tree_of_net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "direction == input"]]]
    } elseif {[string match *lgcp* $cell]} {
      set tree [tree_of_net [get_nets -quiet -of_objects [get_pins -of_objects $inst -filter "lib_pin_name == CLK"]]]
    } else {
      set tree none
    }
  }
  set tree_by_net($name) $tree
  return $tree
}

set trees {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk}
foreach tree $trees {
  set registers($tree) {}
  set macro_pins($tree) {}
}
# spare flip-flops stay off the trees with their clock pins tied, until an ECO joins one to a leaf
set orphans {}
set idle_spares 0
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_property [get_property $pin instance] ref_name]
  if {[string match *lgcp* $cell] || ![get_property $pin is_register_clock]} continue
  set tree [tree_of_net [get_nets -quiet -of_objects $pin]]
  if {$tree in $trees} {
    lappend registers($tree) $pin
  } elseif {[string match ${spare_prefix}* [get_full_name $pin]]
            && [string match ${spare_prefix}*_tie* [get_full_name [get_nets -quiet -of_objects $pin]]]} {
    incr idle_spares
  } else {
    lappend orphans $pin
  }
}
foreach pin [get_pins -hierarchical -quiet {*/A_CLK */B_CLK}] {
  set tree [tree_of_net [get_nets -quiet -of_objects $pin]]
  if {$tree in $trees} {
    lappend macro_pins($tree) $pin
  } else {
    lappend orphans $pin
  }
}

# late arrival of the rising edge at a pin, from the edge of each clock that reaches it
proc late_arrivals {pin corner} {
  with_output_to_variable text {report_arrival -scene $corner -digits 5 $pin}
  set arrivals {}
  foreach {- clock late} [regexp -all -inline {\((\S+) \^\) r [-0-9.]+:([-0-9.]+)} $text] {
    if {![dict exists $arrivals $clock]} {
      dict set arrivals $clock $late
    }
  }
  return $arrivals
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

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A clock that reaches several trees, such as the test clock in shift mode, gets a row of its own
# over all their sinks.
set spanning_clocks {}
foreach clock [all_clocks] {
  if {[get_name $clock] ni $trees} {
    lappend spanning_clocks [get_name $clock]
  }
}

set failed 0
# skew is taken over all sinks, macro clock pins included, and spread over the registers alone
say [format "clock report, mode %s, stage %s (late arrivals of the rising edge, ns)" $mode $stage]
foreach corner {slow fast} {
  say ""
  say [format "%-6s %-10s %6s %6s %9s %7s %7s %7s %8s %10s  %s" corner tree sinks macros insertion mean skew spread offset limits result]
  foreach clock $spanning_clocks {
    set clock_registers($clock) {}
    set clock_macros($clock) {}
    set clock_trees($clock) {}
  }
  foreach tree $trees {
    set register_times {}
    set macro_times {}
    set unclocked 0
    foreach pin $registers($tree) {
      set arrivals [late_arrivals $pin $corner]
      if {![dict size $arrivals]} {
        incr unclocked
        continue
      }
      lappend register_times [lindex [dict values $arrivals] 0]
      foreach clock $spanning_clocks {
        if {[dict exists $arrivals $clock]} {
          lappend clock_registers($clock) [dict get $arrivals $clock]
          lappend clock_trees($clock) $tree
        }
      }
    }
    foreach pin $macro_pins($tree) {
      set arrivals [late_arrivals $pin $corner]
      if {![dict size $arrivals]} {
        incr unclocked
        continue
      }
      lappend macro_times [list [get_full_name $pin] [lindex [dict values $arrivals] 0]]
      foreach clock $spanning_clocks {
        if {[dict exists $arrivals $clock]} {
          lappend clock_macros($clock) [dict get $arrivals $clock]
        }
      }
    }
    if {![llength $register_times]} {
      say [format "%-6s %-10s no clocked sinks" $corner $tree]
      set failed 1
      continue
    }
    set all_times [concat $register_times [lmap item $macro_times {lindex $item 1}]]
    set insertion [tcl::mathfunc::max {*}$all_times]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]
    set register_mean [mean $register_times]
    set spread [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
    set offset ""
    if {[llength $macro_times]} {
      set offset [format %.3f [expr {[mean [lmap item $macro_times {lindex $item 1}]] - $register_mean}]]
    }

    # the lane limits bind the lane trees in operation only, where the lane data is timed against them
    set bound ""
    if {$tree eq "core_clk"} {
      set bound [list $core_insertion_limit $core_skew_limit]
    } elseif {[string match lane_clk* $tree] && $mode eq "func"} {
      set bound [list $lane_insertion_limit $lane_skew_limit]
    }
    set result shown
    set limit_text -
    if {[llength $bound]} {
      lassign $bound insertion_limit skew_limit
      set limit_text [format %.2f/%.2f $insertion_limit $skew_limit]
      set misses {}
      if {$insertion > $insertion_limit} {
        lappend misses insertion
      }
      if {$skew > $skew_limit} {
        lappend misses skew
      }
      set result [expr {[llength $misses] ? "FAIL [join $misses {, }]" : "ok"}]
    }
    if {$unclocked} {
      set result "FAIL $unclocked sinks unclocked"
    }
    if {[string match FAIL* $result]} {
      set failed 1
    }
    say [format "%-6s %-10s %6d %6d %9.3f %7.3f %7.3f %7.3f %8s %10s  %s" $corner $tree [llength $register_times] \
      [llength $macro_times] $insertion $register_mean $skew $spread $offset $limit_text $result]
    foreach item [lsort -index 0 $macro_times] {
      lassign $item name time
      say [format "         macro %-62s %7.3f  offset %7.3f" $name $time [expr {$time - $register_mean}]]
    }
  }

  # the specification sets no insertion or skew limit on these clocks
  foreach clock $spanning_clocks {
    set register_times $clock_registers($clock)
    set macro_times $clock_macros($clock)
    if {![llength $register_times]} {
      say [format "%-6s %-10s no clocked sinks" $corner $clock]
      set failed 1
      continue
    }
    set all_times [concat $register_times $macro_times]
    set insertion [tcl::mathfunc::max {*}$all_times]
    set skew [expr {$insertion - [tcl::mathfunc::min {*}$all_times]}]
    set register_mean [mean $register_times]
    set spread [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}]
    set offset ""
    if {[llength $macro_times]} {
      set offset [format %.3f [expr {[mean $macro_times] - $register_mean}]]
    }
    set tree_count [llength [lsort -unique $clock_trees($clock)]]
    say [format "%-6s %-10s %6d %6d %9.3f %7.3f %7.3f %7.3f %8s %10s  %s" $corner $clock [llength $register_times] \
      [llength $macro_times] $insertion $register_mean $skew $spread $offset - "shown, clock over $tree_count trees"]
  }
}

say ""
say "$idle_spares spare flip-flops with their clock pins on their group's tie nets"
if {[llength $orphans]} {
  say "[llength $orphans] clock pins reach no clock port: [lrange [lmap pin $orphans {get_full_name $pin}] 0 9]"
  set failed 1
}
if {$failed} {
  say "clock report: FAIL"
} else {
  say "clock report: PASS"
}
if {$report_stream ne ""} {
  close $report_stream
}
exit $failed
