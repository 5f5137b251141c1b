source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
# An older database keeps the platform's cut resistances in its technology, which rc.tcl would keep
# too, so the technology LEF's are taken before the database is read.
set lef_cut_resistance [dict create]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "CUT"} {
    dict set lef_cut_resistance [$layer getName] [$layer getResistance]
  }
}
read_corner_libraries {slow fast}
# a routed database of another stage, such as a functional patch, may be given instead
set input_db $results_dir/detail_route.odb
if {[info exists ::env(ECO_INPUT)] && $::env(ECO_INPUT) ne ""} {
  set input_db $::env(ECO_INPUT)
}
read_db $input_db
set_opt_config {*}$optimization_settings
set ::clock_tree_built 1
set sdc_file $::env(SDC)
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source [file dirname [info script]]/rc.tcl
dict for {name resistance} $lef_cut_resistance {
  [[ord::get_db_tech] findLayer $name] setResistance $resistance
}
set_dont_use $dont_use_cells
set block [ord::get_db_block]
set report $results_dir/eco.rpt
file delete $results_dir/eco.odb $results_dir/eco_drc.rpt $results_dir/eco_antenna.rpt

# timing on extracted wires
# The constraints are read again after each extraction, since the port budgets refer to the register
# nearest the tree's mean arrival when they are read.
proc extract_wires {} {
  set spef $::results_dir/eco.spef
  extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  read_sdc $::sdc_file
  set_propagated_clock [all_clocks]
}

# pins over their slew, capacitance or fanout limit at one corner
proc limit_violators {corner} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner
  set text [sta::redirect_string_end]
  set pins [dict create slew {} capacitance {} fanout {}]
  set kind ""
  foreach line [split $text \n] {
    if {[regexp {^max (slew|capacitance|fanout)} $line -> heading]} {
      set kind $heading
    } elseif {$kind ne "" && [regexp {^(\S+)\s.*\(VIOLATED\)} $line -> pin]} {
      dict lappend pins $kind $pin
    }
  }
  return $pins
}

# a pin of a held cell or net, such as those of the clock trunk, which repair leaves alone
proc held_pin {name} {
  set slash [string last / $name]
  if {$slash < 0} {
    return [[[$::block findBTerm $name] getNet] isDoNotTouch]
  }
  set inst [$::block findInst [string range $name 0 $slash-1]]
  set net [[$inst findITerm [string range $name $slash+1 end]] getNet]
  expr {[$inst isDoNotTouch] || ($net ne "NULL" && [$net isDoNotTouch])}
}

# Worst and total negative slack, and the pins over a limit, at each corner. Slews over the flow's own
# limit are counted apart, since the repair holds them to it.
proc violations {} {
  set figures [dict create]
  set ::held_violators {}
  foreach corner {slow fast} {
    dict set figures "setup $corner" [format %.3f [worst_slack -max -corner $corner]]
    dict set figures "setup tns $corner" [format %.3f [total_negative_slack -max -corner $corner]]
    dict set figures "hold $corner" [format %.3f [worst_slack -min -corner $corner]]
    dict set figures "hold tns $corner" [format %.3f [total_negative_slack -min -corner $corner]]
    set held 0
    dict for {kind pins} [limit_violators $corner] {
      dict set figures "$kind $corner" [llength $pins]
      foreach pin $pins {
        if {[held_pin $pin]} {
          incr held
          lappend ::held_violators "$pin ($kind, $corner)"
        }
      }
    }
    dict set figures "held $corner" $held
  }
  # the report is read as text, so its count is held against the timer's own
  foreach kind {slew capacitance fanout} {
    set counted [sta::max_${kind}_violation_count]
    set read [expr {[dict get $figures "$kind slow"] + [dict get $figures "$kind fast"]}]
    if {($counted > 0) != ($read > 0)} {
      error "$counted pins over the $kind limit, $read read from the report"
    }
  }
  set_max_transition $::flow_max_transition [current_design]
  foreach corner {slow fast} {
    dict set figures "slew over [format %.1f $::flow_max_transition] $corner" \
      [llength [dict get [limit_violators $corner] slew]]
  }
  # the library's limits bind again
  set_max_transition 1e6 [current_design]
  return $figures
}

# kinds of check that fail, with or without the pins that repair leaves alone
proc failing {figures with_held} {
  set kinds {}
  foreach corner {slow fast} {
    if {[dict get $figures "setup $corner"] < 0} {
      lappend kinds setup
    }
    if {[dict get $figures "hold $corner"] < $::eco_hold_floor} {
      lappend kinds hold
    }
    set pins 0
    foreach kind {slew capacitance fanout} {
      incr pins [dict get $figures "$kind $corner"]
    }
    if {!$with_held} {
      incr pins -[dict get $figures "held $corner"]
    }
    if {$pins > 0} {
      lappend kinds electrical
    }
  }
  lsort -unique $kinds
}

proc note {text} {
  set stream [open $::report a]
  puts $stream $text
  close $stream
  puts "eco: [string trim $text]"
}

proc report_figures {columns} {
  set stream [open $::report a]
  puts $stream ""
  puts $stream [format "%-20s%s" "" [join [lmap {title figures} $columns {format %10s $title}] ""]]
  foreach name [dict keys [lindex $columns 1]] {
    puts $stream [format "%-20s%s" $name [join [lmap {title figures} $columns {format %10s [dict get $figures $name]}] ""]]
  }
  close $stream
}

