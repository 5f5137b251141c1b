# a link longer than the hop limit, and every link to scan_out, starts at a buffer beside the flop,
# so that the long wire does not load the flop's functional output
proc scan_link {inst {load NULL}} {
  set output [$inst findITerm Q]
  if {$output eq "NULL"} {
    set output [$inst findITerm X]
  }
  set net [$output getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan"]
    $output connect $net
  }
  if {$load ne "NULL"} {
    set from [$inst getBBox]
    set to [$load getBBox]
    set length [expr {abs([$from xMin] - [$to xMin]) + abs([$from yMin] - [$to yMin])}]
    if {$length <= $::hop_limit} {
      return $net
    }
  }
  set name "scan_buffer_[incr ::buffers]"
  set buffer [odb::dbInst_create [ord::get_db_block] $::scan_buffer $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set buffered [odb::dbNet_create [ord::get_db_block] ${name}_net]
  [$buffer findITerm X] connect $buffered
  return $buffered
}
