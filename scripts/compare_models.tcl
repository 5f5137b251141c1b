source flow/settings.tcl
set_thread_count $::env(THREADS)

set views_dir $::env(VIEWS_DIR)
set side $::env(SIDE)
set corner $::env(CORNER)
set figures_file $::env(FIGURES)

# port arcs: ports, their clock, and whether they are inputs (setup and hold) or outputs
# (clock-to-output, late and early)
set arcs {
  lane_data0*  lane_clk0  input
  lane_data3*  lane_clk3  input
  res_ready    core_clk   input
  tx_fire*     core_clk   output
  prdata*      pclk       output
}

foreach lib [set ${corner}_lib_files] {
  read_liberty $lib
}
if {$side eq "block"} {
  read_verilog $views_dir/$design.v
  link_design $design
  read_spef $views_dir/${design}_$corner.spef
} else {
  # the model as one cell in a netlist with the block's ports
  read_liberty $views_dir/${design}_$corner.lib
  set stream [open $views_dir/$design.v]
  set header ""
  while {[gets $stream line] >= 0} {
    append header $line \n
    if {[string match {*);*} $line]} break
  }
  set declarations ""
  while {[gets $stream line] >= 0 && [regexp {^\s*(input|output|inout)\s} $line]} {
    append declarations $line \n
  }
  close $stream
  if {![regexp {^module\s+\S+\s*\(([^)]*)\);} $header -> port_list]} {
    puts "compare_models: no module header in $views_dir/$design.v"
    exit 1
  }
  set ports [lmap port [split $port_list ,] {string trim $port}]
  set connections [join [lmap port $ports {format ".%s(%s)" $port $port}] ",\n    "]
  set wrapper $::env(WORK_DIR)/${design}_model_$corner.v
  set stream [open $wrapper w]
  puts $stream "module ${design}_model ([join $ports {, }]);"
  puts -nonewline $stream $declarations
  puts $stream "  $design u_model ($connections);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${design}_model
}

# The constraints that the models were written with, less the port budgets, exceptions and
# uncertainty, which the comparison sets itself. Every other command of the file does nothing here.
# The model keeps the derates: its setup and hold checks carry them already, and its delays take
# them at the chip like those of any other cell.
interp create constraints
set passed {create_clock set_case_analysis set_load set_propagated_clock set_timing_derate get_ports
  get_clocks all_inputs all_outputs all_clocks}
foreach command $passed {
  constraints alias $command $command
}
constraints eval {proc unknown {args} {return ""}}
set stream [open $::env(MODEL_SDC)]
constraints eval [read $stream]
close $stream
interp delete constraints
set_propagated_clock [all_clocks]

# inputs driven ideally, as the models were written, or by a cell of the kit
set driver [expr {[info exists ::env(DRIVER)] ? $::env(DRIVER) : ""}]
if {$driver ne ""} {
  set_driving_cell -lib_cell $driver [all_inputs]
}

# each figure from the slack with a port delay of 0: setup and hold of an input, and the late and
# early clock-to-output of an output (ns)
set figures {}
foreach {pattern clock direction} $arcs {
  set period [get_property [get_clocks $clock] period]
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    if {$direction eq "input"} {
      set_input_delay 0 -clock $clock $port
      set late [find_timing_paths -from $port -path_delay max]
      set early [find_timing_paths -from $port -path_delay min]
    } else {
      set_output_delay 0 -clock $clock $port
      set late [find_timing_paths -to $port -path_delay max]
      set early [find_timing_paths -to $port -path_delay min]
    }
    if {![llength $late] || ![llength $early]} {
      puts "compare_models: $side has no timed path at $name"
      exit 1
    }
    set late_slack [get_property [lindex $late 0] slack]
    set early_slack [get_property [lindex $early 0] slack]
    if {$direction eq "input"} {
      dict set figures $name setup [expr {$period - $late_slack}]
      dict set figures $name hold [expr {-$early_slack}]
    } else {
      dict set figures $name late [expr {$period - $late_slack}]
      dict set figures $name early $early_slack
    }
  }
}

if {$side eq "block"} {
  set stream [open $figures_file w]
  puts $stream $figures
  close $stream
  puts "compare_models: [dict size $figures] block ports at the $corner corner"
  exit 0
}

# the model against the block, by arc: the block's worst port, the model at that port, and the
# largest difference over all ports of the arc
set stream [open $figures_file]
set block_figures [read $stream]
close $stream
set tolerance_ps 5
set tolerance_share 0.02
set misses 0
set report_stream [open $::env(REPORT) w]
proc say {text} {
  puts $text
  puts $::report_stream $text
}
say [format "timing model against the block, %s corner, inputs driven %s (ns)" $corner \
  [expr {$driver eq "" ? "ideally" : "by $driver"}]]
say [format "%-6s %-12s %-6s %5s %-18s %8s %8s %8s  %-18s %8s  %s" corner ports arc count "worst port" block model \
  difference "largest at" difference result]
foreach {pattern clock direction} $arcs {
  set names [lmap port [get_ports $pattern] {get_full_name $port}]
  set kinds [expr {$direction eq "input" ? {setup hold} : {late early}}]
  foreach kind $kinds {
    set worst ""
    set largest ""
    foreach name $names {
      if {![dict exists $block_figures $name $kind]} {
        say "compare_models: no block figure for $name $kind"
        exit 1
      }
      set block [dict get $block_figures $name $kind]
      set model [dict get $figures $name $kind]
      set difference [expr {$model - $block}]
      # the worst port has the largest figure, except for the early clock-to-output
      set rank [expr {$kind eq "early" ? -$block : $block}]
      if {$worst eq "" || $rank > [lindex $worst 0]} {
        set worst [list $rank $name $block $model $difference]
      }
      if {$largest eq "" || abs($difference) > abs([lindex $largest 1])} {
        set largest [list $name $difference $block]
      }
    }
    lassign $worst - worst_name block model difference
    lassign $largest largest_name largest_difference largest_block
    set allowed [expr {min($tolerance_ps / 1000.0, $tolerance_share * abs($largest_block))}]
    set result ok
    if {abs($largest_difference) > $allowed} {
      set result [format "over %.1f ps" [expr {$allowed * 1000}]]
      incr misses
    }
    say [format "%-6s %-12s %-6s %5d %-18s %8.4f %8.4f %+8.4f  %-18s %+8.4f  %s" $corner $pattern $kind [llength $names] \
      $worst_name $block $model $difference $largest_name $largest_difference $result]
  }
}
say "compare_models $corner [expr {$driver eq "" ? "ideal" : $driver}]: $misses arcs over [format %.0f $tolerance_ps] ps or [format %.0f [expr {$tolerance_share * 100}]]%"
say ""
close $report_stream
exit [expr {$misses > 0}]
