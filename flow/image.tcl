source flow/config.tcl
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $::env(IMAGE_DEF)

# Supply straps and rails would hide the cells, so only signal pins, macros and cells are drawn.
save_image -resolution $::env(IMAGE_RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Layers/met4 false} -display_option {Layers/met5 false} \
  $::env(IMAGE_FILE)
