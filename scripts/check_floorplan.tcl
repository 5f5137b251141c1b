source flow/settings.tcl
source flow/macros.tcl

read_cell_abstracts
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set failures 0
set tolerance 0.01

# CHECK_ITEMS names the items that this database is held to (glob patterns); the rest are listed as
# not checked here, so that the routed design can be held to the scan items alone
set check_items [expr {[info exists ::env(CHECK_ITEMS)] ? $::env(CHECK_ITEMS) : "*"}]
set checked 0
set not_checked {}

proc report {ok name detail} {
  set wanted 0
  foreach pattern $::check_items {
    if {[string match $pattern $name]} {
      set wanted 1
    }
  }
  if {!$wanted} {
    if {$name ni $::not_checked} {
      lappend ::not_checked $name
    }
    return
  }
  incr ::checked
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr ::failures
  }
}

proc near {a b {margin 0.5}} {
  return [expr {abs($a - $b) <= $margin}]
}

set core [$block getCoreArea]
set core_x0 [to_microns [$core xMin]]
set core_y0 [to_microns [$core yMin]]
set core_x1 [to_microns [$core xMax]]
set core_y1 [to_microns [$core yMax]]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
set die [$block getDieArea]
set die_width [to_microns [$die dx]]
set die_height [to_microns [$die dy]]

# flow settings against the plan
report [expr {$macro_halo >= 20 && $macro_pin_halo >= 40}] settings \
  "keep-outs $macro_halo um, $macro_pin_halo um on the pin side (20 and 40 planned)"
report [expr {$target_utilization == 0.62 && $die_aspect == 1.5}] settings \
  "utilization target $target_utilization, aspect $die_aspect (0.62 and 1.5 planned)"

# outline and utilization
report [near [expr {$die_width / $die_height}] $die_aspect 0.005] outline \
  [format "die %.2f x %.2f um, aspect %.3f (target %.2f)" $die_width $die_height \
    [expr {$die_width / $die_height}] $die_aspect]

set cell_area 0.0
set macro_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^sg13g2_(fill|decap)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    lappend cells $inst
  }
}
set unplaced 0
foreach inst $cells {
  if {![$inst isPlaced]} {
    incr unplaced
  }
}
report [expr {$unplaced == 0}] placement "[llength $cells] cells, $unplaced of them not placed"

set utilization [expr {($cell_area + $macro_area) / $core_area}]
report [expr {abs($utilization - $target_utilization) <= 0.03}] utilization \
  [format "%.1f%% of the core (cells %.0f um2, macros %.0f um2, core %.0f um2), target %.0f%% +-3" \
    [expr {100 * $utilization}] $cell_area $macro_area $core_area [expr {100 * $target_utilization}]]

# macros by role
set band_height [expr {($core_y1 - $core_y0) / 4.0}]
set table_low [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_sequencer.*u_table_low}]
set table_high [find_macro RM_IHPSG13_1P_512x64_c2_bm_bist {u_sequencer.*u_table_high}]
set fifo [find_macro RM_IHPSG13_2P_512x32_c2_bm_bist {u_record}]
set gain [find_macro RM_IHPSG13_1P_512x32_c2_bm_bist {u_gain_fetch}]
report [expr {[llength [all_macros]] == 12}] macro_count "[llength [all_macros]] macros, 12 planned"

foreach inst [all_macros] {
  set status [$inst getPlacementStatus]
  lassign [macro_box $inst] x0 y0 x1 y1
  report [expr {$status in {FIRM LOCKED COVER} && $x0 >= $core_x0 - $tolerance && $y0 >= $core_y0 - $tolerance
                && $x1 <= $core_x1 + $tolerance && $y1 <= $core_y1 + $tolerance}] macro_placed \
    "[$inst getName] $status inside the core"
}

set macros [all_macros]
for {set i 0} {$i < [llength $macros]} {incr i} {
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    lassign [macro_box [lindex $macros $i]] ax0 ay0 ax1 ay1
    lassign [macro_box [lindex $macros $j]] bx0 by0 bx1 by1
    set apart_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
    set apart_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
    set apart [expr {max($apart_x, $apart_y)}]
    if {$apart < 2 * $macro_halo - $tolerance} {
      report 0 macro_spacing [format "%s and %s are %.2f um apart, keep-outs need %.0f" \
        [[lindex $macros $i] getName] [[lindex $macros $j] getName] $apart [expr {2 * $macro_halo}]]
    }
  }
}

