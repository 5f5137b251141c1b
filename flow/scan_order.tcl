set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_buffer [[ord::get_db] findMaster $scan_buffer_master]
set hop_limit [expr {round($scan_hop_limit * $dbu)}]
source [file dirname [info script]]/scan_link.tcl

# new link buffers are numbered on from the stitch's
set buffers 0
foreach inst [$block getInsts] {
  if {[regexp {^scan_buffer_(\d+)$} [$inst getName] -> number] && $number > $buffers} {
    set buffers $number
  }
}
set first_new_buffer $buffers

# the next cell along a chain net, through the buffers that the stitch and repair put on it: a flop's
# scan input or the scan_out gate, and the buffers passed on the way
proc chain_step {net} {
  set level [list $net]
  set passed {}
  for {set depth 0} {$depth < 8 && $level ne {}} {incr depth} {
    set next {}
    set gate {}
    foreach each $level {
      foreach iterm [$each getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SCD"} {
          return [list flop $inst $passed]
        }
        if {[string match scan_out_gate_* [$inst getName]]} {
          set gate $inst
        } elseif {[regexp {^sg13g2_buf_} [[$inst getMaster] getName]]} {
          lappend passed $inst
          lappend next [[$inst findITerm X] getNet]
        }
      }
    }
    if {$gate ne {}} {
      return [list gate $gate $passed]
    }
    set level $next
  }
  error "scan order: chain net [$net getName] reaches no flop or scan_out gate"
}

# buffers left with no load once the links are gone
proc remove_unloaded {buffers} {
  foreach buffer [lreverse $buffers] {
    set output [[$buffer findITerm X] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0)} {
      continue
    }
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr ::removed
  }
}

# the tail may be no synchronizer's first stage, and no flop whose output reaches a port through
# buffers alone, since repair buffers every port
proc tail_allowed {inst} {
  if {[string match $::scan_tail_exclude [$inst getName]]} {
    return 0
  }
  set nets [list [[$inst findITerm Q] getNet]]
  for {set depth 0} {$depth < 8 && $nets ne {}} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} {
        return 0
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^sg13g2_buf_} [[[$iterm getInst] getMaster] getName]]} {
          lappend next [[[$iterm getInst] findITerm X] getNet]
        }
      }
    }
    set nets $next
  }
  return 1
}

source [file dirname [info script]]/scan_walk.tcl
set row_pitch [expr {round($row_height * $dbu)}]

# the clock source of a flop: the first trunk cell above it (a tap, or the delay cell ahead of a gate
# on a feeder), else the clock multiplexer or port of its tree
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan order: clock net [$net getName] has no driver"
    }
    set name [$driver getName]
    if {[string match core_trunk_* $name] || [string match *clock_mux* $name]} {
      return $name
    }
    set input NULL
    foreach pin {A CLK} {
      if {[set input [$driver findITerm $pin]] ne "NULL"} break
    }
    set net [$input getNet]
  }
  error "scan order: no clock source above [$inst getName]"
}

