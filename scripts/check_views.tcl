source flow/settings.tcl
set_thread_count $::env(THREADS)

set views_dir $::env(CHECKED_VIEWS)
set check $::env(CHECK)
set failures 0

proc fail {key text} {
  puts "FAIL $key: $text"
  incr ::failures
}

# the first of many failures of one kind, and their count
proc fail_all {key items} {
  foreach item [lrange $items 0 19] {
    fail $key $item
  }
  if {[llength $items] > 20} {
    puts "FAIL $key: [expr {[llength $items] - 20}] more, [llength $items] in all"
  }
}

proc pass {key text} {
  puts "PASS $key: $text"
}

proc finish {name} {
  puts "check_views $name: $::failures failed"
  exit [expr {$::failures > 0}]
}

proc view_file {name} {
  set path $::views_dir/$name
  if {![file exists $path] || [file size $path] == 0} {
    fail files "$path is missing or empty"
    finish $::check
  }
  return $path
}

# messages of one command, which fails on an error
proc messages_of {script} {
  utl::teeStringBegin
  set error [catch {uplevel 1 $script} message]
  set text [utl::teeStringEnd]
  if {$error} {
    append text "\nERROR $message"
  }
  return $text
}

# items of the first list that the second lacks
proc missing_from {items list} {
  set missing {}
  foreach item $items {
    if {$item ni $list} {
      lappend missing $item
    }
  }
  return $missing
}

proc problems_in {text} {
  lmap line [split $text \n] {
    if {![regexp -nocase {warning|error|not found|no match|matches no|is empty} $line]} continue
    string trim $line
  }
}

if {$check eq "abstract"} {
  set lef [view_file $design.lef]
  set netlist [view_file $design.v]

  read_lef $tech_lef
  foreach file $lef_files {
    read_lef $file
  }

  # netlist
  set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
  read_verilog $netlist
  link_design $design
  set block [ord::get_db_block]
  set physical {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] in $physical_types} {
      dict incr physical [[$inst getMaster] getName]
    }
  }
  if {[dict size $physical]} {
    fail netlist "physical-only cells: $physical"
  } else {
    pass netlist "[llength [$block getInsts]] instances, none of them physical-only"
  }
  set ports {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend ports [$bterm getName]
    }
  }

  # abstract
  set lef_messages [messages_of {read_lef $lef}]
  set lef_problems [problems_in $lef_messages]
  foreach problem $lef_problems {
    fail lef_read $problem
  }
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    fail lef "$lef has no macro $design"
    finish abstract
  }
  if {[$master getType] ne "BLOCK"} {
    fail lef "class [$master getType], not BLOCK"
  }

  set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
  set grid_layer TopMetal1
  set chip_layers {TopVia2 TopMetal2}
  set signal_pins {}
  set supply_pins {}
  set layers_used {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    set layers [lsort -unique $layers]
    lappend layers_used {*}$layers
    if {[$mterm getSigType] in {POWER GROUND}} {
      lappend supply_pins $name
      if {$layers ne [list $grid_layer]} {
        fail lef_supply "$name has shapes on {$layers}, not on $grid_layer alone"
      }
    } else {
      lappend signal_pins $name
      if {![llength $layers]} {
        fail lef_pins "$name has no shape"
      } elseif {[llength [missing_from $layers $signal_layers]]} {
        fail lef_pins "$name has shapes on {$layers}, outside $signal_layers"
      }
    }
  }
  set missing [missing_from $ports $signal_pins]
  set extra [missing_from $signal_pins $ports]
  if {[llength $missing] || [llength $extra]} {
    fail lef_pins "ports without a pin: [lrange $missing 0 9] ([llength $missing]), pins without a port: [lrange $extra 0 9] ([llength $extra])"
  } else {
    pass lef_pins "[llength $signal_pins] signal pins, one for every port of the netlist, on [missing_from [lsort -unique $layers_used] $grid_layer]"
  }
  if {[lsort $supply_pins] ne {VDD VSS}} {
    fail lef_supply "supply pins {$supply_pins}, not VDD and VSS"
  } else {
    pass lef_supply "VDD and VSS on $grid_layer"
  }

  set obstructions {}
  foreach box [$master getObstructions] {
    lappend obstructions [[$box getTechLayer] getName]
  }
  set obstructions [lsort -unique $obstructions]
  lappend layers_used {*}$obstructions
  set unblocked [missing_from [concat $signal_layers $grid_layer] $obstructions]
  if {[llength $unblocked]} {
    fail lef_obstructions "no obstruction on $unblocked"
  } else {
    pass lef_obstructions "on {$obstructions}"
  }
  set on_chip_layers [missing_from $chip_layers [missing_from $chip_layers $layers_used]]
  if {[llength $on_chip_layers]} {
    fail lef_chip_layers "shapes on $on_chip_layers, which belong to the chip"
  } else {
    pass lef_chip_layers "no shape on $chip_layers"
  }
  finish abstract
}

