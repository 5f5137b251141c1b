set block [ord::get_db_block]
set core [$block getCoreArea]
set core_y0 [to_microns [$core yMin]]
set trunk_master [[ord::get_db] findMaster $trunk_buffer]
set trunk_width [to_microns [$trunk_master getWidth]]
set site_width [to_microns [[[lindex [$block getRows] 0] getSite] getWidth]]

# keep-outs, from the macros and their halos
set keepouts {}
foreach inst [all_macros] {
  lassign [macro_box $inst] x0 y0 x1 y1
  set side [pin_side $inst]
  foreach edge {W E S N} {
    set margin($edge) [expr {$edge eq $side ? $macro_pin_halo : $macro_halo}]
  }
  lappend keepouts [list [expr {$x0 - $margin(W)}] [expr {$y0 - $margin(S)}] \
    [expr {$x1 + $margin(E)}] [expr {$y1 + $margin(N)}]]
}

# free spans of each row, keyed by the row's bottom edge
set free_spans [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set y0 [to_microns [$box yMin]]
  set y1 [to_microns [$box yMax]]
  set spans [list [list [to_microns [$box xMin]] [to_microns [$box xMax]]]]
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$ky0 >= $y1 || $ky1 <= $y0} continue
    set cut {}
    foreach span $spans {
      lassign $span sx0 sx1
      if {$kx1 <= $sx0 || $kx0 >= $sx1} {
        lappend cut $span
        continue
      }
      if {$kx0 > $sx0} {
        lappend cut [list $sx0 $kx0]
      }
      if {$kx1 < $sx1} {
        lappend cut [list $kx1 $sx1]
      }
    }
    set spans $cut
  }
  foreach span $spans {
    dict lappend free_spans $y0 [list {*}$span [to_microns [$box xMin]]]
  }
}

# lower-left corner of the site nearest to a point at which a buffer stands clear of every keep-out
proc legal_site {x y} {
  global free_spans trunk_width site_width
  set best {}
  set best_distance Inf
  dict for {row_y spans} $free_spans {
    set dy [expr {abs($row_y - $y)}]
    if {$dy >= $best_distance} continue
    foreach span $spans {
      lassign $span x0 x1 origin
      set low [expr {$origin + ceil(($x0 - $origin) / $site_width - 1e-6) * $site_width}]
      set high [expr {$origin + floor(($x1 - $trunk_width - $origin) / $site_width + 1e-6) * $site_width}]
      if {$high < $low} continue
      set site_x [expr {$origin + round(($x - $trunk_width / 2 - $origin) / $site_width) * $site_width}]
      set site_x [expr {min(max($site_x, $low), $high)}]
      set distance [expr {$dy + abs($site_x + $trunk_width / 2 - $x)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best [list $site_x $row_y]
      }
    }
  }
  if {$best eq {}} {
    error "no free site for a trunk buffer near $x $y"
  }
  return $best
}

proc trunk_buffer {name site input} {
  global block trunk_master trunk_buffers
  lassign $site site_x site_y
  set inst [odb::dbInst_create $block $trunk_master $name]
  $inst setLocation [to_dbu $site_x] [to_dbu $site_y]
  $inst setPlacementStatus PLACED
  connect_held [$inst findITerm A] $input
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend trunk_buffers $inst
  return $output
}

# connects a pin to a net, past the hold on the trunk nets and buffers
proc connect_held {iterm net} {
  set nets [list $net]
  if {[$iterm getNet] ne "NULL"} {
    lappend nets [$iterm getNet]
  }
  set held {}
  foreach each [concat $nets [list [$iterm getInst]]] {
    if {[$each isDoNotTouch]} {
      lappend held [$each getName]
    }
  }
  if {$held ne {}} {
    unset_dont_touch $held
  }
  $iterm disconnect
  $iterm connect $net
  if {$held ne {}} {
    set_dont_touch $held
  }
}

proc centre {points} {
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

# sinks of the core clock, in bands of equal count from south to north, each cut from west to east
# so that the taps share both the sinks and the band's width, to keep sparse taps from spreading
set port_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list [to_microns $x] [to_microns $y] $iterm]
}
set sinks [lsort -real -index 1 $sinks]
set groups {}
for {set band 0} {$band < $trunk_bands} {incr band} {
  set first [expr {$band * [llength $sinks] / $trunk_bands}]
  set last [expr {($band + 1) * [llength $sinks] / $trunk_bands - 1}]
  set band_sinks [lsort -real -index 0 [lrange $sinks $first $last]]
  set band_x0 [lindex $band_sinks 0 0]
  set width [expr {max([lindex $band_sinks end 0] - $band_x0, 1.0)}]
  set count [llength $band_sinks]
  set band_groups {}
  set group {}
  set index 0
  foreach sink $band_sinks {
    incr index
    set share [expr {($index / double($count) + ([lindex $sink 0] - $band_x0) / $width) / 2}]
    lappend group $sink
    if {$share >= ([llength $band_groups] + 1.0) / $trunk_taps_per_band
        && [llength $band_groups] < $trunk_taps_per_band - 1} {
      lappend band_groups $group
      set group {}
    }
  }
  lappend band_groups $group
  lappend groups $band_groups
}

