source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
read_slow_libraries
read_db $results_dir/spares.odb
set_opt_config {*}$optimization_settings
read_sdc $::env(SDC)
set_max_transition $flow_max_transition [current_design]
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/rc.tcl
set_dont_use $dont_use_cells

# port buffers, electrical repair, then legal sites
buffer_ports

source [file dirname [info script]]/ports.tcl
buffer_bare_ports
estimate_parasitics -placement
repair_design -case_ports
detailed_placement
check_placement -verbose

# slow corner timing and utilization
estimate_parasitics -placement
set report $results_dir/detail_place.rpt
report_worst_slack -max > $report
report_tns >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay max -fields {slew cap fanout} -digits 3 >> $report
report_worst_slack -max
report_tns

write_db $results_dir/detail_place.odb
write_def $results_dir/detail_place.def
