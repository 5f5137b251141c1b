source [file dirname [info script]]/settings.tcl
set_thread_count $::env(THREADS)

set view $::env(VIEW)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)

read_cell_abstracts

# A timing model is written with its own corner alone. With both corners loaded, the model
# takes the slow clock-to-output into the fast view too, which hides hold misses at the chip.
if {$view eq "model"} {
  set corners [list $::env(CORNER)]
} else {
  set corners {slow fast}
}
if {$view ne "abstract"} {
  read_corner_libraries $corners
}
read_db $results_dir/final.odb
set physical_types {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}

switch $view {
  abstract {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

    # netlist without physical-only cells
    set physical_masters {}
    foreach lib [[ord::get_db] getLibs] {
      foreach master [$lib getMasters] {
        if {[$master getType] in $physical_types} {
          lappend physical_masters [$master getName]
        }
      }
    }
    puts "physical-only masters: [lsort $physical_masters]"
    write_verilog -remove_cells $physical_masters $views_dir/$design.v
  }

  parasitics {
    # Antenna diodes are left out of the netlist, so they leave the parasitics too. Their wires stay,
    # and only their pin capacitance is lost.
    set diodes 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] getType] ni $physical_types} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          odb::dbInst_destroy $inst
          incr diodes
          break
        }
      }
    }
    puts "views: $diodes physical-only cells on signal nets left out of the parasitics"

    # The platform's rules hold one process corner, which the flow's final stage reads at both
    # corners, so both files hold the same extraction.
    source [file dirname [info script]]/rc.tcl
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    foreach corner $corners {
      write_spef $views_dir/${design}_$corner.spef
    }
  }

  constraints {
    set mode $::env(MODE)
    set mode_sdc $::env(MODE_SDC)
    source [file dirname [info script]]/rc.tcl
    foreach corner $corners {
      read_spef -corner $corner $views_dir/${design}_$corner.spef
    }
    set ::clock_tree_built 1
    read_sdc $mode_sdc
    set_propagated_clock [all_clocks]

    # slack of the routed database with the committed constraints
    set stream [open $work_dir/routed_$mode.rpt w]
    foreach corner $corners {
      puts $stream [format "worst slack max %s %.4f" $corner [worst_slack -max -corner $corner]]
      puts $stream [format "worst slack min %s %.4f" $corner [worst_slack -min -corner $corner]]
    }
    close $stream

    # Each port budget's reference becomes the register clock pin that the constraints chose on
    # this layout, and the helper's script is left out, so the file reads without it.
    set stream [open $mode_sdc]
    set lines [split [read -nonewline $stream] \n]
    close $stream
    set resolved {}
    foreach line $lines {
      if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
        lappend resolved "# the clocks are propagated through the routed trees"
        lappend resolved "set_propagated_clock \[all_clocks\]"
      } elseif {[regexp {^\s*source\s} $line]} {
        puts "views: $mode_sdc sources a file that the views do not hold: $line"
        exit 1
      } elseif {[regexp {^(\s*)set\s+(\S+)\s+\[at_mean_arrival\s+(\S+)\]\s*$} $line -> indent name clock]} {
        lassign [at_mean_arrival $clock] - - option pin
        if {$option ne "-reference_pin"} {
          puts "views: the budgets of $clock have no reference pin on this layout"
          exit 1
        }
        set pin_name [get_full_name $pin]
        puts "views: $mode $clock budgets from $pin_name"
        lappend resolved "${indent}# the register nearest the mean arrival of $clock on the routed tree"
        lappend resolved "${indent}set $name \[list -clock $clock -reference_pin \[get_pins {$pin_name}\]\]"
      } elseif {[regexp {mean_arrival|mean_clock_arrival} $line]} {
        puts "views: $mode_sdc uses the helper in a form that is not resolved: $line"
        exit 1
      } else {
        lappend resolved $line
      }
    }
    set stream [open $views_dir/${design}_$mode.sdc w]
    puts $stream [join $resolved \n]
    close $stream
  }

  model {
    set corner $::env(CORNER)
    source [file dirname [info script]]/rc.tcl
    read_spef -corner $corner $views_dir/${design}_$corner.spef
    read_sdc $::env(MODEL_SDC)
    report_worst_slack -max -digits 4
    report_worst_slack -min -digits 4
    write_timing_model -corner $corner -library_name ${design}_$corner -cell_name $design \
      $views_dir/${design}_$corner.lib
  }

  default {
    puts "views: no view $view"
    exit 1
  }
}
