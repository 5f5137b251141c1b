# clocks
create_clock -name core_clk -period 7.8125 [get_ports core_clk]
foreach lane {0 1 2 3} {
    create_clock -name lane_clk$lane -period 25.0 [get_ports lane_clk$lane]
}
create_clock -name pclk -period 20.0 [get_ports pclk]

set_clock_uncertainty -setup 0.25 [get_clocks core_clk]
set_clock_uncertainty -setup 0.75 [get_clocks lane_clk*]
set_clock_uncertainty -setup 0.6 [get_clocks pclk]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# functional mode
# test_mode is tied low in operation: the clock multiplexers pass the lane clocks
# and pclk, each domain takes its own reset, and the output holds are open.
set_case_analysis 0 [get_ports test_mode]
# scan_en is tied low in operation, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]

# port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [concat [all_inputs] [all_outputs]]

# transmit and result ports, core_clk
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set transmit_outputs [get_ports {tx_fire* tx_delay* tx_mux_sel* tx_mux_en* tx_armed}]
set result_outputs [get_ports {res_data* res_valid res_last}]

set_input_delay {*}$core_outside -max 3.5 [get_ports tx_trigger]
set_input_delay {*}$core_outside -min 0.0 [get_ports tx_trigger]
set_output_delay {*}$core_outside -max 3.5 $transmit_outputs
set_output_delay {*}$core_outside -min 0.0 $transmit_outputs

set_input_delay {*}$core_outside -max 4.3 [get_ports res_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports res_ready]
set_output_delay {*}$core_outside -max 4.3 $result_outputs
set_output_delay {*}$core_outside -min 0.0 $result_outputs

# lane ports, at the lane clock pin
foreach lane {0 1 2 3} {
    set_input_delay -clock lane_clk$lane -max 10.0 [get_ports lane_data$lane*]
    set_input_delay -clock lane_clk$lane -min 2.0 [get_ports lane_data$lane*]
}

# apb ports, pclk
set apb_outside [at_mean_arrival pclk]
set apb_inputs [get_ports {paddr* psel penable pwrite pwdata*}]
set apb_outputs [get_ports {prdata* pready pslverr irq}]

set_input_delay {*}$apb_outside -max 8.0 $apb_inputs
set_input_delay {*}$apb_outside -min 0.0 $apb_inputs
set_output_delay {*}$apb_outside -max 8.0 $apb_outputs
set_output_delay {*}$apb_outside -min 0.0 $apb_outputs

# resets
set reset_ports [get_ports {core_rst_n lane_rst_n* presetn}]
# The resets assert asynchronously and are released through a reset synchronizer
# in each domain, so they get the crossing bound in place of a clock, and no removal check.
set_max_delay 5.0 -ignore_clock_latency -from $reset_ports
set_false_path -hold -from $reset_ports

# scan ports
# scan_in has no effect in operation, where scan_en leaves every chain unselected,
# so it is held at a constant.
set_case_analysis 0 [get_ports scan_in*]

# No flip-flop reads its scan data pin while scan_en is low, and scan_en is tied low
# in operation, so the hold checks into those pins are cut in this mode; the scan
# shift mode times them. The floorplan check proves the premise on the routed design:
# every flop is a scan flop and its scan enable is on the scan_en tree. Spare flops
# keep the check, since a metal-only change may use a spare's scan input as logic.
set scan_data [get_pins -of_objects [all_registers -cells] -filter "lib_pin_name == SCD && full_name !~ spare_*"]
set_false_path -hold -to $scan_data

# crossings
set synchronizers [get_pins -hierarchical *stage1_q*/D]
set lane_words [get_cells -hierarchical *storage*]
set lane_heads [get_pins -hierarchical *head_data_q*/D]
set held_requests [get_cells -hierarchical {*held_addr_q* *held_wdata_q* *held_write_q*}]
set held_replies [get_cells -hierarchical {*held_rdata_q* *held_error_q*}]
set lane_state_clears [get_pins -hierarchical *lane_state_sync*/RESET_B]

# Gray pointers, reset states, the overflow toggles, the interrupt and the bridge
# handshake enter their new domain only at a synchronizer's first stage. These paths
# are bounded by the crossing limit, and the hold check is cut because the
# synchronizer resolves a value caught while it changes.
set_max_delay 5.0 -ignore_clock_latency -to $synchronizers
set_false_path -hold -to $synchronizers

# The core-side synchronizer of each lane's reset state is cleared by the lane
# reset at once and released through both of its stages. The clear is bounded
# by the crossing limit, and its removal check is cut.
set_max_delay 5.0 -ignore_clock_latency -to $lane_state_clears
set_false_path -hold -to $lane_state_clears

# A lane buffer word is taken into the head register only after the synchronized
# write pointer has passed it, so it has been stable for at least two core cycles.
# The path is bounded by the crossing limit and needs no hold check.
set_max_delay 5.0 -ignore_clock_latency -from $lane_words -to $lane_heads
set_false_path -hold -from $lane_words -to $lane_heads

# The bridge's held address, write data and direction change only before the
# request rises, and its held read data and error only before the acknowledge
# rises, so the other side samples them after a synchronizer's delay. Both are
# bounded by the crossing limit and need no hold check.
set_max_delay 5.0 -ignore_clock_latency -from $held_requests -to [get_clocks core_clk]
set_false_path -hold -from $held_requests -to [get_clocks core_clk]
set_max_delay 5.0 -ignore_clock_latency -from $held_replies -to [get_clocks pclk]
set_false_path -hold -from $held_replies -to [get_clocks pclk]
