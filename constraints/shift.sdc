# clocks
create_clock -name scan_clk -period 40.0 [get_ports core_clk]

set_clock_uncertainty -setup 0.25 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# scan shift mode
# test_mode is high in test: the lane and pclk clock multiplexers select core_clk,
# so scan_clk clocks every flop, every domain takes its reset from core_rst_n,
# and the output holds are closed.
set_case_analysis 1 [get_ports test_mode]
# scan_en is high while the chains shift.
set_case_analysis 1 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# scan ports
# The tester drives scan_in at most 10 ns after the shift edge and samples
# scan_out 10 ns before the next one, which leaves 20 ns of the 40 ns period
# to the port paths and keeps the tester's strobes clear of both edges.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]

set_input_delay {*}$tester -max 10.0 [get_ports scan_in*]
set_input_delay {*}$tester -min 0.0 [get_ports scan_in*]
set_output_delay {*}$tester -max 10.0 [get_ports scan_out*]
set_output_delay {*}$tester -min 0.0 [get_ports scan_out*]

# functional ports
# The tester holds the functional inputs still while the chains shift and
# strobes the outputs with the scan outputs, so they get the same budget.
set functional_inputs [get_ports {lane_data* tx_trigger res_ready paddr* psel penable pwrite pwdata*}]
set functional_outputs [get_ports {tx_fire* tx_delay* tx_mux_sel* tx_mux_en* tx_armed res_data* res_valid res_last prdata* pready pslverr irq}]

set_input_delay {*}$tester -max 10.0 $functional_inputs
set_input_delay {*}$tester -min 0.0 $functional_inputs
set_output_delay {*}$tester -max 10.0 $functional_outputs
set_output_delay {*}$tester -min 0.0 $functional_outputs

# reset
# In test mode core_rst_n resets every domain directly, and the tester holds
# it inactive for the whole shift, so it is a constant here. The reset
# itself is timed in func.
set_case_analysis 1 [get_ports core_rst_n]

# crossings
set synchronizers [get_pins -hierarchical *stage1_q*/D]
set lane_words [get_cells -hierarchical *storage*]
set lane_heads [get_pins -hierarchical *head_data_q*/D]
set held_values [get_cells -hierarchical {*held_addr_q* *held_wdata_q* *held_write_q* *held_rdata_q* *held_error_q*}]
set functional_data [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == D"]

# While scan_en is high every flop takes its scan input, so the functional
# inputs of the synchronizers, and of the registers that read held or
# pointer-qualified values from another domain, are not sampled. Their hold
# checks between the lane, pclk and core trees are cut; the scan paths keep theirs.
# The floorplan check proves the premise on the placed design: every flop is a
# scan flop (scan_flops) and its scan enable is on the scan_en tree (scan_enable).
set_false_path -hold -to $synchronizers
set_false_path -hold -from $lane_words -to $lane_heads
set_false_path -hold -from $held_values -to $functional_data