# tap, branch and root points
set tap_points {}
set branch_points {}
foreach band_groups $groups {
  set points {}
  foreach group $band_groups {
    lappend points [legal_site {*}[centre $group]]
  }
  lappend tap_points $points
  lappend branch_points [legal_site {*}[centre $points]]
}

# the root goes on the nearest row that is clear from the trunk's column to the root, so that the
# trunk's run crosses no macro
set port_box [[$block findBTerm core_clk] getBBox]
set port_x [to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
lassign [centre $branch_points] root_x root_y
set run_x0 [expr {min($port_x, $root_x) - $trunk_width}]
set run_x1 [expr {max($port_x, $root_x) + $trunk_width}]
set best_distance Inf
dict for {row_y spans} $free_spans {
  foreach span $spans {
    if {[lindex $span 0] <= $run_x0 && [lindex $span 1] >= $run_x1
        && abs($row_y - $root_y) < $best_distance} {
      set best_distance [expr {abs($row_y - $root_y)}]
      set run_y $row_y
    }
  }
}
if {$best_distance == Inf} {
  error "no row is clear from the core clock port to the root"
}
set root_point [legal_site $root_x $run_y]

# trunk
# The trunk rises from the port straight up its column to the root's height and then runs along
# that row to the root, with a repeater at the foot and at even steps on the way.
set trunk_buffers {}
set foot_y [expr {$core_y0 + $row_height / 2}]
lassign $root_point root_x root_y
set rise [expr {$root_y - $foot_y}]
set run [expr {abs($root_x - $port_x)}]
set steps [expr {max(1, int(ceil(($rise + $run) / $trunk_repeater_distance)))}]
set step [expr {($rise + $run) / $steps}]
set net $port_net
set trunk_nets [list [$port_net getName]]
for {set index 0} {$index < $steps} {incr index} {
  set along [expr {$index * $step}]
  if {$along <= $rise} {
    set x $port_x
    set y [expr {$foot_y + $along}]
  } else {
    set x [expr {$port_x + ($root_x > $port_x ? 1 : -1) * ($along - $rise)}]
    set y $root_y
  }
  set net [trunk_buffer core_trunk_repeater_$index [legal_site $x $y] $net]
  lappend trunk_nets [$net getName]
}
set root_net [trunk_buffer core_trunk_root $root_point $net]
lappend trunk_nets [$root_net getName]

# branches and taps
set tap_nets {}
for {set band 0} {$band < $trunk_bands} {incr band} {
  set branch_net [trunk_buffer core_trunk_branch_$band [lindex $branch_points $band] $root_net]
  lappend trunk_nets [$branch_net getName]
  for {set tap 0} {$tap < $trunk_taps_per_band} {incr tap} {
    set tap_net [trunk_buffer core_trunk_tap_${band}_$tap [lindex $tap_points $band $tap] $branch_net]
    lappend tap_nets $tap_net
    foreach sink [lindex $groups $band $tap] {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $tap_net
    }
  }
}
foreach inst $trunk_buffers {
  lassign [$inst getLocation] x y
  puts [format "clock trunk: %-26s at %8.2f %8.2f" [$inst getName] [to_microns $x] [to_microns $y]]
}

# double width and spacing from the port to the taps
create_ndr -name core_trunk_rule -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}
foreach name $trunk_nets {
  assign_ndr -ndr core_trunk_rule -net $name
}
set_dont_touch [concat $trunk_nets [lmap inst $trunk_buffers {$inst getName}]]

# legal sites, then held
detailed_placement
foreach inst $trunk_buffers {
  $inst setPlacementStatus FIRM
}

