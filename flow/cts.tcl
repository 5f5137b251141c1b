source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/macros.tcl
set_thread_count $::env(THREADS)

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
define_corners slow fast
foreach lib $slow_lib_files {
  read_liberty -corner slow $lib
}
foreach lib $fast_lib_files {
  read_liberty -corner fast $lib
}
read_db $results_dir/detail_place.odb
set_opt_config {*}$optimization_settings
read_sdc $::env(SDC)
source [file dirname [info script]]/rc.tcl
# Estimates from the extraction rules: with the platform's wire figures the trunk's taps came up to
# 0.25 ns later than extracted, and the feeders' gates only 0.05 ns, which unbalanced them.
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells

# macro clock pins
# They are taken off core_clk while the tree is built and hung some levels above the leaves of the
# registers that read the macro, so that the macro clock comes early and the read has room.
set block [ord::get_db_block]
set macro_clocks {}
foreach inst [all_macros] {
  foreach iterm [$inst getITerms] {
    if {[regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend macro_clocks $iterm
      $iterm disconnect
    }
  }
}

proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# buffers, and the delay cells that even out the core clock's taps
proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]
}

proc load_count {net} {
  expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}
}

proc iterm_location {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  list $x $y
}

# trees
set tree_options [list -buf_list $cts_buffers -root_buf $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size -max_skew $cts_max_skew]
if {$core_trunk} {
  source [file dirname [info script]]/clock_trunk.tcl
  # The nets behind the clock gates and multiplexers get their trees first. Gates whose trees are
  # slow then hang from feeders on the trunk, and the trees on the taps and the other clock ports,
  # built last, count the time behind each remaining gate. The taps and feeders are evened out last.
  # The trees behind the gates come before those behind the clock multiplexers, which hold the lane
  # buffers' word gates, so that each multiplexer's tree counts the time behind its gates.
  set root_nets [concat [lmap net $tap_nets {$net getName}] $other_clock_nets]
  set gate_nets {}
  set mux_nets {}
  foreach name $trunk_clock_nets {
    if {$name in $root_nets} continue
    set driver [driver_iterm [$block findNet $name]]
    if {[[$driver getMTerm] getName] eq "GCLK"} {
      lappend gate_nets $name
    } else {
      lappend mux_nets $name
    }
  }
  puts "clock trunk: trees behind [llength $gate_nets] gates, then [llength $mux_nets] multiplexers,\
    then on [llength $root_nets] taps and clock ports"
  clock_tree_synthesis {*}$tree_options -clk_nets $gate_nets
  clock_tree_synthesis {*}$tree_options -clk_nets $mux_nets
  feed_slow_gates
  clock_tree_synthesis {*}$tree_options -clk_nets $root_nets
  balance_leaves
} else {
  clock_tree_synthesis {*}$tree_options
}

# macro clocks
# Each macro clock pin hangs, behind a buffer of its own, on the core tree net whose arrival brings
# it the planned offset ahead of the earliest register that reads the macro, but no earlier than the
# skew limit allows against the latest core register. The buffer stands beside the net's driver.
# Pins that miss their target by more than the tolerance are moved, round by round, with the delay
# that their buffer and wire showed.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# the core tree's nets, down from the port through buffers and delay cells alone
set core_tree_nets {}
set core_registers {}
set pending [list [[$block findBTerm core_clk] getNet]]
while {$pending ne {}} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend core_tree_nets $net
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend pending $output
      }
    }
  }
}
# every core register, behind gates too, for the latest arrival
proc clock_sinks {net} {
  set pins {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock] || [string match *clock_mux* [$inst getName]]} continue
    if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      lappend pins [$inst getName]/[[$load getMTerm] getName]
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pins {*}[clock_sinks [$output getNet]]
      }
    }
  }
  return $pins
}
set latest_register 0
foreach pin [clock_sinks [[$block findBTerm core_clk] getNet]] {
  if {[string match ${spare_prefix}* $pin]} continue
  set latest_register [expr {max($latest_register, [arrival $pin])}]
}