# lane bands
set pair_x1 0.0
set pair_x0 $core_x1
for {set lane 0} {$lane < 4} {incr lane} {
  set band_y1 [expr {$core_y1 - $lane * $band_height}]
  set ping [lane_macro $lane u_avg_ping]
  set pong [lane_macro $lane u_avg_pong]
  lassign [macro_box $ping] px0 py0 px1 py1
  lassign [macro_box $pong] qx0 qy0 qx1 qy1
  report [expr {[pin_side $ping] eq "S" && [pin_side $pong] eq "S"}] lane_macros \
    "lane $lane ping and pong pins face [pin_side $ping] and [pin_side $pong], south planned"
  report [expr {[near $py1 $band_y1] && [near $qy1 $band_y1]}] lane_macros \
    [format "lane %d pair top at %.2f and %.2f, band top %.2f" $lane $py1 $qy1 $band_y1]
  report [expr {[near $py0 $qy0] && $qx0 > $px1}] lane_macros "lane $lane ping and pong side by side"
  set pair_x0 [expr {min($pair_x0, $px0)}]
  set pair_x1 [expr {max($pair_x1, $qx1)}]
}
report [expr {$pair_x0 - $core_x0 >= $west_strip_width}] filter_column \
  [format "macro-free column from the core edge to x %.2f, %.0f um wide" $pair_x0 [expr {$pair_x0 - $core_x0}]]

# firing table, result memory and gain memory
lassign [macro_box $table_low] lx0 ly0 lx1 ly1
lassign [macro_box $table_high] hx0 hy0 hx1 hy1
set sides [list [pin_side $table_low] [pin_side $table_high]]
report [expr {$sides eq {E W} && $lx1 < $hx0}] firing_table "table pins face $sides, east and west facing each other planned"
report [expr {[near $ly1 $core_y1] && [near $hy1 $core_y1] && [near $hx1 $core_x1 0.48]}] firing_table \
  [format "tops at %.2f and %.2f, east edge %.2f, core %.2f x %.2f" $ly1 $hy1 $hx1 $core_x1 $core_y1]
report [expr {$lx0 > $pair_x1}] firing_table [format "west table at x %.2f, east of the lane macros (x %.2f)" $lx0 $pair_x1]

lassign [macro_box $fifo] fx0 fy0 fx1 fy1
report [expr {[pin_side $fifo] eq "W" && [near $fx1 $core_x1 0.48] && $fy1 < $hy0}] result_memory \
  [format "pins %s, east edge %.2f, top %.2f below the table (%.2f)" [pin_side $fifo] $fx1 $fy1 $hy0]

lassign [macro_box $gain] gx0 gy0 gx1 gy1
report [expr {[pin_side $gain] eq "N" && [near $gy0 $core_y0] && $gx0 > $pair_x1 && $gy1 < $fy0}] gain_memory \
  [format "pins %s, bottom %.2f, x %.2f east of the lane macros (%.2f), below the result memory" \
    [pin_side $gain] $gy0 $gx0 $pair_x1]

# keep-outs
set keepouts {}
foreach inst [all_macros] {
  lassign [macro_box $inst] x0 y0 x1 y1
  set side [pin_side $inst]
  foreach edge {W E S N} {
    set margin($edge) [expr {$edge eq $side ? $macro_pin_halo : $macro_halo}]
  }
  lappend keepouts [list [$inst getName] [expr {$x0 - $margin(W)}] [expr {$y0 - $margin(S)}] \
    [expr {$x1 + $margin(E)}] [expr {$y1 + $margin(N)}]]
}
set intruders 0
set example ""
foreach inst $cells {
  set box [$inst getBBox]
  set cx0 [to_microns [$box xMin]]
  set cy0 [to_microns [$box yMin]]
  set cx1 [to_microns [$box xMax]]
  set cy1 [to_microns [$box yMax]]
  foreach keepout $keepouts {
    lassign $keepout name kx0 ky0 kx1 ky1
    if {$cx1 > $kx0 + $tolerance && $cx0 < $kx1 - $tolerance && $cy1 > $ky0 + $tolerance && $cy0 < $ky1 - $tolerance} {
      incr intruders
      if {$example eq ""} {
        set example "[$inst getName] in the keep-out of $name"
      }
    }
  }
}
report [expr {$intruders == 0}] keepouts \
  "$intruders cells inside a keep-out of $macro_halo um, $macro_pin_halo um on the pin side $example"