# nets that get a tree: the taps, the other clock ports, and every net behind a gate or clock
# multiplexer below them
set trunk_clock_nets {}
set pending $tap_nets
foreach clock {lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk} {
  lappend pending [[$block findBTerm $clock] getNet]
}
while {$pending ne {}} {
  set pending [lassign $pending net]
  if {[lsearch -exact $trunk_clock_nets [$net getName]] >= 0} continue
  lappend trunk_clock_nets [$net getName]
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set master [[$load getInst] getMaster]
    if {[$master isBlock] || ([$master isSequential] && [$master findMTerm GCLK] eq "NULL")} continue
    foreach output [[$load getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "clock trunk: [llength $trunk_buffers] buffers, [llength $tap_nets] taps,\
  trees on [llength $trunk_clock_nets] nets"

# balance after the trees
# The tree builder balances nothing across the tap nets, so the taps' trees differ and a register
# behind a gate comes later by the gate and the gate's own tree, often by over a nanosecond. After
# the trees are built, early taps get delay buffers, and each gate moves up its tap's tree to the
# net whose arrival best makes up for its lateness, where fanout allows. A gate that even the tap's
# own net leaves late goes on a feeder buffer hung from the trunk above the taps.
proc register_pins {net} {
  set pins {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[is_buffer $inst]} {
      lappend pins {*}[register_pins [[$inst findITerm X] getNet]]
    } elseif {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      lappend pins [$inst getName]/[[$load getMTerm] getName]
    }
  }
  return $pins
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  expr {$sum / [llength $pins]}
}

proc output_arrival {net} {
  set driver [driver_iterm $net]
  get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] arrival_max_rise
}

# moves a clock pin to another net, and removes buffers that are left without loads
proc move_clock_pin {iterm net} {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  while {[load_count $old] == 0} {
    set driver [driver_iterm $old]
    set above [[[$driver getInst] findITerm A] getNet]
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $old
    set old $above
  }
}

proc balance_trunk {} {
  global tap_nets trunk_nets trunk_buffers trunk_master cts_cluster_size block
  global trunk_feeder_delay trunk_feeder_span trunk_delay_step
  # taps evened out
  # The taps' own trees differ by up to half a nanosecond, so a tap that comes early gets a buffer
  # ahead of it, round by round, until it is within one buffer's delay of the latest.
  set tap_buffers {}
  foreach net $tap_nets {
    lappend tap_buffers [[driver_iterm $net] getInst]
  }
  for {set round 0} {$round < 4} {incr round} {
    estimate_parasitics -placement
    set means {}
    foreach net $tap_nets {
      lappend means [mean_arrival [register_pins $net]]
    }
    set latest [tcl::mathfunc::max {*}$means]
    set added 0
    foreach net $tap_nets inst $tap_buffers mean $means {
      if {$latest - $mean < $trunk_delay_step} continue
      set input [$inst findITerm A]
      lassign [$inst getLocation] x y
      set name [$inst getName]_delay_$round
      set delayed [trunk_buffer $name [legal_site [to_microns $x] [to_microns $y]] [$input getNet]]
      connect_held $input $delayed
      incr added
    }
    puts [format "clock taps: %.3f to %.3f ns, %d delayed" [tcl::mathfunc::min {*}$means] $latest $added]
    if {!$added} break
  }

  estimate_parasitics -placement
  set tap_pins {}
  foreach net $tap_nets {
    lappend tap_pins {*}[register_pins $net]
  }
  set target [mean_arrival $tap_pins]
  puts [format "clock gates: registers off the gates arrive at %.3f ns on average" $target]

  # gates in the tap trees
  set gates {}
  foreach net $tap_nets {
    set pending [list $net]
    while {$pending ne {}} {
      set pending [lassign $pending net]
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        if {[is_buffer $inst]} {
          lappend pending [[$inst findITerm X] getNet]
        } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
          lappend gates $load
        }
      }
    }
  }

  # the arrival that each gate needs, and the best net for it in its tap's tree
  set feeds {}
  foreach clock_iterm $gates {
    set inst [$clock_iterm getInst]
    set pins [register_pins [[$inst findITerm GCLK] getNet]]
    if {$pins eq {}} continue
    set net [$clock_iterm getNet]
    set clock_pin [$inst getName]/[[$clock_iterm getMTerm] getName]
    set late [expr {[mean_arrival $pins] - $target}]
    set wanted [expr {[get_property [get_pins $clock_pin] arrival_max_rise] - $late}]
    set chosen $net
    set best Inf
    set candidate $net
    while {$candidate ne "NULL"} {
      set arrival [output_arrival $candidate]
      if {($candidate eq $net || [load_count $candidate] < $cts_cluster_size)
          && abs($arrival - $wanted) < $best} {
        set best [expr {abs($arrival - $wanted)}]
        set chosen $candidate
        set chosen_arrival $arrival
      }
      if {[[driver_iterm $candidate] getInst] in $trunk_buffers} break
      set candidate [parent_net $candidate]
    }
    if {$chosen_arrival - $wanted > $trunk_feeder_delay / 2} {
      lassign [iterm_location $clock_iterm] x y
      lappend feeds [list $clock_iterm $wanted [to_microns $x] [to_microns $y]]
      continue
    }
    if {$chosen ne $net} {
      move_clock_pin $clock_iterm $chosen
      puts [format "clock gates: %s %.3f ns late, moved up to %s" $clock_pin $late [$chosen getName]]
    }
  }

  # feeders, each for up to a cluster of nearby gates that want about the same arrival
  set groups {}
  foreach feed [lsort -real -index 1 $feeds] {
    lassign $feed iterm wanted x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      lassign [centre [lmap member $group {lrange $member 2 3}]] group_x group_y
      if {[llength $group] < $cts_cluster_size && abs($x - $group_x) + abs($y - $group_y) < $trunk_feeder_span
          && abs($wanted - [lindex $group 0 1]) < 2 * $trunk_feeder_delay} {
        lset groups $index end+1 $feed
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $feed]
    }
  }

  # Each feeder stands beside its trunk buffer, so that the trunk carries a short stub and the
  # feeder drives the long way to its gates.
  set feeders {}
  foreach group $groups {
    set wanted [expr {[tcl::mathop::+ {*}[lmap member $group {lindex $member 1}]] / [llength $group]}]
    set gates_at [centre [lmap member $group {lrange $member 2 3}]]
    set source [feeder_source $wanted $gates_at NULL]
    if {$source eq "NULL"} {
      puts "clock gates: no trunk net has room for a feeder of [llength $group] gates"
      continue
    }
    set name core_trunk_feeder_[llength $feeders]
    set site [legal_site {*}[iterm_location_microns [driver_iterm $source]]]
    set feeder_net [trunk_buffer $name $site $source]
    foreach member $group {
      move_clock_pin [lindex $member 0] $feeder_net
    }
    lappend feeders [list $name $wanted $gates_at]
    puts [format "clock gates: %s from %s for %d gates wanting %.3f ns" \
      $name [$source getName] [llength $group] $wanted]
  }

  # The feeders' arrivals are guesses, so each moves along the trunk by half of what its registers
  # miss, because every move also loads the trunk and shifts the others.
  for {set round 0} {$round < 3} {incr round} {
    estimate_parasitics -placement
    set updated {}
    foreach feeder $feeders {
      lassign $feeder name wanted gates_at
      set inst [$block findInst $name]
      set pins {}
      foreach load [[[$inst findITerm X] getNet] getITerms] {
        if {[$load isInputSignal]} {
          lappend pins {*}[register_pins [[[$load getInst] findITerm GCLK] getNet]]
        }
      }
      set miss [expr {[mean_arrival $pins] - $target}]
      set wanted [expr {$wanted - $miss / 2}]
      set input [$inst findITerm A]
      set source [feeder_source $wanted $gates_at [$input getNet]]
      if {$source ne [$input getNet]} {
        connect_held $input $source
        lassign [legal_site {*}[iterm_location_microns [driver_iterm $source]]] x y
        $inst setLocation [to_dbu $x] [to_dbu $y]
      }
      puts [format "clock gates: %s missed by %.3f ns, on %s" $name $miss [$source getName]]
      lappend updated [list $name $wanted $gates_at]
    }
    set feeders $updated
  }
  set_dont_touch [concat [lmap feeder $feeders {lindex $feeder 0}] [lmap feeder $feeders {
    [[[$block findInst [lindex $feeder 0]] findITerm X] getNet] getName}]]
}

proc iterm_location_microns {iterm} {
  lmap value [iterm_location $iterm] {to_microns $value}
}

# trunk net with room whose arrival, with a feeder's delay to the gates, best meets the wanted time
proc feeder_source {wanted gates_at current} {
  global trunk_nets block trunk_feeder_loads trunk_feeder_delay trunk_repeater_distance
  lassign $gates_at gates_x gates_y
  set source NULL
  set best Inf
  foreach name $trunk_nets {
    set net [$block findNet $name]
    set driver [driver_iterm $net]
    if {$driver eq "NULL" || ($net ne $current && [load_count $net] >= $trunk_feeder_loads)} continue
    lassign [iterm_location_microns $driver] x y
    set distance [expr {abs($x - $gates_x) + abs($y - $gates_y)}]
    set delay [expr {$trunk_feeder_delay * (1 + $distance / $trunk_repeater_distance)}]
    set miss [expr {abs([output_arrival $net] + $delay - $wanted)}]
    if {$miss < $best} {
      set best $miss
      set source $net
    }
  }
  return $source
}