proc report_violations {title} {
  note "\nviolations $title\n"
  foreach corner {slow fast} {
    report_check_types -max_slew -max_capacitance -max_fanout -violators -corner $corner >> $::report
  }
  report_checks -path_delay max -slack_max 0 -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $::report
  report_checks -path_delay min -slack_max 0 -group_path_count 3 -fields {slew cap fanout} -digits 3 >> $::report
  report_checks -path_delay max -group_path_count 5 -format end >> $::report
  report_checks -path_delay min -group_path_count 5 -format end >> $::report
}

extract_wires
set before [violations]
close [open $report w]
note "violations on extracted wires, before the ECO"
report_figures [list before $before]
report_violations "before the ECO"

# power is recovered in the first round of the functional mode
set due [failing $before 1]
if {$eco_recover_power > 0} {
  lappend due power
}

# cells and the pins of each net, to find what a round changed
proc cell_place {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc cell_places {} {
  set places [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ni $::fill_cells} {
      dict set places [$inst getName] [cell_place $inst]
    }
  }
  return $places
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] {
      string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
    }]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc changed_cells {places_before} {
  set names {}
  dict for {name place} [cell_places] {
    if {![dict exists $places_before $name] || [dict get $places_before $name] ne $place} {
      lappend names $name
    }
  }
  return $names
}

proc changed_nets {pins_before} {
  set names {}
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      lappend names $name
    }
  }
  return $names
}

set hold_repair_options [list -hold_margin $eco_hold_floor]
if {[info exists ::env(ECO_HOOK)] && $::env(ECO_HOOK) ne ""} {
  source $::env(ECO_HOOK)
}
set_routing_layers -signal [join $route_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
lassign $route_layers bottom_layer top_layer

# Rounds of repair on the extracted wires, under the flow's slew limit and margins. The first round
# runs the electrical repair if any pin is over a limit, even one that repair leaves alone, and the
# repair then also takes down the slews between the flow's limit and the library's. Later rounds mend
# only what the round before left on pins that repair can change, mostly hold on the new wires.
# The scan shift mode follows with its own constraints, which hold the functional inputs to the
# tester's budget and clock every tree from the test clock. Its rounds mend hold and what else fails
# there, such as the lane inputs into the lane buffer words, whose gated clocks come late.
set rounds 3
set figures $before
foreach mode {func shift} {
if {$mode eq "shift"} {
  # the timer keeps one mode here, so the functional figures are those before the shift rounds, and
  # the final stage and sign-off time both modes on the result
  set func_after $figures
  set_mode shift
  set sdc_file $shift_sdc
  extract_wires
  set shift_before [violations]
  note "\nviolations on extracted wires in scan shift, before its rounds"
  report_figures [list before $shift_before]
  set figures $shift_before
  set due [failing $shift_before 0]
}
for {set round 1} {$round <= $rounds && [llength $due] > 0} {incr round} {
  set places_before [cell_places]
  set pins_before [net_pins]
  remove_fillers
  global_route -start_incremental
  set_max_transition $flow_max_transition [current_design]
  # Power first, since the downsizing can leave slews and hold for the repairs below to mend. It
  # keeps the setup slack of every path above the margin, beyond the flow's own.
  if {"power" in $due} {
    repair_timing -recover_power $eco_recover_power -setup_margin $eco_power_margin
    note "$mode round $round: power recovered on [format %.0f $eco_recover_power]% of the paths with slack"
  }
  if {"electrical" in $due} {
    repair_design
  }
  if {[worst_slack -max] < 0} {
    repair_timing -setup -skip_buffer_removal -setup_margin $setup_margin
  }
  if {[worst_slack -min] < $eco_hold_floor} {
    repair_timing -hold {*}$hold_repair_options
  }
  set_max_transition 1e6 [current_design]

  set cells [changed_cells $places_before]
  if {[llength $cells] == 0 && [llength [changed_nets $pins_before]] == 0} {
    note "$mode round $round: the repairs changed nothing"
    break
  }

  # new and changed cells to legal sites, the others held where they are
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $places_before $name]
        && [dict get $places_before $name] eq [cell_place $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # wires of the nets whose pins changed or moved
  set cells [changed_cells $places_before]
  set nets [dict create]
  foreach name [changed_nets $pins_before] {
    dict set nets $name 1
  }
  foreach name $cells {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] 1
      }
    }
  }
  foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set removed [llength [lmap name [dict keys $places_before] {
    expr {[$block findInst $name] eq "NULL" ? $name : [continue]}
  }]]
  note "$mode round $round: [llength $cells] cells new, resized or moved, $removed removed, [dict size $nets] nets routed again"
  global_route -end_incremental

  # fill before the route, as in the routed stage
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -droute_time_limit $route_time_limit -output_drc $results_dir/eco_drc.rpt -verbose 1
  check_antennas -report_file $results_dir/eco_antenna.rpt
  # written ahead of the extraction, which drops the router's patches
  write_db $results_dir/eco.odb

  extract_wires
  set figures [violations]
  set due [failing $figures 0]
}
if {$mode eq "shift"} {
  set shift_after $figures
}
}

if {![file exists $results_dir/eco.odb]} {
  note "the routed database is passed on unchanged"
  file copy -force $input_db $results_dir/eco.odb
}
note "\nviolations on extracted wires, before and after the ECO"
report_figures [list before $before after $func_after]
note "\nviolations on extracted wires in scan shift, before and after its rounds"
report_figures [list before $shift_before after $shift_after]
if {[llength $held_violators] > 0} {
  note "\nleft on held cells and nets: [join $held_violators {, }]"
}
report_violations "after the ECO, in scan shift"
