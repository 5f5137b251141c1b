source flow/settings.tcl

read_cell_abstracts
read_def $::env(DEF)

# cells, macros and pins over the die alone, with the supply straps hidden
set die [[ord::get_db_block] getDieArea]
set units [[ord::get_db_block] getDbUnitsPerMicron]
save_image -width $::env(WIDTH) \
  -area [list 0 0 [expr {[$die xMax] / double($units)}] [expr {[$die yMax] / double($units)}]] \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
