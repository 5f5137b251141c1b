source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/macros.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
read_db $results_dir/floorplan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails and upright TopMetal1 straps, which are the block's supply pins
# the Metal5 straps belong to the macro grids below, because in the core grid they would run parallel
# to the rails and pdngen would find no strap layer that the rails can reach
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_tm1_width -pitch $strap_tm1_pitch \
  -offset [expr {$strap_tm1_pitch / 4.0}] -snap_to_grid
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# flat macros: their upright Metal4 stripes meet the Metal5 straps
set flat_macros {}
set upright_macros {}
foreach inst [all_macros] {
  if {[$inst getOrient] in {R0 MX MY R180}} {
    lappend flat_macros $inst
  } else {
    lappend upright_macros $inst
  }
}
define_pdn_grid -macro -name flat_macros -instances [lmap inst $flat_macros {macro_pattern $inst}] \
  -halo $macro_grid_halo -grid_over_boundary -starts_with POWER
add_pdn_stripe -grid flat_macros -layer Metal5 -width $strap_m5_width -pitch $strap_m5_pitch \
  -offset [expr {$strap_m5_pitch / 4.0}]
add_pdn_connect -grid flat_macros -layers {Metal4 Metal5}
add_pdn_connect -grid flat_macros -layers {Metal5 TopMetal1}

# upright macros
# their Metal4 stripes run east to west, parallel to Metal5, so a Metal5 strap is laid over each
# stripe and the core grid's TopMetal1 straps cross them
foreach inst $upright_macros {
  set grid macro_[regsub -all {\W} [$inst getName] _]
  define_pdn_grid -macro -name $grid -instances [macro_pattern $inst] -halo $macro_grid_halo -grid_over_boundary
  lassign [macro_box $inst] x0 y0 x1 y1
  # pdngen takes the offset of a strap at its centre line
  foreach stripe [supply_stripes $inst Metal4] {
    lassign $stripe net low high
    add_pdn_stripe -grid $grid -layer Metal5 -nets $net -width [expr {$high - $low}] \
      -offset [expr {($low + $high) / 2.0 - $y0}] -pitch [expr {$y1 - $y0}] -number_of_straps 1
  }
  add_pdn_connect -grid $grid -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid -layers {Metal5 TopMetal1}
}

pdngen -failed_via_report $results_dir/pdn_failed_vias.rpt

write_db $results_dir/pdn.odb
write_def $results_dir/pdn.def