# pins by edge
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [$bterm getBBox]
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] [to_microns [$box xMax]] [to_microns [$box yMax]]]
}
proc edge_of {name} {
  lassign [pin_box $name] x0 y0 x1 y1
  set die [[ord::get_db_block] getDieArea]
  set width [to_microns [$die dx]]
  set height [to_microns [$die dy]]
  if {$x0 <= 0.01} { return W }
  if {$x1 >= $width - 0.01} { return E }
  if {$y0 <= 0.01} { return S }
  if {$y1 >= $height - 0.01} { return N }
  return inside
}
proc check_pins {label patterns edge low high} {
  set wrong {}
  set names [port_bits $patterns]
  foreach name $names {
    lassign [pin_box $name] x0 y0 x1 y1
    set position [expr {$edge in {W E} ? ($y0 + $y1) / 2 : ($x0 + $x1) / 2}]
    if {[edge_of $name] ne $edge || $position < $low || $position > $high} {
      lappend wrong $name
    }
  }
  report [expr {[llength $names] > 0 && $wrong eq {}}] pins \
    [format "%s: %d pins on edge %s between %.1f and %.1f%s" $label [llength $names] $edge $low $high \
      [expr {$wrong eq {} ? "" : ", misplaced: [lrange $wrong 0 4]"}]]
}
for {set lane 0} {$lane < 4} {incr lane} {
  set band_y1 [expr {$core_y1 - $lane * $band_height}]
  check_pins "lane $lane" [list lane_clk$lane lane_rst_n$lane lane_data$lane] W [expr {$band_y1 - $band_height}] $band_y1
}
check_pins transmit {tx_*} N $lx1 $hx0
check_pins results {res_*} E $fy0 $fy1
check_pins APB {pclk presetn paddr psel penable pwrite pwdata prdata pready pslverr irq} S $gx1 $core_x1
check_pins "clock and test" {core_clk test_mode scan_en scan_in scan_out} S $core_x0 $pair_x0
check_pins "core reset" {core_rst_n} S $core_x0 $core_x1
check_pins "core clock at the filter column" {core_clk} S [expr {$core_x0 + $west_strip_width}] $pair_x0

set layers {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
}
set allowed {Metal1 Metal2 Metal3 Metal4 Metal5}
set outside [lmap layer [dict keys $layers] {expr {$layer in $allowed ? [continue] : $layer}}]
report [expr {$outside eq {}}] pin_layers "signal pins on [lsort [dict keys $layers]]"

# routing layers
lassign $signal_layers low_layer high_layer
report [expr {$low_layer in $allowed && $high_layer eq "Metal5"}] routing_layers \
  "flow settings route signals on $low_layer to $high_layer, Metal1 to Metal5 planned"

# power grid
set tm2_shapes 0
set tm1_pins 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      if {[[$box getTechLayer] getName] eq "TopMetal2"} {
        incr tm2_shapes
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "TopMetal1"} {
          incr tm1_pins
        }
      }
    }
  }
}
report [expr {$tm2_shapes == 0}] grid_layers "$tm2_shapes supply shapes on TopMetal2, none planned"
report [expr {$tm1_pins > 0}] grid_pins "$tm1_pins supply pin shapes on TopMetal1"

