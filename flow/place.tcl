source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
read_slow_libraries
read_db $results_dir/scan_swap.odb
set_opt_config {*}$optimization_settings
read_sdc $::env(SDC)
source [file dirname [info script]]/rc.tcl
set_dont_use $dont_use_cells

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

write_db $results_dir/place.odb
write_def $results_dir/place.def
