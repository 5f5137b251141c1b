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

# a net that reaches the port through buffers alone, past no clock gate
proc ungated {net} {
  while {[set driver [driver_iterm $net]] ne "NULL"} {
    if {![is_buffer [$driver getInst]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 1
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

# net driving a net through one buffer, or NULL
proc parent_net {net} {
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} {
    return NULL
  }
  [[$driver getInst] findITerm A] getNet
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

# nets that drive register clock pins through buffers alone, and above them, level by level, the
# nets whose loads are all buffers of the level below
set level [dict create]
foreach net [$block getNets] {
  set driver [driver_iterm $net]
  if {$driver eq "NULL" || ![is_buffer [$driver getInst]]} continue
  foreach sink [$net getITerms] {
    set master [[$sink getInst] getMaster]
    if {[$sink isInputSignal] && [$master isSequential] && ![$master isBlock]
        && [[$sink getMTerm] getName] eq "CLK"} {
      dict set level [$net getName] $net
      break
    }
  }
}
for {set step 0} {$step < $macro_clock_levels} {incr step} {
  set above [dict create]
  dict for {name net} $level {
    set parent [parent_net $net]
    if {$parent eq "NULL" || [dict exists $above [$parent getName]]} continue
    set whole 1
    foreach load [$parent getITerms] {
      if {[$load isOutputSignal]} continue
      set inst [$load getInst]
      if {![is_buffer $inst] || ![dict exists $level [[[$inst findITerm X] getNet] getName]]} {
        set whole 0
        break
      }
    }
    if {$whole} {
      dict set above [$parent getName] $parent
    }
  }
  set level $above
}
set candidates {}
dict for {name net} $level {
  # the trunk's own nets are held, and keep their loads
  if {[ungated $net] && ![$net isDoNotTouch]} {
    dict set candidates $name $net
  }
}
puts "macro clock: [dict size $candidates] nets $macro_clock_levels levels above the register leaves"

# each macro clock pin goes on the net above a read register's leaf if that has a free slot, else
# on the nearest such net that has one
set macro_index 0
foreach iterm $macro_clocks {
  set inst [$iterm getInst]
  set chosen NULL
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
    foreach load [[$output getNet] getITerms] {
      set register [$load getInst]
      if {$register eq $inst || ![[$register getMaster] isSequential]} continue
      set net [[$register findITerm CLK] getNet]
      for {set step 0} {$step < $macro_clock_levels && $net ne "NULL"} {incr step} {
        set net [parent_net $net]
      }
      if {$net ne "NULL" && [dict exists $candidates [$net getName]] && [load_count $net] < $cts_cluster_size} {
        set chosen $net
        break
      }
    }
    if {$chosen ne "NULL"} break
  }
  if {$chosen eq "NULL"} {
    lassign [iterm_location $iterm] pin_x pin_y
    set nearest Inf
    dict for {name net} $candidates {
      if {[load_count $net] >= $cts_cluster_size} continue
      lassign [iterm_location [driver_iterm $net]] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $nearest} {
        set nearest $distance
        set chosen $net
      }
    }
  }
  # a buffer of its own keeps the macro pin's load off the registers' branch
  $iterm connect $chosen
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  insert_buffer -buffer_cell $macro_clock_buffer -load_pins [get_pins $pin_name] \
    -buffer_name macro_clock_buffer_$macro_index -net_name macro_clock_net_$macro_index
  incr macro_index
  puts "macro clock: $pin_name from [$chosen getName]"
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

# constraints against the tree, read with the wires estimated, since the port budgets refer to the
# register nearest the tree's mean arrival when they are read
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_max_transition $flow_max_transition [current_design]
# more hold margin into the SRAMs
set_clock_uncertainty -hold $macro_hold_uncertainty [get_pins -hierarchical {*/A_CLK */B_CLK}]

# slews and loads, then setup at the slow corner and hold at the fast one
estimate_parasitics -placement
repair_design
repair_timing -setup -hold -setup_margin $setup_margin -hold_margin $hold_margin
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
