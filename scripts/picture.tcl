source flow/settings.tcl

read_lef $tech_lef
foreach lef $lef_files {
  read_lef $lef
}
read_def $::env(DEF)

# cells, macros and pins, with the supply straps hidden
save_image -width $::env(WIDTH) \
  -display_option {Layers/TopMetal1 false} \
  -display_option {Layers/Metal5 false} \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE)
