source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/macros.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
read_corner_libraries {slow fast}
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

# registers clocked from a net, through buffers, gates and their trees, short of the clock
# multiplexers, whose registers belong to the lane clocks in the functional mode
proc tap_register_pins {net} {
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
        lappend pins {*}[tap_register_pins [$output getNet]]
      }
    }
  }
  return $pins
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
set latest_register 0
foreach pin [tap_register_pins [[$block findBTerm core_clk] getNet]] {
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
    target $target floor $floor earliest $earliest x [to_microns $x] y [to_microns $y] tried {} shared $shared]
}

# each round tries, for every pin not yet placed, the untried net predicted nearest its target, with the
# pin's mean error so far; the last round takes the best net tried
# the macro's buffer beside the net's driver, behind a delay cell where one is asked for; returns the
# cells from the net on
proc place_macro_buffer {pin net delay_master} {
  global block macro_clock_buffer macro_index
  lassign [iterm_location [driver_iterm $net]] x y
  lassign [legal_site [to_microns $x] [to_microns $y]] site_x site_y
  set cells {}
  set masters [list $macro_clock_buffer]
  if {$delay_master ne {}} {
    set masters [list $delay_master $macro_clock_buffer]
  }
  set input $net
  foreach master $masters {
    set name macro_clock_buffer_[incr macro_index]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $cell setLocation [to_dbu $site_x] [to_dbu $site_y]
    $cell setPlacementStatus PLACED
    connect_held [$cell findITerm A] $input
    set input [odb::dbNet_create $block ${name}_net]
    $input setSigType CLOCK
    [$cell findITerm X] connect $input
    lappend cells $cell
  }
  [dict get $pin iterm] connect $input
  return $cells
}

proc remove_macro_buffer {pin} {
  [dict get $pin iterm] disconnect
  foreach cell [lreverse [dict get $pin buffer]] {
    set output [[$cell findITerm X] getNet]
    set held [[$cell findITerm A] getNet]
    if {[$held isDoNotTouch]} {
      unset_dont_touch [$held getName]
      odb::dbInst_destroy $cell
      set_dont_touch [$held getName]
    } else {
      odb::dbInst_destroy $cell
    }
    odb::dbNet_destroy $output
  }
}

set macro_index 0
set last_round 9
for {set round 0} {$round <= $last_round} {incr round} {
  set placed {}
  foreach pin $pins {
    if {[dict exists $pin buffer]} {
      lappend placed $pin
      continue
    }
    # the pin's mean error so far, for each delay cell (or none) apart, else over all
    set tried [dict get $pin tried]
    set corrections [dict create]
    set errors {}
    dict for {name entry} $tried {
      dict lappend corrections [lindex $entry 2] [lindex $entry 1]
      lappend errors [lindex $entry 1]
    }
    set best {}
    set best_cost Inf
    foreach {candidate delay_master extra} [concat {*}[lmap candidate $candidates {
      concat [list $candidate {} 0.0] {*}[lmap {master delay} $macro_clock_delay_cells {list $candidate $master $delay}]
    }]] {
      lassign $candidate net net_arrival x y
      set name "[$net getName] $delay_master"
      set distance [expr {abs($x - [dict get $pin x]) + abs($y - [dict get $pin y])}]
      set base [expr {$net_arrival + $macro_clock_delay + $extra + $macro_clock_wire_delay * $distance}]
      set correction 0.0
      if {[dict exists $corrections $delay_master]} {
        set seen [dict get $corrections $delay_master]
        set correction [expr {[tcl::mathop::+ {*}$seen] / [llength $seen]}]
      } elseif {$errors ne {}} {
        set correction [expr {[tcl::mathop::+ {*}$errors] / [llength $errors]}]
      }
      if {$round == $last_round || [dict exists $tried $name]} {
        # the last round takes the net that came nearest, above the floor
        if {$round < $last_round || ![dict exists $tried $name]} continue
        set measured [lindex [dict get $tried $name] 0]
        set cost [expr {abs($measured - [dict get $pin target]) + ($measured < [dict get $pin floor] ? 1.0 : 0.0)}]
      } else {
        if {[load_count $net] >= $cts_cluster_size || $distance > $macro_clock_reach} continue
        # a net off the registers' path loses to one on it, and any net predicted outside the
        # tolerance to every net inside it
        set error [expr {abs($base + $correction - [dict get $pin target])}]
        set cost [expr {$error + 1e-4 * $distance}]
        if {![dict exists $pin shared [$net getName]]} {
          set cost [expr {$cost + $macro_clock_apart_cost}]
        }
        if {$error > $macro_clock_tolerance} {
          set cost [expr {$cost + 1.0}]
        }
      }
      if {$cost < $best_cost} {
        set best_cost $cost
        set best [list $net $delay_master $name $base]
      }
    }
    if {$best eq {}} {
      error "macro clock: no core tree net with a free load within $macro_clock_reach um of [dict get $pin name]"
    }
    lassign $best net delay_master name base
    dict set pin buffer [place_macro_buffer $pin $net $delay_master]
    dict set pin choice $name
    dict set pin variant $delay_master
    dict set pin base $base
    lappend placed $pin
  }
  set pins $placed

  estimate_parasitics -placement
  set moved 0
  set placed {}
  foreach pin $pins {
    set measured [arrival [dict get $pin name]]
    dict set pin measured $measured
    dict set pin tried [dict get $pin choice] [list $measured [expr {$measured - [dict get $pin base]}] \
      [dict get $pin variant]]
    set error [expr {$measured - [dict get $pin target]}]
    set below [expr {$measured < [dict get $pin floor]}]
    if {$round == $last_round} {
      if {$below || abs($error) > $macro_clock_window} {
        error [format "macro clock: %s at %.3f ns misses its target %.3f ns by over %.2f ns (not before %.3f ns); tried %s" \
          [dict get $pin name] $measured [dict get $pin target] $macro_clock_window [dict get $pin floor] \
          [join [lmap {name entry} [dict get $pin tried] {format "%s %.3f" $name [lindex $entry 0]}] {, }]]
      }
    } elseif {abs($error) > $macro_clock_tolerance || $below} {
      remove_macro_buffer $pin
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
  set source [[[[lindex [dict get $pin buffer] 0] findITerm A] getNet] getName]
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
