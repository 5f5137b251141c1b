source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}

# A timing view is written with its own corner alone. With both corners loaded, the model
# takes the slow clock-to-output into the fast view too, which hides hold misses at the chip.
if {$view ne "abstract"} {
  define_corners $view
  foreach lib [set ${view}_lib_files] {
    read_liberty -corner $view $lib
  }
}
read_db $results_dir/final.odb

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

  # netlist without physical-only cells
  set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}
  set physical_masters {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in $physical_types} {
        lappend physical_masters [$master getName]
      }
    }
  }
  puts "physical-only masters: [lsort $physical_masters]"
  write_verilog -remove_cells $physical_masters $views_dir/$design.v
} else {
  # parasitics
  source [file dirname [info script]]/rc.tcl
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $views_dir/${design}_$view.spef
  read_spef -corner $view $views_dir/${design}_$view.spef

  # timing model
  set ::clock_tree_built 1
  read_sdc $::env(VIEW_SDC)
  set_propagated_clock [all_clocks]
  report_worst_slack -max
  report_worst_slack -min
  write_timing_model -corner $view -library_name ${design}_$view -cell_name $design \
    $views_dir/${design}_$view.lib
}
