set out_dir [lindex $argv 0]
if {$out_dir eq ""} {
    error "usage: gatesyn tools/synth.tcl OUTDIR"
}
file mkdir $out_dir
set top abraxas_acq

if {[info exists env(THREADS)] && $env(THREADS) ne ""} {
    set_thread_count $env(THREADS)
} else {
    set_thread_count 4
}

# libraries, slow corner, macros last
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
}

# cells kept out of the netlist
# Scan flops, latches and delay cells are placed by later steps only, and the
# tri-state, pad, antenna, fill and decap cells have no use in the logic.
set_dont_use -quiet {
    sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dl*
    sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp sg13g2_fill* sg13g2_decap*
}

# registers as written
# Constant and duplicate registers stay, with the value of the RTL, so that
# every register pairs by name in the equivalence check and in sign-off.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# units kept apart, for cell counts and placement regions by unit
set_keep_hierarchy {
    lane_buffer deskew gain_fetch filter_lane compress_slice record sequencer
    regfile apb_bridge reset_sync clock_mux
}

# sources
set file_list [open rtl/files.f]
foreach line [split [read $file_list] \n] {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    read_rtl $line
}
close $file_list
read_rtl -top $top
if {[info exists env(TAPS)] && $env(TAPS) ne ""} {
    read_rtl -parameter TAPS=$env(TAPS)
}

read_sdc -read_dir /opt/signoff constraints/func.sdc

# clock gates and clock multiplexers stay as instantiated
# Both wrappers name their kit cell u_cell.
set clock_cells [get_cells -hierarchical *u_cell]
if {[llength $clock_cells]} {
    set_dont_touch $clock_cells
}

synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v

# reports
report_results > $out_dir/synth_report.txt
report_self_check >> $out_dir/synth_report.txt
report_estimate -path_count 4 >> $out_dir/synth_report.txt
report_cell_usage -flat >> $out_dir/synth_report.txt

# worst paths, slow corner
set timing $out_dir/timing.txt
set report [open $timing w]
puts $report "setup at the slow corner, ideal clocks, wires estimated by fan-out"
close $report
foreach clock [all_clocks] {
    set name [get_name $clock]
    set report [open $timing a]
    puts $report "\n$name"
    close $report
    report_checks -to [get_clocks $name] -path_count 5 -format end >> $timing
}
report_checks -path_count 100000 -format end > $out_dir/endpoints.txt
set worst [dict create]
set endpoints [open $out_dir/endpoints.txt]
foreach line [split [read $endpoints] \n] {
    if {![regexp {^Endpoint ([^,]+), slack ([-0-9.e]+)(, from (.*))?} $line -> endpoint slack - start]} {
        continue
    }
    set unit [lindex [split $endpoint /] 0]
    if {$unit eq $endpoint} {
        set unit "output ports"
    }
    if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
        dict set worst $unit [list $slack $start $endpoint]
    }
}
close $endpoints
file delete $out_dir/endpoints.txt
set report [open $timing a]
puts $report "\nworst setup slack by unit"
foreach {unit path} [lsort -real -stride 2 -index {1 0} $worst] {
    lassign $path slack start endpoint
    puts $report [format "%-40s %9.3f  %s -> %s" $unit $slack $start $endpoint]
}
puts $report "\nworst endpoints"
close $report
report_checks -path_count 20 -format end >> $timing
report_checks -path_count 3 >> $timing

# cells by unit
set counts [dict create]
set units [dict create]
set netlist [open $out_dir/$top.v]
foreach line [split [read $netlist] \n] {
    if {![regexp {^\s+(\S+)\s+\\?(\S+)\s+\($} $line -> cell instance]} {
        continue
    }
    set path [split $instance .]
    if {[llength $path] == 1} {
        set unit top
    } elseif {[string match g_* [lindex $path 0]]} {
        set unit [join [lrange $path 0 1] .]
    } else {
        set unit [lindex $path 0]
    }
    set kind logic
    if {[string match RM_* $cell]} {
        set kind macros
    } elseif {[regexp {^sg13g2_(dfr|sdf|dl[hl])} $cell]} {
        set kind registers
    } elseif {[string match sg13g2_buf_* $cell]} {
        set kind buffers
    }
    dict incr counts $unit,$kind
    dict incr counts $unit,cells
    dict set units $unit 1
}
close $netlist

set columns {cells registers buffers macros}
set summary [open $out_dir/cells_by_unit.txt w]
puts $summary [format "%-40s %9s %9s %9s %9s" unit {*}$columns]
set total {0 0 0 0}
foreach unit [lsort -dictionary [dict keys $units]] {
    set row {}
    foreach kind $columns {
        lappend row [expr {[dict exists $counts $unit,$kind] ? [dict get $counts $unit,$kind] : 0}]
    }
    puts $summary [format "%-40s %9d %9d %9d %9d" $unit {*}$row]
    set total [lmap sum $total value $row {expr {$sum + $value}}]
}
puts $summary [format "%-40s %9d %9d %9d %9d" total {*}$total]
close $summary
