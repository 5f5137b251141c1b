source flow/settings.tcl

read_cell_abstracts
read_db $::env(SCAN_DB)
write_verilog $::env(SCAN_NETLIST)

# cell models for the simulator: behaviour of the standard cells, empty SRAM macros
set script [open $::env(SCAN_CELLS_SCRIPT) w]
foreach lib $slow_lib_files {
  if {[string match *sg13g2_sram* $lib]} {
    puts $script "read_liberty -lib $lib"
  } else {
    puts $script "read_liberty -ignore_miss_func $lib"
  }
}
puts $script "write_verilog -noattr $::env(SCAN_CELLS)"
puts $script "write_verilog -noattr -blackboxes $::env(SCAN_MACROS)"
close $script
