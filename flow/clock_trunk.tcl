# Core clock trunk (plan, core tree; design review DR-12)
# core_clk runs from its port on pre-placed buffers, each on a free site clear of the macros and their
# keep-outs: up the port's column and along a clear row to the root, from the root to four branch
# points with two drivers each, and on to 16 taps, one for each cell of a 4 x 4 grid over the sinks.
# The tree builder builds below the taps. Sourced by the tree stage, which then calls, in this order:
# the trees behind the clock gates and multiplexers, feed_slow_gates, the trees on the taps and the
# other clock ports, and balance_leaves.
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

proc trunk_buffer {name site input {master {}}} {
  global block trunk_master trunk_buffers
  lassign $site site_x site_y
  set cell [expr {$master eq {} ? $trunk_master : [[ord::get_db] findMaster $master]}]
  set inst [odb::dbInst_create $block $cell $name]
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

# clock gates to the middle of their registers
# The placer leaves a gate at one end of its registers, near its enable logic, so that the gate's own
# tree spans a whole filter lane (1,500 um, 1.3 ns behind the gate). Each gate with more registers
# than a cluster goes to the median point of its registers before the sinks are shared among the taps.
proc gated_registers {net} {
  set found {}
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    set inst [$load getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
      lappend found $inst
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      lappend found {*}[gated_registers [[$inst findITerm GCLK] getNet]]
    }
  }
  return $found
}
proc median {values} {
  set values [lsort -real $values]
  lindex $values [expr {[llength $values] / 2}]
}
set moved_gates 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm GCLK] eq "NULL" || [$inst isFixed]} continue
  # spare gates drive nothing
  if {[[$inst findITerm GCLK] getNet] eq "NULL"} continue
  set registers [gated_registers [[$inst findITerm GCLK] getNet]]
  if {[llength $registers] <= $cts_cluster_size} continue
  set xs {}
  set ys {}
  foreach register $registers {
    lassign [$register getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  $inst setLocation [median $xs] [median $ys]
  incr moved_gates
}
puts "clock trunk: $moved_gates clock gates moved to the middle of their registers"

# sinks of the core clock, shared among the taps by a grid of equal cells over the sinks' extent, bands
# from south to north and taps from west to east, so that no tap's tree spans more than its cell; a
# share by count gave the sparse western taps cells 1,200 um wide and trees 0.5 ns slower
set port_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} continue
  lassign [$iterm getAvgXY] found x y
  lappend sinks [list [to_microns $x] [to_microns $y] $iterm]
}
set xs [lmap sink $sinks {lindex $sink 0}]
set ys [lmap sink $sinks {lindex $sink 1}]
set grid_x0 [tcl::mathfunc::min {*}$xs]
set grid_y0 [tcl::mathfunc::min {*}$ys]
set cell_width [expr {([tcl::mathfunc::max {*}$xs] - $grid_x0) / $trunk_taps_per_band + 1e-3}]
set cell_height [expr {([tcl::mathfunc::max {*}$ys] - $grid_y0) / $trunk_bands + 1e-3}]
set groups [lrepeat $trunk_bands [lrepeat $trunk_taps_per_band {}]]
foreach sink $sinks {
  lassign $sink x y
  set band [expr {int(($y - $grid_y0) / $cell_height)}]
  set tap [expr {int(($x - $grid_x0) / $cell_width)}]
  lset groups $band $tap end+1 $sink
}
for {set band 0} {$band < $trunk_bands} {incr band} {
  for {set tap 0} {$tap < $trunk_taps_per_band} {incr tap} {
    if {[lindex $groups $band $tap] eq {}} {
      error "clock trunk: the grid cell of tap ${band}_$tap holds no sink"
    }
  }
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
  # two drivers at each branch point, one for the western taps and one for the eastern, since one
  # buffer driving the band's whole width gave slow edges (0.4 ns) at the taps
  set branch_net [trunk_buffer core_trunk_branch_$band [lindex $branch_points $band] $root_net]
  set east_net [trunk_buffer core_trunk_branch_${band}_east [lindex $branch_points $band] $root_net]
  lappend trunk_nets [$branch_net getName] [$east_net getName]
  set west_net $branch_net
  for {set tap 0} {$tap < $trunk_taps_per_band} {incr tap} {
    set branch_net [expr {$tap < $trunk_taps_per_band / 2 ? $west_net : $east_net}]
    set tap_net [trunk_buffer core_trunk_tap_${band}_$tap [lindex $tap_points $band $tap] $branch_net]
    lappend tap_nets $tap_net
    set group [lindex $groups $band $tap]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $tap_net
    }
    set xs [lmap sink $group {lindex $sink 0}]
    set ys [lmap sink $group {lindex $sink 1}]
    puts [format "clock trunk: tap %d_%d, %d sinks over x %.0f to %.0f, y %.0f to %.0f um" $band $tap \
      [llength $group] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] \
      [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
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
set other_clock_nets {}
foreach clock {lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk} {
  lappend other_clock_nets [[[$block findBTerm $clock] getNet] getName]
}
set pending [concat $tap_nets [lmap name $other_clock_nets {$block findNet $name}]]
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

# earliest, mean and latest late arrival over pins
proc arrival_range {pins} {
  set arrivals [lmap pin $pins {get_property [get_pins $pin] arrival_max_rise}]
  list [tcl::mathfunc::min {*}$arrivals] [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] \
    [tcl::mathfunc::max {*}$arrivals]
}

proc pin_arrival {inst pin} {
  get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}

proc location_microns {inst} {
  lassign [$inst getLocation] x y
  list [to_microns $x] [to_microns $y]
}

# buffers from a trunk net's driver to a point: one beside the driver, repeaters at most the
# repeater distance apart along the way, x first, and the last at the point; returns the last
proc trunk_path {name source to {master {}}} {
  global trunk_repeater_distance
  lassign [location_microns [[driver_iterm $source] getInst]] from_x from_y
  lassign $to to_x to_y
  set run [expr {abs($to_x - $from_x)}]
  set length [expr {$run + abs($to_y - $from_y)}]
  set steps [expr {max(1, int(ceil($length / $trunk_repeater_distance)))}]
  set net $source
  for {set index 0} {$index <= $steps} {incr index} {
    set along [expr {$index * $length / $steps}]
    if {$along <= $run} {
      set x [expr {$from_x + ($to_x > $from_x ? 1 : -1) * $along}]
      set y $from_y
    } else {
      set x $to_x
      set y [expr {$from_y + ($to_y > $from_y ? 1 : -1) * ($along - $run)}]
    }
    set net [trunk_buffer ${name}_$index [legal_site $x $y] $net $master]
  }
  return [[driver_iterm $net] getInst]
}

# slow gates on feeders
# A gate whose own tree takes longer than a tap's would hold back its whole tap, since the tap's tree
# is balanced to its latest register. Such gates leave the taps: nearby ones share a feeder, a path
# of buffers from the trunk net whose arrival, with the path's estimated delay, reaches them first.
proc feed_slow_gates {} {
  global tap_nets trunk_nets block trunk_feeder_latency trunk_feeder_span
  global trunk_repeater_distance trunk_stage_delay cts_cluster_size leaves trunk_feeder_buffer
  estimate_parasitics -placement
  set slow {}
  foreach net $tap_nets {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set inst [$load getInst]
      set clock_pin [[$load getMTerm] getName]
      # a clock multiplexer's time behind it is read from its functional clock input, since the
      # constraints of the functional mode pass only that one
      if {[string match *clock_mux* [$inst getName]]} {
        set reference A0
      } elseif {[[$inst getMaster] findMTerm GCLK] ne "NULL"} {
        set reference $clock_pin
      } else {
        continue
      }
      set pins [tap_register_pins [leaf_output $inst]]
      if {$pins eq {}} continue
      set behind [expr {[lindex [arrival_range $pins] 1] - [pin_arrival $inst $reference]}]
      if {$behind > $trunk_feeder_latency} {
        lappend slow [list $load {*}[location_microns $inst] $behind $reference]
      }
    }
  }
  # groups of up to a cluster of gates within the feeder span of the group's first gate
  set groups {}
  foreach gate [lsort -real -decreasing -index 3 $slow] {
    lassign $gate load x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      lassign [lindex $groups $index 0] first_load first_x first_y
      if {[llength [lindex $groups $index]] < $cts_cluster_size
          && abs($x - $first_x) + abs($y - $first_y) < $trunk_feeder_span} {
        lset groups $index end+1 $gate
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $gate]
    }
  }
  # leaves: the cell, its clock input and the input from which its registers' arrivals count
  set leaves [lmap net $tap_nets {list [[driver_iterm $net] getInst] A A}]
  set index 0
  foreach group $groups {
    set centre_x [expr {[tcl::mathop::+ {*}[lmap gate $group {lindex $gate 1}]] / [llength $group]}]
    set centre_y [expr {[tcl::mathop::+ {*}[lmap gate $group {lindex $gate 2}]] / [llength $group]}]
    set source NULL
    set best Inf
    foreach name $trunk_nets {
      set net [$block findNet $name]
      set driver [driver_iterm $net]
      # the library's fanout limit binds the trunk too
      if {$driver eq "NULL" || [load_count $net] >= $cts_cluster_size} continue
      lassign [location_microns [$driver getInst]] x y
      set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
      set estimate [expr {[pin_arrival [$driver getInst] [[$driver getMTerm] getName]]
        + $trunk_stage_delay * (1 + ceil($distance / $trunk_repeater_distance))}]
      if {$estimate < $best} {
        set best $estimate
        set source $net
      }
    }
    if {$source eq "NULL"} {
      error "no trunk net has room for a feeder"
    }
    set feeder [trunk_path core_trunk_feeder_$index $source [list $centre_x $centre_y] $trunk_feeder_buffer]
    set feeder_net [[$feeder findITerm X] getNet]
    foreach gate $group {
      set load [lindex $gate 0]
      $load disconnect
      $load connect $feeder_net
      lappend leaves [list [$load getInst] [[$load getMTerm] getName] [lindex $gate 4]]
    }
    puts [format "clock gates: feeder %d from %s, %.3f ns estimated, for %d gates up to %.3f ns behind" \
      $index [$source getName] $best [llength $group] [lindex $group 0 3]]
    incr index
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match core_trunk_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
}

# taps and slow gates evened out
# The tree builder balances each tap's tree, the time behind its gates included, but nothing across
# the taps and the gates on feeders. So each of these whose registers come early, by the middle of
# their spread, gets a delay cell ahead of its clock input, round by round, towards the latest one
# at the start, with cells sized by what the cells inserted so far gave.
proc leaf_output {inst} {
  foreach name {X GCLK} {
    set output [$inst findITerm $name]
    if {$output ne "NULL"} {
      return [$output getNet]
    }
  }
  error "clock trunk: [$inst getName] has no clock output"
}

proc balance_leaves {} {
  global leaves trunk_delay_cells trunk_balance_tolerance block
  set estimate [dict create {*}$trunk_delay_cells]
  set inserted {}
  set target {}
  for {set round 0} {$round < 6} {incr round} {
    estimate_parasitics -placement
    dict for {master guess} $estimate {
      set measured {}
      foreach name $inserted {
        set inst [$block findInst $name]
        if {[[$inst getMaster] getName] eq $master} {
          lappend measured [expr {[pin_arrival $inst X] - [pin_arrival $inst A]}]
        }
      }
      if {$measured ne {}} {
        dict set estimate $master [expr {[tcl::mathop::+ {*}$measured] / [llength $measured]}]
      }
    }
    set middles {}
    set lows {}
    set highs {}
    foreach leaf $leaves {
      lassign $leaf inst pin reference
      lassign [arrival_range [tap_register_pins [leaf_output $inst]]] low mean high
      set shift [expr {[pin_arrival $inst $pin] - [pin_arrival $inst $reference]}]
      lappend middles [expr {($low + $high) / 2 + $shift}]
      lappend lows [expr {$low + $shift}]
      lappend highs [expr {$high + $shift}]
    }
    if {$target eq {}} {
      set target [tcl::mathfunc::max {*}$middles]
      foreach leaf $leaves low $lows high $highs {
        lassign $leaf inst pin reference
        puts [format "clock leaves: %-60s %s at %.3f ns, registers %.3f to %.3f ns" [$inst getName] $pin \
          [pin_arrival $inst $pin] $low $high]
      }
    }
    set added 0
    foreach leaf $leaves middle $middles low $lows high $highs {
      lassign $leaf inst pin
      set wanted [expr {$target - $middle}]
      if {$wanted < $trunk_balance_tolerance} continue
      # the longest cell that does not overshoot by more than the tolerance
      set chosen {}
      dict for {master delay} $estimate {
        if {$delay <= $wanted + $trunk_balance_tolerance
            && ($chosen eq {} || $delay > [dict get $estimate $chosen])} {
          set chosen $master
        }
      }
      if {$chosen eq {}} continue
      set input [$inst findITerm $pin]
      set name core_trunk_delay_${round}_[llength $inserted]
      set delayed [trunk_buffer $name [legal_site {*}[location_microns $inst]] [$input getNet] $chosen]
      connect_held $input $delayed
      lappend inserted $name
      incr added
    }
    puts [format "clock leaves: round %d, %d leaves, registers %.3f to %.3f ns against %.3f, %d delayed" \
      $round [llength $leaves] [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs] $target $added]
    puts "clock leaves: delays [join [lmap {master delay} $estimate {format {%s %.3f} $master $delay}] {, }]"
    if {!$added} break
  }
  detailed_placement
  # every trunk cell, feeder and delay cell held in place and kept from repair
  set held {}
  foreach inst [$block getInsts] {
    if {[string match core_trunk_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
      lappend held [$inst getName] [[[$inst findITerm X] getNet] getName]
    }
  }
  set_dont_touch $held
}