# timing of one mode at one corner, from the views alone
set mode $::env(MODE)
set corner $::env(CORNER)
set netlist [view_file $design.v]
set spef [view_file ${design}_$corner.spef]
set sdc [view_file ${design}_$mode.sdc]

# The constraints must read without any file beside the views, so no line may source, open or run one.
set stream [open $sdc]
set sdc_lines [split [read $stream] \n]
close $stream
set outside {}
foreach line $sdc_lines {
  if {[regexp {^\s*#} $line]} continue
  if {[regexp {\m(source|open|exec|glob|load|package)\M|env\(} $line]} {
    lappend outside [string trim $line]
  }
}
fail_all standalone $outside
if {![llength $outside]} {
  pass standalone "[file tail $sdc] names no file"
}

foreach lib [set ${corner}_lib_files] {
  read_liberty $lib
}
read_verilog $netlist
link_design $design

foreach {name script} [list parasitics {read_spef $spef} constraints {read_sdc $sdc}] {
  set problems [problems_in [messages_of $script]]
  fail_all $name $problems
  if {![llength $problems]} {
    pass $name "[file tail [expr {$name eq "parasitics" ? $spef : $sdc}]] read without a warning"
  }
}

# check_setup lists each kind of gap under a warning line, one object to an indented line
with_output_to_variable setup_text {check_setup -verbose}
set gaps {}
set kind ""
foreach line [split $setup_text \n] {
  if {[regexp {^Warning: (.*)$} $line -> heading]} {
    set kind $heading
    dict set gaps $kind {}
  } elseif {$kind ne "" && [regexp {^\s+(\S.*?)\s*$} $line -> object]} {
    dict lappend gaps $kind $object
  } elseif {[string trim $line] ne ""} {
    set kind ""
    fail setup_check "unread line of check_setup: $line"
  }
}

# An input that drives nothing is listed as an unconstrained endpoint. An input without an input delay
# must be bounded by a path exception, as the resets are, or be cut off by the mode's case analysis.
proc drives_nothing {name} {
  set port [get_ports -quiet $name]
  if {$port eq "" || [get_property $port direction] ne "input"} {
    return 0
  }
  set net [get_nets -quiet -of_objects $port]
  return [expr {$net eq "" || ![llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
}
set notes {}
set unconstrained {}
dict for {heading objects} $gaps {
  if {[regexp {unconstrained endpoints} $heading]} {
    foreach object $objects {
      if {[drives_nothing $object]} {
        lappend notes "input $object drives nothing"
      } else {
        lappend unconstrained $object
      }
    }
    fail_all unconstrained $unconstrained
  } elseif {[regexp {missing set_input_delay} $heading]} {
    foreach object $objects {
      set port [get_ports $object]
      if {[llength [find_timing_paths -from $port -path_delay max]]} {
        lappend notes "input $object is bounded by a path exception"
      } elseif {![llength [find_timing_paths -from $port -path_delay max -unconstrained]]} {
        lappend notes "input $object reaches no endpoint in this mode"
      } else {
        fail no_input_delay "$object has no input delay and starts untimed paths"
      }
    }
  } elseif {[regexp {unclocked register/latch pins} $heading]} {
    # spare flip-flops keep their clock pins on their group's tie nets until an ECO uses them
    set spares 0
    set unclocked {}
    foreach object $objects {
      set net [get_nets -quiet -of_objects [get_pins -quiet $object]]
      if {[string match ${spare_prefix}* $object] && $net ne ""
          && [string match ${spare_prefix}*_tie* [get_full_name $net]]} {
        incr spares
      } else {
        lappend unclocked $object
      }
    }
    lappend notes "$spares spare flip-flops with their clock pins on their group's tie nets"
    if {$unclocked ne {}} {
      fail setup_check "$heading [lrange $unclocked 0 9]"
    }
  } else {
    fail setup_check "$heading [lrange $objects 0 9]"
  }
}
foreach note $notes {
  puts "note: $note"
}
if {$failures == 0} {
  pass setup_check "no unconstrained endpoint, clock or loop gap"
}

# worst slack against the routed database's
set reference_file $::env(REFERENCE)
set tolerance [expr {[info exists ::env(SLACK_TOLERANCE)] ? $::env(SLACK_TOLERANCE) : 0.003}]
set reference_text ""
if {[file readable $reference_file]} {
  set stream [open $reference_file]
  set reference_text [read $stream]
  close $stream
}
foreach {side kind} {max setup min hold} {
  set slack [worst_slack -$side]
  if {![regexp -line "^worst slack $side $corner (\\S+)\$" $reference_text -> expected]} {
    fail slack "no $kind slack of the $corner corner in $reference_file"
    continue
  }
  set difference [expr {$slack - $expected}]
  set figure [format "%s %s %s slack %.4f ns, routed database %.4f ns, difference %+.4f ns" \
    $mode $corner $kind $slack $expected $difference]
  if {abs($difference) > $tolerance} {
    fail slack "$figure, over $tolerance ns"
  } else {
    pass slack $figure
  }
}
finish "$mode $corner"
