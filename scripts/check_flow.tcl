source flow/settings.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
read_corner_libraries {slow fast}
set check_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$results_dir/final.odb"}]
read_db $check_db
set block [ord::get_db_block]

# items of signoff/pending, by key
set pending [dict create]
set pending_file [expr {[info exists ::env(PENDING)] ? $::env(PENDING) : "signoff/pending"}]
if {[file exists $pending_file]} {
  set stream [open $pending_file]
  foreach line [split [read $stream] \n] {
    if {[regexp {^(\S+)\s+(.*)$} $line -> key reason]} {
      dict set pending $key $reason
    }
  }
  close $stream
}

set failures 0
set listed 0
set shown_limit 20

proc problem {key text} {
  if {[dict exists $::pending $key]} {
    puts "listed $key: $text"
    incr ::listed
  } else {
    puts "FAIL $key: $text"
    incr ::failures
  }
}

proc problems {key items summary} {
  foreach item [lrange $items 0 [expr {$::shown_limit - 1}]] {
    problem $key $item
  }
  if {[llength $items] > $::shown_limit} {
    problem $key "[expr {[llength $items] - $::shown_limit}] more, $summary"
  }
}

# constraints of one mode
# Unmatched objects in the SDC are only warnings of the timer, so its messages are kept and searched.
proc read_mode_constraints {sdc} {
  utl::teeStringBegin
  set sdc_error [catch {read_sdc $sdc} sdc_message]
  set sdc_log [utl::teeStringEnd]
  if {$sdc_error} {
    problem flow_constraints "$sdc stops: $sdc_message"
  }
  set unmatched {}
  foreach line [split $sdc_log \n] {
    if {[regexp -nocase {not found|matches no|no valid|no objects|is empty|does nothing} $line]} {
      lappend unmatched [string trim $line]
    }
  }
  problems flow_constraints $unmatched "[llength $unmatched] unmatched in all"
  if {!$sdc_error && [llength $unmatched] == 0} {
    puts "PASS flow_constraints: every object of $sdc matched"
  }
}

set ::clock_tree_built 1
read_mode_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source flow/rc.tcl

set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : "$results_dir/final.spef"}]
if {![file exists $spef]} {
  puts "no $spef: the wires are extracted here"
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
  set spef [file join [pwd] $results_dir/check_flow.spef]
  write_spef $spef
}
read_spef -corner slow $spef
read_spef -corner fast $spef
# again with the wires, since the port budgets refer to the register nearest the tree's mean arrival
# when the constraints are read
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# unconstrained endpoints
with_output_to_variable setup_text {
  check_setup -verbose -unconstrained_endpoints
}
# An input port that drives nothing is listed as an endpoint too, although its delay is set, so it is
# only noted.
set unconstrained {}
set unloaded {}
set in_list 0
foreach line [split $setup_text \n] {
  if {[regexp -nocase {warning.*unconstrained} $line]} {
    set in_list 1
  } elseif {$in_list && [regexp {^\s+(\S+)\s*$} $line -> endpoint]} {
    set port [get_ports -quiet $endpoint]
    if {$port ne "" && [get_property $port direction] eq "input"} {
      lappend unloaded $endpoint
    } else {
      lappend unconstrained $endpoint
    }
  } else {
    set in_list 0
  }
}
if {[regexp -nocase {unconstrained} $setup_text] && [llength $unconstrained] + [llength $unloaded] == 0} {
  lappend unconstrained [string trim $setup_text]
}
problems flow_unconstrained $unconstrained "[llength $unconstrained] unconstrained endpoints in all"
if {[llength $unloaded] > 0} {
  puts "note flow_unconstrained: inputs that drive nothing: [join $unloaded]"
}
if {[llength $unconstrained] == 0} {
  puts "PASS flow_unconstrained: no unconstrained endpoint"
}

