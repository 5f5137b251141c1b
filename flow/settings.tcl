set design abraxas_acq
set pdk_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results_dir $::env(FLOW_DIR)

# libraries
set macro_masters {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
}
# the flow platform's technology and cell views, which sign-off reads too, so that
# the DEF's generated vias exist in both
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list $platform_dir/lef/sg13g2_stdcell.lef]
set slow_lib_files [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib]
foreach master $macro_masters {
  lappend lef_files $pdk_dir/sg13g2_sram/lef/$master.lef
  lappend slow_lib_files $pdk_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# floorplan
# The die is given as {width height}, or sized from the netlist (auto) for the target utilization,
# with the cells grown by what scan and repair added in the first full placement. The outline is
# frozen at the one that auto gave at RTL freeze, which the limits hold.
set die_size {3154.08 2101.68}
set die_aspect 1.5
set core_margin 25
set target_utilization 0.62
set cell_growth 1.2
set site CoreSite
set row_height 3.78
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal5}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set macro_halo 20
set macro_pin_halo 40
set west_strip_width 175
set sequencer_channel_share 0.147

# power grid
set rail_width 0.44
set macro_grid_halo 5
set strap_m5_width 2.0
set strap_m5_pitch 30.0
set strap_tm1_width 4.0
set strap_tm1_pitch 50.0

