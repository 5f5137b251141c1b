# buffer_ports passes over ports that the functional constraints leave without
# a path, such as the scan inputs, and setup repair may take port buffers out
# again, while every port that switches needs one
proc buffer_bare_ports {} {
  set added 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $::clock_ports} {
      continue
    }
    set bare 0
    foreach iterm [$net getITerms] {
      if {![string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
        set bare 1
      }
    }
    if {$bare} {
      insert_buffer -net [$net getName] -buffer_cell $::port_buffer_cell \
        -buffer_name port_buffer -net_name port_net
      incr added
    }
  }
  puts "port buffers added: $added"
}
