source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
read_corner_libraries {slow fast}
read_db $results_dir/global_route.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/rc.tcl

# fill before the route, so that the router sees the finished rows
filler_placement $fill_cells
global_connect
check_placement -verbose

lassign $route_layers bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -droute_time_limit $route_time_limit -output_drc $results_dir/detail_route_drc.rpt -verbose 1
check_antennas -report_file $results_dir/antenna.rpt

write_db $results_dir/detail_route.odb
