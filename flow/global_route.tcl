source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
read_corner_libraries {slow fast}
read_db $results_dir/cts.odb
set_opt_config {*}$optimization_settings
set ::clock_tree_built 1
# The port budgets refer to the register nearest the tree's mean arrival, picked when the constraints
# are read, so they are read again once the routes give the wires.
proc constrain {} {
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_max_transition $::flow_max_transition [current_design]
}
constrain
source [file dirname [info script]]/rc.tcl
# estimates from the extraction rules, which the platform's wire figures missed on the clock trunk
set_extraction_rules_file $platform_dir/rcx_patterns.rules
set_dont_use $dont_use_cells

# ports whose buffers the tree stage's repair took out get them back
source [file dirname [info script]]/ports.tcl
buffer_bare_ports
detailed_placement

# signals keep off Metal1, which stays inside the cells
set_routing_layers -signal [join $route_layers -]
foreach {layer adjustment} $route_layer_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $results_dir/congestion.rpt -verbose

# timing on the routes
estimate_parasitics -global_routing
constrain
report_worst_slack -max
report_worst_slack -min
repair_design
repair_timing -setup -hold -skip_buffer_removal -setup_margin $route_setup_margin -hold_margin $hold_margin_route
detailed_placement

# the whole route again, which leaves less overflow than an incremental one
global_route -congestion_iterations $route_congestion_iterations \
  -congestion_report_file $results_dir/congestion.rpt -verbose

# antennas
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement -verbose

estimate_parasitics -global_routing
set report $results_dir/global_route.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report
report_design_area >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min

write_db $results_dir/global_route.odb
