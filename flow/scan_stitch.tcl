set block [ord::get_db_block]
set scan_masters [dict values $scan_flop_map]

# clock port behind a clock pin
# a clock mux is followed through its functional input, because its test input is core_clk in every
# domain; an odd number of inverters would put a falling-edge flop into a rising-edge chain
proc clock_root {net} {
  set inverted 0
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan stitch: clock net [$net getName] has no driver"
    }
    set master [[$driver getMaster] getName]
    switch -regexp -matchvar kind -- $master {
      {^sg13g2_(buf|inv)_} { set pin A }
      {^sg13g2_s?lgcp_} { set pin CLK }
      {^sg13g2_mux2_} { set pin A0 }
      default { error "scan stitch: clock net [$net getName] is driven by $master ([$driver getName])" }
    }
    if {[lindex $kind 1] eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "scan stitch: input $pin of [$driver getName] is unconnected"
    }
  }
  if {$inverted} {
    error "scan stitch: inverted clock from [[lindex [$net getBTerms] 0] getName]"
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# scan flops by clock domain, with their centres, spares aside
set root_of_net [dict create]
set domain_flops [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters || [string match ${spare_prefix}* [$inst getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan stitch: [$inst getName] has no clock"
  }
  set net_name [$clock_net getName]
  if {![dict exists $root_of_net $net_name]} {
    dict set root_of_net $net_name [clock_root $clock_net]
  }
  set box [$inst getBBox]
  dict lappend domain_flops [dict get $root_of_net $net_name] \
    [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
foreach domain [dict keys $domain_flops] {
  if {![dict exists $scan_domain_chains $domain]} {
    error "scan stitch: flops on clock $domain, which has no chain in the plan"
  }
}

# serpentine walk of each domain
source [file dirname [info script]]/scan_walk.tcl
set row_pitch [expr {round($row_height * [$block getDbUnitsPerMicron])}]
set walks [dict create]
dict for {domain flops} $domain_flops {
  dict set walks $domain [serpentine $flops $row_pitch]
}

# chains of each domain, in balanced lengths
set chains [dict create]
dict for {domain chain_range} $scan_domain_chains {
  lassign $chain_range first last
  if {$last eq ""} {
    set last $first
  }
  set count [expr {$last - $first + 1}]
  set walk {}
  if {[dict exists $walks $domain]} {
    set walk [dict get $walks $domain]
  }
  if {[llength $walk] < $count} {
    error "scan stitch: [llength $walk] flops on $domain for $count chains"
  }
  set start 0
  for {set k 0} {$k < $count} {incr k} {
    set end [expr {([llength $walk] * ($k + 1)) / $count}]
    dict set chains [expr {$first + $k}] [list $domain [lrange $walk $start [expr {$end - 1}]]]
    set start $end
  }
}

# chain tails
# the last flop drives scan_out, so it must not be a synchronizer's first stage, which may feed only
# its second, nor a flop whose output is already a port
proc tail_allowed {inst} {
  if {[string match $::scan_tail_exclude [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm Q] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

dict for {chain entry} $chains {
  lassign $entry domain flops
  set index [llength $flops]
  while {[incr index -1] >= 0 && ![tail_allowed [lindex $flops $index]]} {}
  if {$index < 0} {
    error "scan stitch: chain $chain has no flop that may end it"
  }
  if {$index < [llength $flops] - 1} {
    set tail [lindex $flops $index]
    set flops [concat [lreplace $flops $index $index] [list $tail]]
    dict set chains $chain [list $domain $flops]
  }
}

# constant drivers that the RTL left on scan_out
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    set driver [$iterm getInst]
  }
  if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv|tiehi|tielo)} [[$driver getMaster] getName]]} {
    return
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $driver
  odb::dbNet_destroy $net
  foreach input $inputs {
    remove_dead_driver $input
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

# stitch
set scan_buffer [[ord::get_db] findMaster $scan_buffer_master]
set hop_limit [expr {round($scan_hop_limit * [$block getDbUnitsPerMicron])}]
set buffers 0
source [file dirname [info script]]/scan_link.tcl

set scan_gate [[ord::get_db] findMaster $scan_gate_master]
set scan_delay [[ord::get_db] findMaster $scan_delay_master]
set test_mode_net [port_net $test_mode_port]

dict for {chain entry} $chains {
  lassign $entry domain flops
  set previous [port_net "$scan_in_port\[$chain\]"]
  set previous_inst NULL

  # The tester may change a scan input right after the clock edge, so each
  # chain starts behind a delay cell that covers the first flop's hold time.
  set delay [odb::dbInst_create $block $scan_delay "scan_in_delay_$chain"]
  $delay setLocation {*}[[lindex $flops 0] getLocation]
  $delay setPlacementStatus PLACED
  [$delay findITerm A] connect $previous
  set previous [odb::dbNet_create $block "scan_in_delay_${chain}_net"]
  [$delay findITerm X] connect $previous
  foreach inst $flops {
    if {$previous_inst ne "NULL"} {
      set previous [scan_link $previous_inst $inst]
    }
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $previous
    set previous_inst $inst
  }
  set out [$block findBTerm "$scan_out_port\[$chain\]"]
  set old [$out getNet]
  if {$old ne "NULL"} {
    $out disconnect
    remove_dead_driver $old
  }
  # scan_out is held at 0 while test_mode is low, then buffered to the port
  set gate [odb::dbInst_create $block $scan_gate "scan_out_gate_$chain"]
  $gate setLocation {*}[$previous_inst getLocation]
  $gate setPlacementStatus PLACED
  [$gate findITerm A] connect [[$previous_inst findITerm Q] getNet]
  [$gate findITerm B] connect $test_mode_net
  set gated [odb::dbNet_create $block "scan_out_gate_${chain}_net"]
  [$gate findITerm X] connect $gated
  set net [scan_link $gate]
  if {[$block findNet [$out getName]] eq "NULL"} {
    $net rename [$out getName]
  }
  $out connect $net
}
global_connect

# chain report
set report [open $results_dir/scan_chains.txt w]
puts $report [format "%-5s %-9s %6s  %s  %s" chain domain length first last]
set lengths {}
dict for {chain entry} [lsort -integer -stride 2 -index 0 $chains] {
  lassign $entry domain flops
  lappend lengths [llength $flops]
  puts $report [format "%-5d %-9s %6d  %s  %s" $chain $domain [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
set over [lmap length $lengths {expr {$length > $scan_chain_limit ? $length : [continue]}}]
if {[llength $over] > 0} {
  puts "WARNING scan stitch: [llength $over] chains longer than $scan_chain_limit flops, the longest\
    [tcl::mathfunc::max {*}$over]"
}
puts "scan stitch: [dict size $chains] chains, [tcl::mathop::+ {*}$lengths] flops, $buffers buffers, lengths $lengths"
