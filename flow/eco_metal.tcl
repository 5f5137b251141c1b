source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
set lef_cut_resistance [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set lef_cut_resistance [$layer getName] [$layer getResistance]
  }
}
read_corner_libraries {slow fast}
read_db $::env(ECO_START)
set ::clock_tree_built 1
set sdc_file $::env(SDC)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source [file dirname [info script]]/rc.tcl
dict for {name resistance} $lef_cut_resistance {
  [[ord::get_db_tech] findLayer $name] setResistance $resistance
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report $results_dir/eco_metal.rpt
close [open $report w]
source $::env(ECO_PATCH)

proc note {text} {
  set stream [open $::report a]
  puts $stream $text
  close $stream
  puts "eco_metal: $text"
}

proc extract_wires {} {
  set spef $::results_dir/final.spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

proc slacks {} {
  set figures {}
  foreach corner {slow fast} {
    lappend figures [format "setup %s %.3f, hold %s %.3f" $corner [worst_slack -max -corner $corner] \
      $corner [worst_slack -min -corner $corner]]
  }
  join $figures "; "
}

proc microns {value} {
  format %.1f [expr {double($value) / $::units}]
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc mean_point {points} {
  set sum_x 0
  set sum_y 0
  foreach point $points {
    incr sum_x [lindex $point 0]
    incr sum_y [lindex $point 1]
  }
  list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# every cell with its master and place, which the stage must leave as they are
proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $places
}
set places_before [cell_places]

# timing before, in both modes
extract_wires
set before(func) [slacks]
note "before, func: $before(func)"

# free spares: every input still on its group's tie nets
set free [dict create]
foreach inst [$block getInsts] {
  if {![regexp "^${spare_prefix}(g\\d+)_" [$inst getName] -> group]} {
    continue
  }
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL"
        || ![string match ${spare_prefix}${group}_tie* [[$iterm getNet] getName]])} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

# a cell by its netlist name; the database keeps bus brackets escaped
proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco_metal: no cell $name in the layout"
  }
  return $inst
}

# loads of a net, its driver and the buffers below it
proc loads {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  if {[driver $net] eq "NULL" && [llength [$net getBTerms]] > 0} {
    incr count -1
  }
  return $count
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc is_buffer {inst} {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# the net and every net that buffers repeat it on
proc repeated_nets {net} {
  set nets [list $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [is_buffer $inst]} {
      set output [$inst findITerm X]
      if {[$output getNet] ne "NULL"} {
        lappend nets {*}[repeated_nets [$output getNet]]
      }
    }
  }
  return $nets
}

# the net that drives a net through buffers alone
proc unbuffered {net} {
  while {1} {
    set source [driver $net]
    if {$source eq "NULL" || ![is_buffer [$source getInst]]} {
      return $net
    }
    set net [[[$source getInst] findITerm A] getNet]
  }
}

proc net_centre {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [centre [$iterm getInst]]
  }
  if {$points eq {}} {
    return {0 0}
  }
  mean_point $points
}

