# one flop's scan enable taken off the scan_en tree and tied high, on a copy of the routed design
source flow/settings.tcl
read_cell_abstracts
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set victim NULL
foreach inst [$block getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]]} continue
  if {[[$inst getMaster] getName] in [dict values $scan_flop_map]} {
    set victim $inst
    break
  }
}
if {$victim eq "NULL"} {
  error "scan enable case: no scan flop in $::env(CHECK_DB)"
}
set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tiehi] scan_enable_case_tie]
$tie setLocation {*}[$victim getLocation]
$tie setPlacementStatus PLACED
set net [odb::dbNet_create $block scan_enable_case_net]
[$tie findITerm L_HI] connect $net
set enable [$victim findITerm SCE]
$enable disconnect
$enable connect $net
puts "scan enable case: SCE of [$victim getName] tied high"
write_db $::env(CASE_DB)
