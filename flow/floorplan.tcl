source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/macros.tcl
set_thread_count $::env(THREADS)

read_cell_abstracts
read_slow_libraries
read_verilog $::env(NETLIST)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set margin_x [expr {round($core_margin / $track_pitch_x) * $track_pitch_x}]
set margin_y [expr {round($core_margin / $row_height) * $row_height}]
if {$die_size eq "auto"} {
  # die height h from (aspect h - 2 margin_x) (h - 2 margin_y) = core area
  set core_area [expr {($cell_area * $cell_growth + $macro_area) / $target_utilization}]
  set b [expr {2 * $margin_x + 2 * $die_aspect * $margin_y}]
  set c [expr {4 * $margin_x * $margin_y - $core_area}]
  set die_height [expr {($b + sqrt($b * $b - 4 * $die_aspect * $c)) / (2 * $die_aspect)}]
  set die_width [expr {$die_aspect * $die_height}]
} else {
  lassign $die_size die_width die_height
}
set core_width [expr {round(($die_width - 2 * $margin_x) / $track_pitch_x) * $track_pitch_x}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set core_x0 $margin_x
set core_y0 $margin_y
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}]] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
set core [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]
set core_x1 [to_microns [$core xMax]]
set core_y1 [to_microns [$core yMax]]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, cells %.0f um2, macros %.0f um2" \
  [expr {$core_x1 + $margin_x}] [expr {$core_y1 + $margin_y}] $core_width $core_height $cell_area $macro_area]

# tracks
make_tracks
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
align_tracks
set_routing_layers -signal [join $signal_layers -]

# macro sizes
lassign [macro_size [lane_macro 0 u_avg_ping]] buffer_width buffer_height
lassign [macro_size [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_table_low}]] table_length table_depth
lassign [macro_size [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist {u_gain_fetch}]] gain_width gain_height
set gap [expr {2 * $macro_halo}]

# east column: firing table upright, pins facing each other, with the sequencer between them
set channel [expr {$sequencer_channel_share * $core_width}]
set column_x0 [expr {$core_x1 - 2 * $table_depth - $channel}]
set table_y0 [expr {$core_y1 - $table_length}]
set table_low [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_sequencer.*u_table_low}]
place_at $table_low $column_x0 $table_y0 R90
set column_x0 [lindex [macro_box $table_low] 0]
place_at [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_sequencer.*u_table_high}] \
  [expr {$core_x1 - $table_depth}] $table_y0 R270

# result memory upright against the east edge below the table, pins facing west
set fifo_y1 [expr {$table_y0 - $gap}]
set fifo_y0 [expr {$fifo_y1 - $buffer_width}]
place_at [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist {u_record}] \
  [expr {$core_x1 - $buffer_height}] $fifo_y0 R270

# gain memory on the south edge at the west end of the east column, pins facing north
place_at [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist {u_gain_fetch}] $column_x0 $core_y0 MX

# lane bands: ping and pong side by side at the band's top edge, pins facing south
set band_height [expr {$core_height / 4.0}]
set pair_x1 [expr {$column_x0 - $gap}]
set pair_x0 [expr {$pair_x1 - 2 * $buffer_width - $gap}]
for {set lane 0} {$lane < 4} {incr lane} {
  set band_y1 [expr {$core_y1 - $lane * $band_height}]
  set y [expr {$band_y1 - $buffer_height}]
  set pong [lane_macro $lane u_avg_pong]
  place_at $pong [expr {$pair_x1 - $buffer_width}] $y R0
  place_at [lane_macro $lane u_avg_ping] [expr {[lindex [macro_box $pong] 0] - $gap - $buffer_width}] $y R0
}

# keep-outs
foreach inst [all_macros] {
  lassign [macro_box $inst] x0 y0 x1 y1
  set side [pin_side $inst]
  foreach edge {W E S N} {
    set margin($edge) [expr {$edge eq $side ? $macro_pin_halo : $macro_halo}]
  }
  odb::dbBlockage_create $block \
    [to_dbu [expr {max($x0 - $margin(W), $core_x0)}]] [to_dbu [expr {max($y0 - $margin(S), $core_y0)}]] \
    [to_dbu [expr {min($x1 + $margin(E), $core_x1)}]] [to_dbu [expr {min($y1 + $margin(N), $core_y1)}]]
  puts [format "macro %-55s %-4s at %8.2f %8.2f  pins %s" [$inst getName] [$inst getOrient] $x0 $y0 $side]
}

# rows around the macros
# the kit has no well-tap or end-cap cells, so cutting the rows is all that the tap step does
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# pins
# lane pins sit at their own band's height, so that each lane buffer stays beside its band
set inset 10
for {set lane 0} {$lane < 4} {incr lane} {
  set band_y1 [expr {$core_y1 - $lane * $band_height}]
  set names [concat lane_clk$lane lane_rst_n$lane [port_bits lane_data$lane]]
  set_io_pin_constraint -pin_names $names \
    -region left:[expr {$band_y1 - $band_height + $inset}]-[expr {$band_y1 - $inset}]
}

set table_west_x1 [expr {$column_x0 + $table_depth + $macro_pin_halo}]
set table_east_x0 [expr {$core_x1 - $table_depth - $macro_pin_halo}]
set_io_pin_constraint -pin_names [port_bits tx_*] -region top:$table_west_x1-$table_east_x0

set_io_pin_constraint -pin_names [port_bits res_*] -region right:$fifo_y0-$fifo_y1

set apb_ports {pclk presetn paddr psel penable pwrite pwdata prdata pready pslverr irq}
set apb_x0 [expr {$column_x0 + $gain_width + $macro_halo}]
set_io_pin_constraint -pin_names [port_bits $apb_ports] -region bottom:$apb_x0-[expr {$core_x1 - $inset}]

# the core clock enters at the foot of the filter column, which its trunk rises through
set trunk_x [expr {($core_x0 + $west_strip_width + $pair_x0) / 2.0}]
set trunk_x [expr {round($trunk_x / $track_pitch_x) * $track_pitch_x}]
place_pin -pin_name core_clk -layer $pin_layer_vertical -location [list $trunk_x 0] -force_to_die_boundary
# the core reset reaches reset synchronizers from the west strip to the bridge, so it enters at the
# middle of the south edge to keep each of them within the crossing bound
place_pin -pin_name core_rst_n -layer $pin_layer_vertical \
  -location [list [expr {round(($core_x0 + $core_x1) / 2.0 / $track_pitch_x) * $track_pitch_x}] 0] \
  -force_to_die_boundary
set test_ports {test_mode scan_en scan_in scan_out}
set_io_pin_constraint -pin_names [port_bits $test_ports] \
  -region bottom:[expr {$core_x0 + $west_strip_width}]-[expr {$pair_x0 - $inset}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

write_db $results_dir/floorplan.odb
write_def $results_dir/floorplan.def
