source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
read_corner_libraries {slow fast}
read_db $results_dir/eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source [file dirname [info script]]/rc.tcl

write_db $results_dir/final.odb
write_def $results_dir/final.def

# timing on extracted wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef -corner slow $results_dir/final.spef
read_spef -corner fast $results_dir/final.spef
# again with the extracted wires, since the port budgets refer to the register nearest the tree's
# mean arrival when the constraints are read
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set report $results_dir/final.rpt
report_worst_slack -max > $report
report_tns >> $report
report_worst_slack -min >> $report
report_tns -min >> $report

# each corner apart, which the views are held to
set stream [open $report a]
foreach corner {slow fast} {
  puts $stream [format "worst slack max %s %.4f" $corner [worst_slack -max -corner $corner]]
  puts $stream [format "worst slack min %s %.4f" $corner [worst_slack -min -corner $corner]]
}
close $stream
report_design_area >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 5 -format end >> $report
report_checks -path_delay min -group_path_count 5 -format end >> $report
report_worst_slack -max
report_tns
report_worst_slack -min
report_tns -min