# upright macros: a Metal5 strap of the same net over every Metal4 stripe, and TopMetal1 crossings of each
# net no farther apart than 60 um
proc supply_boxes {net_name layer_name} {
  set boxes {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend boxes [list [to_microns [$box xMin]] [to_microns [$box yMin]] \
          [to_microns [$box xMax]] [to_microns [$box yMax]]]
      }
    }
  }
  return $boxes
}
foreach inst [list $table_low $table_high $fifo] {
  lassign [macro_box $inst] x0 y0 x1 y1
  set bare 0
  set stripes [supply_stripes $inst Metal4]
  foreach stripe $stripes {
    lassign $stripe net low high
    set covered 0
    foreach box [supply_boxes $net Metal5] {
      lassign $box bx0 by0 bx1 by1
      if {$by0 <= $low + $tolerance && $by1 >= $high - $tolerance && $bx0 <= $x0 + 1 && $bx1 >= $x1 - 1} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr bare
    }
  }
  report [expr {[llength $stripes] > 0 && $bare == 0}] macro_grid \
    "[$inst getName]: [llength $stripes] Metal4 supply stripes, $bare without a Metal5 strap over them"
  foreach net {VDD VSS} {
    set columns [list $x0]
    foreach box [supply_boxes $net TopMetal1] {
      lassign $box bx0 by0 bx1 by1
      if {$bx0 < $x1 && $bx1 > $x0 && $by0 <= $y0 && $by1 >= $y1} {
        lappend columns [expr {($bx0 + $bx1) / 2}]
      }
    }
    lappend columns $x1
    set columns [lsort -real $columns]
    set widest 0
    foreach a [lrange $columns 0 end-1] b [lrange $columns 1 end] {
      set widest [expr {max($widest, $b - $a)}]
    }
    report [expr {[llength $columns] > 2 && $widest <= 60.0}] macro_grid \
      [format "%s: %d TopMetal1 %s straps across it, widest gap %.1f um (60 at most)" \
        [$inst getName] [expr {[llength $columns] - 2}] $net $widest]
  }
}

# cell area by region against the free area
set column_x0 $lx0
set regions [list \
  [list west_strip $core_x0 $core_y0 [expr {$core_x0 + $west_strip_width}] $core_y1]]
for {set lane 0} {$lane < 4} {incr lane} {
  set band_y1 [expr {$core_y1 - $lane * $band_height}]
  lappend regions [list band$lane [expr {$core_x0 + $west_strip_width}] [expr {$band_y1 - $band_height}] \
    [expr {$column_x0 - $macro_halo}] $band_y1]
}
lappend regions [list north_east [expr {$column_x0 - $macro_halo}] [expr {$hy0 - $macro_halo}] $core_x1 $core_y1]
lappend regions [list east [expr {$column_x0 - $macro_halo}] [expr {$fy0 - $macro_halo}] $core_x1 [expr {$hy0 - $macro_halo}]]
lappend regions [list south_east [expr {$column_x0 - $macro_halo}] $core_y0 $core_x1 [expr {$fy0 - $macro_halo}]]

proc overlap {ax0 ay0 ax1 ay1 bx0 by0 bx1 by1} {
  set width [expr {min($ax1, $bx1) - max($ax0, $bx0)}]
  set height [expr {min($ay1, $by1) - max($ay0, $by0)}]
  return [expr {$width > 0 && $height > 0 ? $width * $height : 0.0}]
}
set max_region_density 0.70
foreach region $regions {
  lassign $region name rx0 ry0 rx1 ry1
  set free [expr {($rx1 - $rx0) * ($ry1 - $ry0)}]
  foreach keepout $keepouts {
    lassign $keepout macro kx0 ky0 kx1 ky1
    set free [expr {$free - [overlap $rx0 $ry0 $rx1 $ry1 \
      [expr {max($kx0, $core_x0)}] [expr {max($ky0, $core_y0)}] [expr {min($kx1, $core_x1)}] [expr {min($ky1, $core_y1)}]]}]
  }
  set used 0.0
  foreach inst $cells {
    set box [$inst getBBox]
    set used [expr {$used + [overlap $rx0 $ry0 $rx1 $ry1 [to_microns [$box xMin]] [to_microns [$box yMin]] \
      [to_microns [$box xMax]] [to_microns [$box yMax]]]}]
  }
  set density [expr {$free > 0 ? $used / $free : 1.0}]
  report [expr {$density <= $max_region_density}] region \
    [format "%-10s cells %7.0f um2 in %7.0f um2 free, %4.1f%% (%.0f%% at most)" $name $used $free \
      [expr {100 * $density}] [expr {100 * $max_region_density}]]
}

# spare groups, their ties and their reach
# A metal-only change puts a spare to use by taking its clock pin, or any input of a gate, off its
# group's tie nets. From then on it is checked as logic: a flip-flop counts as a register in the reach
# and in the scan items, and the tie and dont_touch items, which hold only for free spares, count it.
proc tied {iterm group} {
  set net [$iterm getNet]
  return [expr {$net ne "NULL" && [string match ${::spare_prefix}${group}_tie* [$net getName]]}]
}