# scan
set scan_flop_map {
  sg13g2_dfrbp_1   sg13g2_sdfrbp_1
  sg13g2_dfrbp_2   sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_domain_chains {
  core_clk   {0 14}
  lane_clk0  15
  lane_clk1  16
  lane_clk2  17
  lane_clk3  18
  pclk       19
}
set scan_chain_limit 1300
set scan_tail_exclude *stage1_q*
set scan_buffer_master sg13g2_buf_4
set scan_gate_master sg13g2_and2_1
set scan_delay_master sg13g2_dlygate4sd3_1
set test_mode_port test_mode
set scan_hop_limit 100
# After the clock tree each chain is taken in bands of early clock arrival at the fast corner (ns), latest
# first. A shift link has about 0.19 ns of hold room there (clock-to-output 0.14 ns, a scan data hold
# time of -0.1 ns, 0.05 ns of uncertainty), and the derates on the clock paths that two flops do not
# share take up to 0.07 ns of it.
set scan_band_width 0.05

# optimization
# Repair may size and buffer but rebuilds no logic and copies no register,
# so that the routed netlist stays provable against the RTL. Port buffers
# that the tree stage's repair removes despite the setting come back before
# global routing, where repair then takes out no buffer.
set optimization_settings {-keep_logic 1 -copy_registers off -keep_port_buffers 1}
set port_buffer_cell sg13g2_buf_1
set clock_ports {core_clk lane_clk0 lane_clk1 lane_clk2 lane_clk3 pclk}

# placement
set place_density 0.70

# spare cells
# Tiles are a width (um) by an eighth of the core, two to a lane band. A tile gets a group for each
# share of cell area (um2, grown by cell_growth) that it holds, up to three, and every register must
# lie within the distance limit (um, x plus y) of a spare flip-flop once placed.
set spare_prefix spare_
set spare_group_masters {
  sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1
  sg13g2_o21ai_1 sg13g2_xor2_1 sg13g2_mux2_1 sg13g2_dlygate4sd3_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_slgcp_1
}
set spare_tie_high_masters {sg13g2_nand2_1 sg13g2_a21oi_1 sg13g2_xor2_1}
set spare_tile_width 300
set spare_tile_rows 8
set spare_area_per_group 50000
set spare_tie_fanout 7
set spare_distance_limit 300
# A metal-only change adds no load to a net whose nearest pin lies beyond the reach (um, x plus y) or
# that has the fanout limit of loads; a spare buffer is put in instead.
set eco_reach_limit 300
set eco_fanout_limit 8
set eco_alternates {sg13g2_inv_1 sg13g2_inv_4 sg13g2_buf_1 sg13g2_buf_4}

# clock tree
set fast_lib_files [list $pdk_dir/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib]
foreach master $macro_masters {
  lappend fast_lib_files $pdk_dir/sg13g2_sram/lib/${master}_fast_1p32V_m55C.lib
}
set cts_buffers {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_root_buffer sg13g2_buf_16
# the library's fanout limit of 8 binds the clock nets too
set cts_cluster_size 8
set cts_max_skew 0.15
# Macro clock pins come this far (ns, slow corner) ahead of the earliest register that reads them, and
# at most the skew room before the latest core register, which keeps 0.2 ns of the skew limit for
# extraction. A macro clock buffer is taken to give the delay below, and its wire the delay a um, with
# the pin's mean error over the nets tried with the same delay cell; pins within the tolerance of their
# target stay, the others try the next net, and the last of ten rounds takes the net that came nearest.
set macro_clock_buffer sg13g2_buf_8
set macro_clock_offset 0.3
set macro_clock_skew_room 0.4
set macro_clock_reach 600
set macro_clock_delay 0.15
set macro_clock_wire_delay 0.0002
set macro_clock_tolerance 0.06
# the nearest may miss its target by the plan's half window (0.2 to 0.4 ns early), and no more
set macro_clock_window 0.1
# delay cells that may stand ahead of a macro clock buffer, with a first guess of their delay (ns), for
# pins whose target falls between the arrivals of the tree's nets
set macro_clock_delay_cells {sg13g2_dlygate4sd1_1 0.25 sg13g2_dlygate4sd2_1 0.35}
# a net off the read registers' clock path counts as this much (ns) further from the target, about the
# derates on the clock paths that the macro and its registers do not share
set macro_clock_apart_cost 0.1
# core clock on a trunk of placed buffers to taps, with the tree builder below each tap
set core_trunk [expr {[info exists ::env(CORE_TRUNK)] ? $::env(CORE_TRUNK) : 0}]
set trunk_buffer sg13g2_buf_16
set trunk_bands 4
set trunk_taps_per_band 4
set trunk_repeater_distance 600
# gates whose own trees take longer (ns) go on feeders from the trunk, up to a cluster each within the
# span (um), on trunk nets with fewer loads than a cluster; a trunk stage takes about the delay (ns)
set trunk_feeder_latency 0.4
# Feeders carry one cluster of gates each, so they take a smaller buffer than the trunk: the 200 or so
# feeder buffers switch in every cycle, and buf_16 there cost about 4.6 mW (run 22).
set trunk_feeder_buffer sg13g2_buf_8
set trunk_feeder_span 400
set trunk_stage_delay 0.15
# cells that even out the taps, with a first guess of their delay (ns), and how close is even
set trunk_delay_cells {
  sg13g2_buf_4 0.09 sg13g2_dlygate4sd1_1 0.31 sg13g2_dlygate4sd2_1 0.42 sg13g2_dlygate4sd3_1 0.72
}
set trunk_balance_tolerance 0.04
# The flow holds every slew below this (ns), under the libraries' limits: drivers of 1 to 2 ns edges on
# long wires came 0.4 ns slower in sign-off's extraction than in the flow's (run 10)
set flow_max_transition 1.0
set setup_margin 0.1
# Hold margins by stage. Against extraction on the routed 2.2 layout, the placement estimates of hold
# slack at the fast corner came out 0.05 ns too high for 1% of the ends and 0.11 ns for 0.1% (run 33),
# and after global routing the worst end lost 0.10 ns (run 30). The margins cover the 99th percentile;
# the rest is for the ECO stage, on the extracted wires.
set hold_margin_cts 0.05
set hold_margin_route 0.05
# The routes take most of that margin (0.01 ns was left at the fast corner on a trial of run 15), so the
# ECO repairs every end whose hold slack on the extracted wires is under this floor (ns).
set eco_hold_floor 0.03
# the scan shift mode's constraints, which the ECO stage repairs too
set shift_sdc [file normalize [file join [file dirname [info script]] .. constraints shift.sdc]]
# Power recovery in the ECO stage: cells on paths with more setup slack than the margin (ns) are sized
# down, on this share of those paths (percent; 0 leaves the stage to repairs alone).
set eco_recover_power [expr {[info exists ::env(ECO_RECOVER_POWER)] ? $::env(ECO_RECOVER_POWER) : 0}]
set eco_power_margin 0.1

# global route
set route_layers {Metal2 Metal5}
set route_layer_adjustment {Metal2 0.1 Metal3 0.05 Metal4 0 Metal5 0}
# the routes lose some of the slack that the estimates show
set route_setup_margin 0.2
set route_congestion_iterations 100
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# detailed route
set route_time_limit 1500

# final
# decap cells break Metal1 spacing (M1.b) beside some cells, so the rows take fill cells alone
set fill_cells {sg13g2_fill_1 sg13g2_fill_2}

# reading the libraries: the technology and cell abstracts, the slow Liberty views alone (the
# stages before the clock tree time one corner), or the Liberty views of the named corners
proc read_cell_abstracts {} {
  read_lef $::tech_lef
  foreach lef $::lef_files {
    read_lef $lef
  }
}
proc read_slow_libraries {} {
  foreach lib $::slow_lib_files {
    read_liberty $lib
  }
}
proc read_corner_libraries {corners} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [set ::${corner}_lib_files] {
      read_liberty -corner $corner $lib
    }
  }
}
