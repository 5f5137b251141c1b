source flow/settings.tcl

read_cell_abstracts
read_slow_libraries
read_verilog $::env(CHECK_NETLIST)
link_design $design

set block [ord::get_db_block]
set report_file $::env(CHECK_REPORT)

# cell classes
# A cell with a clock or gate input holds state, so the fan-in trace stops there.
proc is_sequential {master} {
  foreach name {CLK GATE} {
    if {[$master findMTerm $name] ne "NULL"} {
      return 1
    }
  }
  return 0
}

proc is_tie {master} {
  return [string match sg13g2_tie* [$master getName]]
}

proc signal_inputs {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$mterm getIoType] eq "INPUT"} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# constant if the net comes from a tie cell through buffers and inverters alone
proc net_source {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return unconnected
    }
    if {[llength [$net getBTerms]]} {
      return "port [[lindex [$net getBTerms] 0] getName]"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_tie $master]} {
      return constant
    }
    set inputs [signal_inputs $inst]
    if {[llength $inputs] != 1 || [is_sequential $master]} {
      return "[$master getName] [$inst getName]"
    }
    set net [[lindex $inputs 0] getNet]
  }
  return "chain too deep"
}

# fan-in of every macro input
set macro_count 0
set pin_count 0
set unconnected {}
array set register_pins {}

foreach macro [$block getInsts] {
  set macro_master [$macro getMaster]
  if {![string match RM_IHPSG13_* [$macro_master getName]]} {
    continue
  }
  incr macro_count
  set seen [dict create]
  set queue {}

  foreach iterm [signal_inputs $macro] {
    incr pin_count
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      lappend unconnected "[$macro getName]/[[$iterm getMTerm] getName]"
      continue
    }
    lappend queue [list $net [[$iterm getMTerm] getName]]
  }

  for {set head 0} {$head < [llength $queue]} {incr head} {
    lassign [lindex $queue $head] net pin
    if {[dict exists $seen [$net getId]]} {
      continue
    }
    dict set seen [$net getId] 1

    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[is_tie $master] || [string match RM_IHPSG13_* [$master getName]]} {
      continue
    }
    if {[is_sequential $master]} {
      lappend register_pins([$inst getName]) "[$macro getName]/$pin"
      continue
    }
    foreach input [signal_inputs $inst] {
      if {[$input getNet] ne "NULL"} {
        lappend queue [list [$input getNet] $pin]
      }
    }
  }
}

# asynchronous reset and set of each register found
set registers [lsort [array names register_pins]]
set lines {}
set failures {}
foreach name $registers {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  set pins [join [lsort -unique $register_pins($name)] {, }]
  set clear {}
  foreach pin {RESET_B SET_B} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      continue
    }
    set source [net_source [$iterm getNet]]
    lappend clear "$pin $source"
    if {$source ne "constant"} {
      lappend failures "$name $pin from $source"
    }
  }
  if {![llength $clear]} {
    set clear "no reset or set pin"
  }
  lappend lines "$name ($master) [join $clear {, }], reaches $pins"
}

# report
set out [open $report_file w]
puts $out "netlist $::env(CHECK_NETLIST)"
puts $out "macros $macro_count, input pins $pin_count, unconnected input pins [llength $unconnected]"
puts $out "registers in the fan-in of macro inputs [llength $registers]"
puts $out "registers with an asynchronous reset or set [llength $failures]"
puts $out ""
foreach failure $failures {
  puts $out "FAIL $failure"
}
foreach pin $unconnected {
  puts $out "FAIL unconnected $pin"
}
puts $out ""
foreach line $lines {
  puts $out $line
}
close $out

set verdict PASS
if {$macro_count == 0 || [llength $registers] == 0 || [llength $failures] || [llength $unconnected]} {
  set verdict FAIL
}
puts "check_macro_inputs: $macro_count macros, $pin_count input pins, [llength $registers] registers in their fan-in"
puts "check_macro_inputs: [llength $failures] registers with an asynchronous reset or set, [llength $unconnected] unconnected pins"
foreach failure [lrange $failures 0 9] {
  puts "  $failure"
}
puts "check_macro_inputs: $verdict (report $report_file)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