proc spare_in_use {inst group} {
  set clock [$inst findITerm CLK]
  if {[[$inst getMaster] isSequential] && $clock ne "NULL"} {
    return [expr {![tied $clock $group]}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied $iterm $group]} {
      return 1
    }
  }
  return 0
}

set spare_groups [dict create]
set free_spares [dict create]
set used_spares {}
set spare_flops {}
set untied {}
set touchable 0
foreach inst $cells {
  set name [$inst getName]
  if {![regexp "^${spare_prefix}(g\\d+)_" $name -> group]} {
    continue
  }
  dict incr spare_groups $group
  if {[spare_in_use $inst $group]} {
    lappend used_spares $name
    continue
  }
  dict set free_spares $name 1
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm GCLK] eq "NULL"} {
    lappend spare_flops [$inst getBBox]
  }
  if {![$inst isDoNotTouch]} {
    incr touchable
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![tied $iterm $group]} {
      lappend untied "$name/[[$iterm getMTerm] getName]"
    }
  }
}
set spare_points [lmap box $spare_flops {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}]
set worst_reach 0
set worst_register ""
set used_registers 0
foreach inst $cells {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master findMTerm GCLK] ne "NULL" || [dict exists $free_spares [$inst getName]]} {
    continue
  }
  if {[string match ${spare_prefix}* [$inst getName]]} {
    incr used_registers
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest inf
  foreach point $spare_points {
    set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
    if {$distance < $nearest} {
      set nearest $distance
    }
  }
  if {$nearest > $worst_reach} {
    set worst_reach $nearest
    set worst_register [$inst getName]
  }
}
set reach_um [expr {$worst_reach eq "inf" ? "inf" : [to_microns $worst_reach]}]
set spare_count [::tcl::mathop::+ 0 {*}[dict values $spare_groups]]
report [expr {[dict size $spare_groups] > 0 && $touchable == 0}] spare_groups \
  "[dict size $spare_groups] spare groups, $spare_count cells, [llength $used_spares] in use;\
 of the free ones [llength $spare_flops] flip-flops, $touchable not dont_touch"
report [expr {$untied eq {}}] spare_ties \
  "free spare inputs off their group's tie nets: [expr {$untied eq {} ? "none" : [lrange $untied 0 9]}]\
 ([llength $untied]), spares in use left out: [llength $used_spares]"
report [expr {$reach_um ne "inf" && $reach_um <= $spare_distance_limit}] spare_reach \
  [format "farthest register from a free spare flip-flop: %s um (%s), %s um at most (registers on spares in use: %d)" \
    $reach_um $worst_register $spare_distance_limit $used_registers]

# scan flops and chains
# the net that drives a net through buffers and pairs of inverters, or NULL if an odd number of inverters lies between
proc buffered_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [expr {$inverted ? "NULL" : $net}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv)_} [[$driver getMaster] getName] -> kind]} {
      return $net
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return $net
}

set plain 0
set unlinked 0
set scan_flops 0
set enable_net [[$block findBTerm $scan_enable_port] getNet]
set plain_names {}
foreach inst $cells {
  set master [[$inst getMaster] getName]
  if {[dict exists $free_spares [$inst getName]]} {
    continue
  }
  if {[dict exists $scan_flop_map $master]} {
    incr plain
    lappend plain_names [$inst getName]
  } elseif {[lsearch -exact [dict values $scan_flop_map] $master] >= 0} {
    incr scan_flops
    if {[buffered_source [[$inst findITerm SCE] getNet]] ne $enable_net} {
      incr unlinked
    }
  }
}
report [expr {$plain == 0 && $scan_flops > 0}] scan_flops \
  "$scan_flops scan flops, $plain flops without scan[expr {$plain_names eq {} ? "" : " ([lrange $plain_names 0 9])"}]"
report [expr {$unlinked == 0}] scan_enable "$unlinked scan flops whose SCE is not on the scan enable tree"

