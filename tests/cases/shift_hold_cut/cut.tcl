# the hold-repair cells of one scan link taken out, on a copy of the routed design
source flow/settings.tcl
read_cell_abstracts
read_corner_libraries {fast}
read_db $::env(CHECK_DB)

# scan shift at the fast corner, on the routed wires
set ::clock_tree_built 1
read_sdc $shift_sdc
set_propagated_clock [all_clocks]
read_spef -corner fast $::env(CHECK_SPEF)
read_sdc $shift_sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set prefix hold

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_pin {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return $iterm
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc min_arrival {iterm} {
  set pin [get_pins [pin_name $iterm]]
  list [get_property $pin arrival_min_rise] [get_property $pin arrival_min_fall]
}

# Each link whose hold cells load only scan data pins is a candidate, and its hold slack without them is
# estimated as its slack less their delay. The link lowest by that estimate is taken, so that the copy
# fails hold in shift unless the check misses it.
set chosen ""
foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data eq "NULL" || [$scan_data getNet] eq "NULL"} continue
  set cells {}
  set driver [driver_of [$scan_data getNet]]
  while {$driver ne "NULL" && [string match ${prefix}* [$driver getName]]} {
    lappend cells $driver
    set driver [driver_of [[input_pin $driver] getNet]]
  }
  if {[llength $cells] == 0} continue
  set scan_only 1
  foreach cell $cells {
    foreach iterm [[[$cell findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SCD" && $iterm ne [input_pin [lindex $cells end]]
          && [lsearch -exact $cells [$iterm getInst]] < 0} {
        set scan_only 0
      }
    }
  }
  if {!$scan_only} continue
  lassign [min_arrival [input_pin [lindex $cells end]]] start_rise start_fall
  lassign [min_arrival [[lindex $cells 0] findITerm X]] end_rise end_fall
  set delay [expr {min($end_rise - $start_rise, $end_fall - $start_fall)}]
  set slack [get_property [get_pins [pin_name $scan_data]] slack_min]
  set estimate [expr {$slack - $delay}]
  if {$chosen eq "" || $estimate < [lindex $chosen 0]} {
    set chosen [list $estimate $slack $inst $cells]
  }
}
if {$chosen eq ""} {
  error "shift hold case: no scan link with hold-repair cells in $::env(CHECK_DB)"
}
lassign $chosen estimate slack victim chain
if {$estimate >= 0} {
  error "shift hold case: the link of [$victim getName] keeps [format %.3f $estimate] ns without its hold cells, so no link would fail"
}

# each cell's loads go to its input net, nearest the source first
set names {}
foreach cell [lreverse $chain] {
  set source [[input_pin $cell] getNet]
  set output [[$cell findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] eq $cell} continue
    $iterm disconnect
    $iterm connect $source
  }
  lappend names "[$cell getName] ([[$cell getMaster] getName])"
  odb::dbInst_destroy $cell
  odb::dbNet_destroy $output
}
puts "shift hold case: [join $names {, }] taken out before [$victim getName]/SCD, whose hold slack in shift at the fast corner is [format %.3f $slack] ns with them and about [format %.3f $estimate] ns without"
write_db $::env(CASE_DB)