# Of the nets that carry a signal, the one nearest a point with a load to spare under the fanout
# limit; a clock or reset leaf is searched from the top of its buffer tree.
proc nearest_pin {net point} {
  set best {}
  set best_distance 0
  foreach iterm [$net getITerms] {
    set place [centre [$iterm getInst]]
    set distance [distance $place $point]
    if {$best eq {} || $distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set place [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [distance $place $point]
    if {$best eq {} || $distance < $best_distance} {
      set best $place
      set best_distance $distance
    }
  }
  list $best $best_distance
}

# Of the copies of a signal, the one whose nearest pin lies closest to a point. A copy beyond the reach
# limit gets a spare buffer beside that pin, and where every copy has the fanout limit of loads, a
# spare buffer takes over the load nearest to it; a clock or reset leaf is searched from the top of its
# buffer tree.
proc nearest_net {nets point} {
  set best NULL
  set best_distance 0
  set full NULL
  set full_distance 0
  foreach net $nets {
    if {[$net isDoNotTouch]} {
      continue
    }
    lassign [nearest_pin $net $point] place distance
    if {$place eq {}} {
      continue
    }
    if {[loads $net] >= $::eco_fanout_limit} {
      if {$full eq "NULL" || $distance < $full_distance} {
        set full $net
        set full_distance $distance
        set full_place $place
      }
    } elseif {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_place $place
    }
  }
  if {$best ne "NULL" && $best_distance <= $::eco_reach_limit * $::units} {
    return $best
  }
  if {$best ne "NULL" && ($full eq "NULL" || $best_distance <= $full_distance)} {
    return [buffer_branch $best $best_place $point]
  }
  if {$full ne "NULL"} {
    return [buffer_branch $full $full_place $point]
  }
  error "eco_metal: no copy among [llength $nets] nets to join near [microns [lindex $point 0]] [microns [lindex $point 1]]"
}

# a spare buffer beside a pin of the net, driving a new branch; on a net at its fanout limit the
# buffer also takes over the load nearest to it
proc buffer_branch {net place point} {
  set buffer [take_spare {sg13g2_buf_4 sg13g2_buf_1} $place]
  $buffer setDoNotTouch 0
  set branch [odb::dbNet_create $::block eco_net_branch_[llength $::branches]]
  if {[loads $net] >= $::eco_fanout_limit} {
    set moved NULL
    set moved_distance 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isSequential]} {
        continue
      }
      set distance [distance [centre [$iterm getInst]] [centre $buffer]]
      if {$moved eq "NULL" || $distance < $moved_distance} {
        set moved $iterm
        set moved_distance $distance
      }
    }
    if {$moved eq "NULL"} {
      error "eco_metal: no load of [$net getName] can move behind a buffer"
    }
    connect_pin [$moved getInst] [[$moved getMTerm] getName] $branch
  }
  connect_pin $buffer A $net
  connect_pin $buffer X $branch
  lappend ::branches [format "%-22s %-16s %-34s %8s um %8s um" [$buffer getName] [[$buffer getMaster] getName] \
    "branch of [$net getName]" [microns [distance [centre $buffer] $place]] [microns [distance [centre $buffer] $point]]]
  return $branch
}

set branches {}
set new_nets [dict create]
set added_outputs [dict create]
set used {}
set touched [dict create]

proc new_net {name} {
  if {![dict exists $::new_nets $name]} {
    dict set ::new_nets $name [odb::dbNet_create $::block eco_net_$name]
  }
  dict get $::new_nets $name
}

proc resolve {reference point group} {
  set kind [lindex $reference 0]
  switch -- $kind {
    new {
      return [new_net [lindex $reference 1]]
    }
    added {
      set key [lrange $reference 1 2]
      if {![dict exists $::added_outputs $key]} {
        error "eco_metal: added register output $key is not placed"
      }
      return [dict get $::added_outputs $key]
    }
    tie {
      set value [expr {[lindex $reference 1] ? "hi" : "lo"}]
      set nets {}
      foreach net [$::block getNets] {
        if {[string match ${::spare_prefix}${group}_tie${value}* [$net getName]]} {
          lappend nets $net
        }
      }
      set net [nearest_net_ties $nets]
      return $net
    }
    port {
      set net [[$::block findBTerm [lindex $reference 1]] getNet]
      return [nearest_net [repeated_nets $net] $point]
    }
    pin {
      set inst [find_cell [lindex $reference 1]]
      set net [[$inst findITerm [lindex $reference 2]] getNet]
      return [nearest_net [repeated_nets $net] $point]
    }
    leaf {
      set inst [find_cell [lindex $reference 1]]
      set net [unbuffered [[$inst findITerm [lindex $reference 2]] getNet]]
      set leaves {}
      foreach candidate [repeated_nets $net] {
        foreach iterm [$candidate getITerms] {
          if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
            lappend leaves $candidate
            break
          }
        }
      }
      return [nearest_leaf $leaves $point]
    }
  }
  error "eco_metal: unknown reference $reference"
}

