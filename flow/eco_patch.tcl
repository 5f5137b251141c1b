source [file dirname [info script]]/settings.tcl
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
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/rc.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set report $results_dir/patch.rpt
file delete $results_dir/patch.odb
close [open $report w]

# eco_nets, eco_cells and eco_endpoints: the changed cones of the new netlist
source $::env(ECO_CONES)

# new names escape their brackets, as the names read from the netlist do
proc layout_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc note {text} {
  set stream [open $::report a]
  puts $stream $text
  close $stream
  puts "patch: $text"
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no cell $name in the layout"
  }
  return $inst
}

proc find_iterm {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: cell $inst_name has no pin $pin"
  }
  return $iterm
}

# cells that the sweep may take out: logic with an output, no register, clock gate, macro or held cell
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || [$inst isDoNotTouch]} {
    return 0
  }
  if {[string match RM_* [$master getName]] || [regexp {_(s?df|dl|s?lgcp)} [$master getName]]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT" && [$mterm getSigType] eq "SIGNAL"} {
      return 1
    }
  }
  return 0
}

proc antenna_cell {inst} {
  expr {[[$inst getMaster] getName] eq $::antenna_diode}
}

# the pins that read a net, antenna diodes left out
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [antenna_cell [$iterm getInst]]} {
      continue
    }
    lappend loads $iterm
  }
  concat $loads [$net getBTerms]
}

proc net_drivers {net} {
  lmap iterm [$net getITerms] {
    expr {[$iterm isOutputSignal] ? $iterm : [continue]}
  }
}

# wires to be routed again, by net name
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set ::touched [$net getName] 1
  }
}

remove_fillers
global_route -start_incremental

# old connections of the changed endpoints
set released {}
foreach endpoint $eco_endpoints {
  lassign [lindex $endpoint 0] kind inst_name pin
  if {$kind ne "pin"} {
    error "patch: endpoint $endpoint is not a cell pin"
  }
  set iterm [find_iterm $inst_name $pin]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    lappend released [$net getName]
    touch $net
  }
  $iterm disconnect
}
note "[llength $eco_endpoints] endpoints disconnected from their released cones"

# new nets inside the cones
set new_nets [dict create]
foreach name $eco_nets {
  if {[$block findNet $name] ne "NULL"} {
    error "patch: net $name exists already"
  }
  dict set new_nets $name [odb::dbNet_create $block [layout_name $name]]
}

# the net at a cone's edge, from its driver in the layout
proc source_net {source} {
  lassign $source kind name pin
  switch $kind {
    new {
      return [dict get $::new_nets $name]
    }
    port {
      set bterm [$::block findBTerm $name]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "patch: no net on port $name"
      }
      return [$bterm getNet]
    }
    pin {
      set iterm [find_iterm $name $pin]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "eco_net_[llength [dict keys $::new_nets]]_$pin"]
        dict set ::new_nets [$net getName] $net
        $iterm connect $net
      }
      touch $net
      return $net
    }
  }
  error "patch: unknown source $source"
}

# new cells of the cones
set added {}
foreach cell $eco_cells {
  lassign $cell name master_name pins
  set name [layout_name $name]
  if {[$block findInst $name] ne "NULL"} {
    error "patch: cell $name exists already"
  }
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    error "patch: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $pins {
    lassign $connection pin source
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "patch: $master_name has no pin $pin"
    }
    set net [source_net $source]
    $iterm connect $net
    touch $net
  }
  lappend added $inst
}

# endpoints onto the new cones
foreach endpoint $eco_endpoints {
  lassign [lindex $endpoint 0] kind inst_name pin
  set net [source_net [lindex $endpoint 1]]
  [find_iterm $inst_name $pin] connect $net
  touch $net
}
note "[llength $added] cells added in [dict size $new_nets] new nets"

# Sweep of the released cones: a logic cell whose outputs no longer drive a pin goes, and the nets
# that fed it are looked at again. Registers and shared logic stay.
set removed {}
set work $released
while {[llength $work] > 0} {
  set work [lassign $work name]
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [net_loads $net]] > 0} {
    continue
  }
  set drivers [net_drivers $net]
  if {[llength $drivers] == 0} {
    foreach iterm [$net getITerms] {
      if {[antenna_cell [$iterm getInst]]} {
        lappend removed [[$iterm getInst] getName]
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    odb::dbNet_destroy $net
    dict unset touched $name
    continue
  }
  set inst [[lindex $drivers 0] getInst]
  if {![sweepable $inst]} {
    continue
  }
  set live 0
  set inputs {}
  foreach iterm [$inst getITerms] {
    set other [$iterm getNet]
    if {$other eq "NULL" || [$other getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal]} {
      if {[llength [net_loads $other]] > 0} {
        set live 1
      }
    } else {
      lappend inputs [$other getName]
    }
  }
  if {$live} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[antenna_cell [$iterm getInst]]} {
      lappend removed [[$iterm getInst] getName]
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict unset touched $name
  foreach input $inputs {
    set other [$block findNet $input]
    touch $other
    lappend work $input
  }
}
note "[llength $removed] cells of the released cones removed"

# New cells start at the mean place of the cells they connect to, taken over the new cells' own
# places too in a few rounds, so that a chain of new cells lies between its ends.
set places [dict create]
foreach inst $added {
  dict set places [$inst getName] {}
}
for {set round 0} {$round < 4} {incr round} {
  foreach inst $added {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if {$neighbour eq $inst || [antenna_cell $neighbour]} {
          continue
        }
        if {[dict exists $places $name]} {
          set place [dict get $places $name]
          if {$place eq ""} {
            continue
          }
        } else {
          set place [$neighbour getLocation]
        }
        lappend xs [lindex $place 0]
        lappend ys [lindex $place 1]
      }
    }
    if {[llength $xs] > 0} {
      dict set places [$inst getName] [list \
        [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
    }
  }
}
foreach inst $added {
  set place [dict get $places [$inst getName]]
  if {$place eq ""} {
    error "patch: no place for [$inst getName], which connects to nothing placed"
  }
  $inst setOrient R0
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# the new cells to legal sites, every other cell held where it is
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $places [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set moved 0
foreach inst $added {
  lassign [dict get $places [$inst getName]] x y
  lassign [$inst getLocation] legal_x legal_y
  set moved [expr {max($moved, abs($legal_x - $x) + abs($legal_y - $y))}]
}
note [format "new cells legalized, largest move %.1f um" [expr {$moved / double([$block getDefUnits])}]]

# wires of the nets whose pins changed
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
note "[dict size $touched] nets to be routed again"
set_routing_layers -signal [join $route_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -end_incremental

# fill before the route, as in the routed stage
filler_placement $fill_cells
global_connect
check_placement -verbose
lassign $route_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -output_drc $results_dir/patch_drc.rpt -verbose 1
check_antennas -report_file $results_dir/patch_antenna.rpt
write_db $results_dir/patch.odb

# names for the record and for the frozen check's exceptions
set stream [open $results_dir/patch_cells.txt w]
foreach inst $added {
  puts $stream "added [$inst getName] [[$inst getMaster] getName]"
}
foreach name $removed {
  puts $stream "removed $name"
}
foreach name [lsort [dict keys $touched]] {
  puts $stream "net $name"
}
close $stream