# macros
set die [$block getDieArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set macro_faults {}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    lappend macro_faults "[$inst getName] is [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend macro_faults "[$inst getName] reaches outside the die"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      lappend macro_faults "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
if {[catch {check_placement -verbose} message]} {
  lappend macro_faults "check_placement: $message"
}
problems flow_macros $macro_faults "[llength $macro_faults] placement faults in all"
if {[llength $macro_faults] == 0} {
  puts "PASS flow_macros: [llength $macros] macros placed inside the die, no overlap, placement legal"
}

# supplies
set supply_faults {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER"} {
      set expected VDD
    } elseif {$type eq "GROUND"} {
      set expected VSS
    } else {
      continue
    }
    set net [$iterm getNet]
    set name [expr {$net eq "NULL" ? "no net" : [$net getName]}]
    if {$name ne $expected} {
      lappend supply_faults "[$inst getName]/[[$iterm getMTerm] getName] on $name, not $expected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend supply_faults "check_power_grid -net $net: $message"
  }
}
problems flow_supply $supply_faults "[llength $supply_faults] supply faults in all"
if {[llength $supply_faults] == 0} {
  puts "PASS flow_supply: every supply pin on VDD or VSS, both grids connected"
}

# routing
set signal_nets 0
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  incr signal_nets
  if {[$net getWire] eq "NULL"} {
    lappend unrouted "[$net getName] has no wires"
  }
}
problems flow_routing $unrouted "[llength $unrouted] of $signal_nets nets unrouted"
if {[llength $unrouted] == 0} {
  puts "PASS flow_routing: $signal_nets signal nets routed"
}

# router violations
# the last count in a router log, or an empty string, and the violations in its report
proc router_violations {log report} {
  set count ""
  set stream [open $log]
  foreach line [split [read $stream] \n] {
    if {[regexp {Number of violations = (\d+)} $line -> number]} {
      set count $number
    }
  }
  close $stream
  set reported 0
  if {[file exists $report]} {
    set stream [open $report]
    set reported [regexp -all -line {^\s*violation type} [read $stream]]
    close $stream
  }
  list $count $reported
}

# a functional patch routes in a stage of its own, whose log and report are then given
set route_log $results_dir/detail_route.log
set route_report $results_dir/detail_route_drc.rpt
if {[info exists ::env(ROUTE_LOG)] && $::env(ROUTE_LOG) ne ""} {
  set route_log $::env(ROUTE_LOG)
  set route_report $::env(ROUTE_REPORT)
}
if {![file exists $route_log]} {
  problem flow_drc "no router log $route_log"
} else {
  lassign [router_violations $route_log $route_report] violations reported
  if {$violations eq ""} {
    problem flow_drc "no count of violations in $route_log"
  } elseif {$violations > 0 || $reported > 0} {
    problem flow_drc "$violations router violations at the end of $route_log, $reported in its report"
  } else {
    puts "PASS flow_drc: 0 router violations"
  }
}

# the ECO stage routes only when it changed the layout
set eco_log $results_dir/eco.log
if {![file exists $eco_log]} {
  problem flow_drc "no log of the ECO stage $eco_log"
} else {
  lassign [router_violations $eco_log $results_dir/eco_drc.rpt] violations reported
  set stream [open $eco_log]
  set unchanged [regexp {eco: .*passed on unchanged} [read $stream]]
  close $stream
  if {$violations eq "" && $unchanged} {
    puts "PASS flow_drc: the ECO stage passed the routed database on unchanged"
  } elseif {$violations eq ""} {
    problem flow_drc "no count of violations in $eco_log, and no word of an unchanged database"
  } elseif {$violations > 0 || $reported > 0} {
    problem flow_drc "$violations router violations at the end of $eco_log, $reported in its report"
  } else {
    puts "PASS flow_drc: 0 router violations after the ECO"
  }
}

# slack in each mode
proc judge_slack {mode} {
  foreach corner {slow fast} {
    set setup [worst_slack -max -corner $corner]
    set hold [worst_slack -min -corner $corner]
    foreach {kind slack} [list setup $setup hold $hold] {
      set figure "$kind slack in $mode at the $corner corner [format %.3f $slack] ns"
      if {$slack < 0} {
        set tns [total_negative_slack [expr {$kind eq "setup" ? "-max" : "-min"}] -corner $corner]
        problem flow_slack_$mode "$figure, tns [format %.3f $tns] ns"
        report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -corner $corner -group_path_count 3 \
          -format end
      } else {
        puts "PASS flow_slack_$mode: $figure"
      }
    }
  }
}

judge_slack func

# Scan shift is timed in a mode of its own. The functional constraints cut hold into the scan data pins,
# so only this mode holds the scan links.
set_mode shift
read_mode_constraints $shift_sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $spef
read_spef -corner fast $spef
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
judge_slack shift

puts "check_flow: $failures failed, $listed listed"
if {$failures > 0} {
  exit 1
}
