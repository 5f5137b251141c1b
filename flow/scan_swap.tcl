source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
read_slow_libraries
read_db $results_dir/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block $scan_enable_port]
  [$block findBTerm $scan_enable_port] connect $scan_enable
}

# swap every flop for its scan twin
# until the chains are stitched, each scan data input takes the flop's own output, because a copy of D
# would put every data path, crossings included, on a second endpoint that their exceptions do not name
set swapped 0
foreach inst [$block getInsts] {
  set plain_master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $plain_master]} {
    continue
  }
  set name [$inst getName]
  $inst rename ${name}_plain
  set scan_inst [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $plain_master]] $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      [$scan_inst findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $inst
  set output [[$scan_inst findITerm Q] getNet]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_loop]
    [$scan_inst findITerm Q] connect $output
  }
  [$scan_inst findITerm SCD] connect $output
  incr swapped
}
global_connect

set sequential {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^sg13g2_(df|sdf|dl)} $master]} {
    dict incr sequential $master
  }
}
puts "scan swap: $swapped flops swapped; sequential cells now: $sequential"

write_db $results_dir/scan_swap.odb
write_def $results_dir/scan_swap.def