# clock port behind a clock pin, through buffers, clock gates and the functional input of clock muxes
proc clock_port {net} {
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    switch -regexp [[$driver getMaster] getName] {
      {^sg13g2_(buf|inv|dlygate4sd[123])_} { set net [[$driver findITerm A] getNet] }
      {^sg13g2_s?lgcp_} { set net [[$driver findITerm CLK] getNet] }
      {^sg13g2_mux2_} { set net [[$driver findITerm A0] getNet] }
      default { return "" }
    }
  }
  return ""
}

# the net behind a chain of buffers, pairs of inverters and delay cells, the test-mode gate of a scan
# output and the delay cell of a scan input, or NULL behind an odd number of inverters
proc scan_source {net} {
  set inverted 0
  for {set depth 0} {$depth < 1000 && $net ne "NULL"} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^sg13g2_(buf|inv|and2|dlygate4sd[123])_} [[$driver getMaster] getName] -> kind]} {
      return [expr {$inverted ? "NULL" : $net}]
    }
    if {$kind eq "inv"} {
      set inverted [expr {!$inverted}]
    }
    set net [[$driver findITerm A] getNet]
  }
  return NULL
}

# each chain walked back from its scan output to its scan input
set scan_masters [dict values $scan_flop_map]
set planned_domain [dict create]
dict for {domain chain_range} $scan_domain_chains {
  lassign $chain_range first last
  for {set chain $first} {$chain <= ($last eq "" ? $first : $last)} {incr chain} {
    dict set planned_domain $chain $domain
  }
}
set on_chain [dict create]
set broken {}
set crossing {}
set too_long {}
set bad_tails {}
set lengths {}
for {set chain 0} {$chain < [llength [port_bits $scan_in_port]]} {incr chain} {
  set net [scan_source [[$block findBTerm "$scan_out_port\[$chain\]"] getNet]]
  set length 0
  set domains {}
  set tail ""
  while {$net ne "NULL"} {
    set flop ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"
          && [[[$iterm getInst] getMaster] getName] in $scan_masters} {
        set flop [$iterm getInst]
      }
    }
    if {$flop eq "" || [dict exists $on_chain [$flop getName]]} {
      break
    }
    dict set on_chain [$flop getName] $chain
    if {$tail eq ""} {
      set tail [$flop getName]
    }
    incr length
    dict set domains [clock_port [[$flop findITerm CLK] getNet]] 1
    set net [scan_source [[$flop findITerm SCD] getNet]]
  }
  lappend lengths $length
  if {$net eq "NULL" || [llength [$net getBTerms]] == 0
      || [[lindex [$net getBTerms] 0] getName] ne "$scan_in_port\[$chain\]" || $length == 0} {
    lappend broken $chain
    continue
  }
  if {[dict keys $domains] ne [list [dict get $planned_domain $chain]]} {
    lappend crossing "$chain ([dict keys $domains])"
  }
  if {[dict get $planned_domain $chain] eq "core_clk" && $length > $scan_chain_limit} {
    lappend too_long $chain
  }
  if {[string match $scan_tail_exclude $tail]} {
    lappend bad_tails $chain
  }
}
report [expr {$broken eq {}}] scan_chains \
  "[expr {[llength $lengths] - [llength $broken]}] of [llength $lengths] chains run from scan_in to scan_out, broken: [expr {$broken eq {} ? "none" : $broken}]"
report [expr {[dict size $on_chain] == $scan_flops}] scan_coverage \
  "[dict size $on_chain] of $scan_flops scan flops on a chain"
report [expr {$crossing eq {}}] scan_domains \
  "chains with flops of another clock than planned: [expr {$crossing eq {} ? "none" : $crossing}]"
report [expr {$too_long eq {}}] scan_lengths \
  "core chains of [tcl::mathfunc::min {*}[lrange $lengths 0 14]] to [tcl::mathfunc::max {*}[lrange $lengths 0 14]] flops ($scan_chain_limit at most), lane and pclk chains [lrange $lengths 15 end]"
report [expr {$bad_tails eq {}}] scan_tails \
  "chains ending on a synchronizer's first stage: [expr {$bad_tails eq {} ? "none" : $bad_tails}]"

if {$not_checked ne {}} {
  puts "not checked on this database: $not_checked"
}
puts "floorplan check: $checked items, $failures failed"
if {$failures > 0 || $checked == 0} {
  exit 1
}