# Each chain keeps its flops, but takes them by clock source, in order of mean arrival at the fast
# corner, latest first, and inside a source in bands of arrival, latest first, each in a serpentine walk.
# A link inside a source then captures at most a band's width after it launches, and a link from one
# source to the next captures earlier. Arrivals are compared within a source, because the estimates of
# the trunk's paths to different sources were up to 0.13 ns off the extraction at the fast corner
# (development layout of release 2.3), more than a band. The early arrival serves, since the derates
# scale it alike.
set chain_domain [dict create]
dict for {domain chain_range} $scan_domain_chains {
  lassign $chain_range first last
  for {set chain $first} {$chain <= ($last eq "" ? $first : $last)} {incr chain} {
    dict set chain_domain $chain $domain
  }
}
set reordered 0
set chain_report {}
set removed 0
set longest_rise 0
for {set chain 0} {[$block findInst scan_in_delay_$chain] ne "NULL"} {incr chain} {
  set net [[[$block findInst scan_in_delay_$chain] findITerm X] getNet]
  set flops {}
  set old_buffers {}
  set gate NULL
  while {$gate eq "NULL"} {
    lassign [chain_step $net] kind inst passed
    lappend old_buffers {*}$passed
    if {$kind eq "gate"} {
      set gate $inst
    } else {
      lappend flops $inst
      set net [[$inst findITerm Q] getNet]
    }
    if {[llength $flops] > 100000} {
      error "scan order: chain $chain does not end"
    }
  }

  # sources, arrivals and bands
  set arrivals [dict create]
  set sources [dict create]
  foreach inst $flops {
    dict set arrivals $inst [get_property [get_pins [$inst getName]/CLK] arrival_min_rise]
    dict lappend sources [clock_source $inst] $inst
  }
  # sources in order of mean arrival, latest first, but among those within a band of the latest left the
  # nearest to the walk's last flop comes next, which keeps the links short
  set remaining [dict create]
  dict for {source members} $sources {
    set mean [expr {[tcl::mathop::+ {*}[lmap inst $members {dict get $arrivals $inst}]] / [llength $members]}]
    set xs [lmap inst $members {lindex [$inst getLocation] 0}]
    set ys [lmap inst $members {lindex [$inst getLocation] 1}]
    dict set remaining $source [list $mean [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
  }
  set walk {}
  set here {}
  while {[dict size $remaining] > 0} {
    set latest [tcl::mathfunc::max {*}[lmap entry [dict values $remaining] {lindex $entry 0}]]
    set next {}
    set nearest Inf
    dict for {source entry} $remaining {
      lassign $entry mean x y
      if {$mean < $latest - $scan_band_width} continue
      set distance [expr {$here eq {} ? $latest - $mean : abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
      if {$distance < $nearest} {
        set nearest $distance
        set next $source
      }
    }
    lappend walk $next
    set here [lrange [dict get $remaining $next] 1 2]
    dict unset remaining $next
  }
  set order {}
  set band_count 0
  foreach source $walk {
    set members [dict get $sources $source]
    set latest [tcl::mathfunc::max {*}[lmap inst $members {dict get $arrivals $inst}]]
    set bands [dict create]
    foreach inst $members {
      set band [expr {int(($latest - [dict get $arrivals $inst]) / $scan_band_width)}]
      set box [$inst getBBox]
      dict lappend bands $band [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    foreach band [lsort -integer [dict keys $bands]] {
      lappend order {*}[serpentine [dict get $bands $band] $row_pitch]
    }
    incr band_count [dict size $bands]
  }

  # the tail must stay one that may drive scan_out
  set index [llength $order]
  while {[incr index -1] >= 0 && ![tail_allowed [lindex $order $index]]} {}
  if {$index < 0} {
    error "scan order: chain $chain has no flop that may end it"
  }
  set tail [lindex $order $index]
  set order [concat [lreplace $order $index $index] [list $tail]]
  if {[llength $order] != [llength $flops]} {
    error "scan order: chain $chain lost flops"
  }

  # links that capture later than they launch, before and after
  set before 0
  set after 0
  foreach old [lrange $flops 0 end-1] new [lrange $flops 1 end] {
    set rise [expr {[dict get $arrivals $new] - [dict get $arrivals $old]}]
    set before [expr {max($before, $rise)}]
  }
  foreach old [lrange $order 0 end-1] new [lrange $order 1 end] {
    set rise [expr {[dict get $arrivals $new] - [dict get $arrivals $old]}]
    set after [expr {max($after, $rise)}]
  }
  set longest_rise [expr {max($longest_rise, $after)}]

  # relink
  foreach inst $flops {
    [$inst findITerm SCD] disconnect
  }
  # the scan_out gate keeps its place in the chain's last link until the tail is known
  set gate_input [$gate findITerm A]
  $gate_input disconnect
  remove_unloaded $old_buffers
  set delay [$block findInst scan_in_delay_$chain]
  $delay setLocation {*}[[lindex $order 0] getLocation]
  [[lindex $order 0] findITerm SCD] connect [[$delay findITerm X] getNet]
  foreach previous [lrange $order 0 end-1] inst [lrange $order 1 end] {
    [$inst findITerm SCD] connect [scan_link $previous $inst]
  }
  $gate_input connect [[$tail findITerm Q] getNet]
  $gate setLocation {*}[$tail getLocation]
  foreach iterm [[[$gate findITerm X] getNet] getITerms] {
    if {![$iterm isOutputSignal]} {
      [$iterm getInst] setLocation {*}[$tail getLocation]
    }
  }
  incr reordered
  lappend chain_report $chain [dict get $chain_domain $chain] [llength $order] \
    [[lindex $order 0] getName] [$tail getName]
  puts [format "scan order: chain %2d, %5d flops from %d clock sources in %d bands, latest capture after launch %.3f ns before, %.3f after" \
    $chain [llength $order] [dict size $sources] $band_count $before $after]
}
if {$reordered == 0} {
  error "scan order: no chain found"
}

# chain report, as the stitch wrote it, with the new first and last flops
set report [open $results_dir/scan_chains.txt w]
puts $report [format "%-5s %-9s %6s  %s  %s" chain domain length first last]
foreach {chain domain length first last} $chain_report {
  puts $report [format "%-5d %-9s %6d  %s  %s" $chain $domain $length $first $last]
}
close $report
puts [format "scan order: %d chains, latest capture after launch %.3f ns, band width %.3f ns, %d link buffers removed, %d added" \
  $reordered $longest_rise $scan_band_width $removed [expr {$buffers - $first_new_buffer}]]

# The link buffers keep their size. In the functional mode the scan_out path is constant and the links
# carry no hold check, so repair there sized a long link's buffer down to one too weak for the link in
# scan shift (331 fF on an sg13g2_buf_1, development layout of run 33).
set link_buffers {}
foreach inst [$block getInsts] {
  if {[string match scan_buffer_* [$inst getName]]} {
    lappend link_buffers [$inst getName]
  }
}
set_dont_touch $link_buffers