# registers that take a macro's read data, through logic of a few levels
proc read_registers {macro} {
  set registers [dict create]
  set nets {}
  foreach iterm [$macro getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  set seen [dict create]
  for {set level 0} {$level < 8 && $nets ne {}} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} {
          if {[[$load getMTerm] getName] eq "D"} {
            dict set registers [$inst getName] $inst
          }
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets $next
  }
  dict values $registers
}

set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
set candidates {}
foreach net $core_tree_nets {
  set driver [driver_iterm $net]
  if {$driver eq "NULL"} continue
  lassign [iterm_location $driver] x y
  lappend candidates [list $net [arrival [[$driver getInst] getName]/[[$driver getMTerm] getName]] \
    [to_microns $x] [to_microns $y]]
}
puts [format "macro clock: %d core tree nets, latest register %.3f ns" [llength $candidates] $latest_register]

# nets on the clock path of a register, up to the port
proc clock_path_nets {register} {
  set nets {}
  set net [[$register findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    lappend nets [$net getName]
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set input NULL
    foreach name {A CLK A0} {
      if {[set input [$inst findITerm $name]] ne "NULL"} break
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return $nets
}

# targets
# A net on the read registers' own clock path is preferred, since the clock paths of the macro and
# its registers then part only there, and the derates weigh on the rest alone.
set pins {}
foreach iterm $macro_clocks {
  set inst [$iterm getInst]
  set readers [read_registers $inst]
  if {$readers eq {}} {
    error "macro clock: [$inst getName] has no read register"
  }
  set earliest Inf
  set shared [dict create]
  foreach register $readers {
    set earliest [expr {min($earliest, [arrival [$register getName]/CLK])}]
    foreach name [clock_path_nets $register] {
      dict set shared $name 1
    }
  }
  set floor [expr {$latest_register - $macro_clock_skew_room}]
  set target [expr {max($earliest - $macro_clock_offset, $floor)}]
  lassign [iterm_location $iterm] x y
  lappend pins [dict create iterm $iterm name [$inst getName]/[[$iterm getMTerm] getName] \
    target $target floor $floor earliest $earliest x [to_microns $x] y [to_microns $y] correction 0.0 shared $shared]
}

set macro_index 0
for {set round 0} {$round < 4} {incr round} {
  set placed {}
  foreach pin $pins {
    if {[dict exists $pin buffer]} {
      lappend placed $pin
      continue
    }
    set best {}
    set best_cost Inf
    foreach candidate $candidates {
      lassign $candidate net net_arrival x y
      if {[load_count $net] >= $cts_cluster_size} continue
      set distance [expr {abs($x - [dict get $pin x]) + abs($y - [dict get $pin y])}]
      if {$distance > $macro_clock_reach} continue
      set predicted [expr {$net_arrival + $macro_clock_delay + $macro_clock_wire_delay * $distance \
        + [dict get $pin correction]}]
      set cost [expr {abs($predicted - [dict get $pin target]) + 1e-4 * $distance}]
      if {![dict exists $pin shared [$net getName]]} {
        set cost [expr {$cost + $macro_clock_apart_cost}]
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $net_arrival $x $y $predicted]
      }
    }
    if {$best eq {}} {
      error "macro clock: no core tree net with a free load within $macro_clock_reach um of [dict get $pin name]"
    }
    lassign $best net net_arrival x y predicted
    set name macro_clock_buffer_[incr macro_index]
    set buffer [odb::dbInst_create $block $macro_clock_master $name]
    lassign [legal_site $x $y] site_x site_y
    $buffer setLocation [to_dbu $site_x] [to_dbu $site_y]
    $buffer setPlacementStatus PLACED
    connect_held [$buffer findITerm A] $net
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$buffer findITerm X] connect $output
    [dict get $pin iterm] connect $output
    dict set pin buffer $buffer
    dict set pin net_arrival $net_arrival
    dict set pin predicted $predicted
    lappend placed $pin
  }
  set pins $placed

  estimate_parasitics -placement
  set moved 0
  set placed {}
  foreach pin $pins {
    set measured [arrival [dict get $pin name]]
    dict set pin measured $measured
    set error [expr {$measured - [dict get $pin target]}]
    set below [expr {$measured < [dict get $pin floor]}]
    set missed [expr {abs($error) > $macro_clock_tolerance || $below}]
    if {$missed && $round == 3} {
      # the last round takes what lies within the plan's window and above the floor
      if {$below || abs($error) > $macro_clock_window} {
        error [format "macro clock: %s at %.3f ns misses its target %.3f ns by over %.2f ns (not before %.3f ns)" \
          [dict get $pin name] $measured [dict get $pin target] $macro_clock_window [dict get $pin floor]]
      }
      set missed 0
    }
    if {$missed} {
      # the buffer and its wire gave another delay than predicted: try again with that difference
      dict set pin correction [expr {[dict get $pin correction] + $measured - [dict get $pin predicted]}]
      set buffer [dict get $pin buffer]
      set output [[$buffer findITerm X] getNet]
      [dict get $pin iterm] disconnect
      set input [$buffer findITerm A]
      set held [$input getNet]
      if {[$held isDoNotTouch]} {
        unset_dont_touch [$held getName]
        odb::dbInst_destroy $buffer
        set_dont_touch [$held getName]
      } else {
        odb::dbInst_destroy $buffer
      }
      odb::dbNet_destroy $output
      dict unset pin buffer
      incr moved
    }
    lappend placed $pin
  }
  set pins $placed
  puts "macro clock: round $round, $moved pins moved"
  if {!$moved} break
}
foreach pin $pins {
  set source [[[[dict get $pin buffer] findITerm A] getNet] getName]
  puts [format "macro clock: %-60s target %.3f ns, read registers from %.3f, measured %.3f, offset %.3f, from %s%s" \
    [dict get $pin name] [dict get $pin target] [dict get $pin earliest] [dict get $pin measured] \
    [expr {[dict get $pin earliest] - [dict get $pin measured]}] $source \
    [expr {[dict exists $pin shared $source] ? " (on the read registers' path)" : ""}]]
}

# small trees
# The tree builder can leave a clock of ten registers or fewer with no tree, so a buffer goes on each
# clock port or clock multiplexer output that still drives register clock pins itself.
set roots {}
foreach clock {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk} {
  lappend roots [[$block findBTerm $clock] getNet]
}
foreach inst [$block getInsts] {
  if {[string match *clock_mux* [$inst getName]]} {
    lappend roots [[$inst findITerm X] getNet]
  }
}
set tree_index 0
foreach net $roots {
  foreach load [$net getITerms] {
    set master [[$load getInst] getMaster]
    if {[$load isInputSignal] && [$master isSequential] && ![$master isBlock]} {
      insert_buffer -net [$net getName] -buffer_cell $cts_root_buffer \
        -buffer_name small_tree_buffer_$tree_index -net_name small_tree_net_$tree_index
      puts "small tree: buffer on [$net getName]"
      incr tree_index
      break
    }
  }
}

# scan chains in the order of the tree
source [file dirname [info script]]/scan_order.tcl

# constraints against the tree, read with the wires estimated, since the port budgets refer to the
# register nearest the tree's mean arrival when they are read
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_transition $flow_max_transition [current_design]

# slews and loads, then setup at the slow corner and hold at the fast one
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin_cts
detailed_placement
check_placement -verbose

estimate_parasitics -placement
set report $results_dir/cts.rpt
report_clock_skew > $report
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
report_worst_slack -max >> $report
report_tns >> $report
report_worst_slack -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report

write_db $results_dir/cts.odb
write_def $results_dir/cts.def