# a clock or reset leaf takes no buffer: the nearest leaf net with a load to spare
proc nearest_leaf {nets point} {
  set best NULL
  set best_distance 0
  foreach net $nets {
    if {[loads $net] >= $::eco_fanout_limit || [$net isDoNotTouch]} {
      continue
    }
    lassign [nearest_pin $net $point] place distance
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "eco_metal: no leaf among [llength $nets] with a load to spare"
  }
  return $best
}

proc nearest_net_ties {nets} {
  foreach net $nets {
    if {[loads $net] < $::eco_fanout_limit} {
      return $net
    }
  }
  error "eco_metal: no tie net with a load to spare among [llength $nets]"
}

# where a reference's logic lies, if it is in the layout already; an input port's signal is found
# near the spare that reads it, so the port itself does not count
proc reference_place {reference} {
  switch -- [lindex $reference 0] {
    pin - leaf {
      return [centre [find_cell [lindex $reference 1]]]
    }
  }
  return {}
}

# the nearest free spare of one of the masters; an inverter or buffer may take the other size of its group
proc take_spare {masters point} {
  if {[llength $masters] == 1 && [dict exists $::eco_alternates [lindex $masters 0]]} {
    lappend masters [dict get $::eco_alternates [lindex $masters 0]]
  }
  set best NULL
  set best_distance 0
  foreach master $masters {
    set candidates [expr {[dict exists $::free $master] ? [dict get $::free $master] : {}}]
    foreach inst $candidates {
      set distance [distance [centre $inst] $point]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
  }
  if {$best eq "NULL"} {
    error "eco_metal: no free spare $masters"
  }
  set master [[$best getMaster] getName]
  dict set ::free $master [lsearch -all -inline -not -exact [dict get $::free $master] $best]
  lappend ::used $best
  return $best
}

proc group_of {inst} {
  regexp "^${::spare_prefix}(g\\d+)_" [$inst getName] -> group
  return $group
}

proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc connect_pin {inst pin_name net} {
  set iterm [$inst findITerm $pin_name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

# The patch sits where the logic that it reads and drives lies. Each cell goes to the nearest free
# spare of its kind from the centre of the layout cells that its own pins reach, or of the whole patch.
proc target_place {endpoint} {
  if {[lindex $endpoint 0] eq "port"} {
    return [net_centre [[$::block findBTerm [lindex $endpoint 1]] getNet]]
  }
  centre [find_cell [lindex $endpoint 1]]
}

set points {}
foreach entry [concat $eco_gates $eco_registers] {
  foreach connection [lindex $entry end] {
    set place [reference_place [lindex $connection 1]]
    if {$place ne {}} {
      lappend points $place
    }
  }
}
foreach target $eco_targets {
  lappend points [target_place [lindex $target 0]]
}
if {$points eq {}} {
  error "eco_metal: the patch reaches no cell of the layout"
}
set patch_point [mean_point $points]
note "patch centre [microns [lindex $patch_point 0]] [microns [lindex $patch_point 1]] um, from [llength $points] pins"

proc entry_point {connections} {
  set points {}
  foreach connection $connections {
    set reference [lindex $connection 1]
    set place [reference_place $reference]
    if {$place ne {}} {
      lappend points $place
    }
    # the endpoints that the cell drives
    foreach target $::eco_targets {
      if {[lindex $reference 0] eq "new" && [lindex $target 1] eq $reference} {
        lappend points [target_place [lindex $target 0]]
      }
    }
  }
  if {$points eq {}} {
    return $::patch_point
  }
  mean_point $points
}

# added registers first, since the cones may read them
set placed {}
foreach entry $eco_registers {
  lassign $entry key master connections
  set inst [take_spare $master [entry_point $connections]]
  foreach connection $connections {
    lassign $connection pin_name reference
    if {[lindex $reference 0] eq "added"} {
      dict set added_outputs [lrange $reference 1 2] [new_net reg_[string map {. _ [ _ ] _} $key]_$pin_name]
    }
  }
  lappend placed [list $inst $connections "register $key"]
}
foreach entry $eco_gates {
  lassign $entry master connections
  lappend placed [list [take_spare $master [entry_point $connections]] $connections "gate"]
}

# the wiring: spare inputs off their ties, outputs onto new nets
set joined {}
foreach entry $placed {
  lassign $entry inst connections role
  $inst setDoNotTouch 0
  set point [centre $inst]
  set reach {}
  foreach connection $connections {
    lassign $connection pin_name reference
    set net [resolve $reference $point [group_of $inst]]
    connect_pin $inst $pin_name $net
    if {[lindex $reference 0] in {pin port leaf}} {
      set source [driver $net]
      if {$source ne "NULL"} {
        lappend reach [distance [centre [$source getInst]] $point]
      }
    }
  }
  set reach_um [expr {$reach eq {} ? "-" : [microns [tcl::mathfunc::max {*}$reach]]}]
  lappend joined [format "%-22s %-16s %-34s %8s um %8s um" [$inst getName] [[$inst getMaster] getName] $role \
    $reach_um [microns [distance $point $patch_point]]]
}

# endpoints onto the new logic; an output port's buffers stay and their input moves
foreach target $eco_targets {
  lassign $target endpoint reference
  if {[lindex $endpoint 0] eq "port"} {
    set net [[$block findBTerm [lindex $endpoint 1]] getNet]
    set source [driver $net]
    while {$source ne "NULL" && [is_buffer [$source getInst]] && [loads $net] == 1} {
      set iterm [[$source getInst] findITerm A]
      set net [$iterm getNet]
      set source [driver $net]
    }
    set inst [$iterm getInst]
    set pin_name A
  } else {
    set inst [find_cell [lindex $endpoint 1]]
    set pin_name [lindex $endpoint 2]
  }
  set net [resolve $reference [centre $inst] ""]
  connect_pin $inst $pin_name $net
  note "endpoint $endpoint: [$inst getName]/$pin_name now on [$net getName]"
}

# unused tie nets stay, emptied ones too, so that the groups keep their cells
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [string match ${spare_prefix}* $name]} {
    $net setDoNotTouch 1
  }
}

# only the changed nets are routed again
global_route -start_incremental
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
lassign $route_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -output_drc $results_dir/eco_metal_drc.rpt -verbose 1
check_antennas -report_file $results_dir/eco_metal_antenna.rpt

# no cell may have moved, changed or come or gone
set places_after [cell_places]
set changed {}
dict for {name place} $places_before {
  if {![dict exists $places_after $name] || [dict get $places_after $name] ne $place} {
    lappend changed $name
  }
}
foreach name [dict keys $places_after] {
  if {![dict exists $places_before $name]} {
    lappend changed $name
  }
}
if {$changed ne {}} {
  error "eco_metal: cells moved, changed, added or removed: [lrange $changed 0 19]"
}
write_db $results_dir/final.odb
write_def $results_dir/final.def

# timing after, on extracted wires, in both modes
extract_wires
set after(func) [slacks]
note "\nspares used: [llength $used], with the farthest layout driver that each reads, and the distance from the patch centre (x plus y)"
foreach line $joined {
  note "  $line"
}
note "\nspare buffers on far or full nets: [llength $branches], with the distance from the net's pin and from the load"
foreach line $branches {
  note "  $line"
}
note "\nnets routed again: [dict size $touched]"
foreach name [lsort [dict keys $touched]] {
  note "  $name"
}
note "\ncells moved, changed, added or removed: none of [dict size $places_before]"
note "\nslack on extracted wires, func"
note "  before $before(func)"
note "  after  $after(func)"
foreach entry $placed {
  set inst [lindex $entry 0]
  if {[[$inst getMaster] isSequential]} {
    report_checks -path_delay max -to [get_pins [$inst getName]/D] -format full_clock_expanded >> $report
    report_checks -path_delay min -to [get_pins [$inst getName]/D] -format full_clock_expanded >> $report
  }
}
report_checks -path_delay max -group_path_count 3 -format end >> $report
report_checks -path_delay min -group_path_count 3 -format end >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

set_mode shift
set sdc_file $shift_sdc
extract_wires
set after(shift) [slacks]
note "\nslack on extracted wires, shift, after: $after(shift)"

if {[regexp {setup \S+ -|hold \S+ -} "$after(func) $after(shift)"]} {
  error "eco_metal: slack is negative after the patch"
}
