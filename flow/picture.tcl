source $::env(FLOW_DIR)/kit.tcl
read_kit_lef
read_def $::env(INPUT)

# The supply straps cover the cells at this scale, so only cells, banks and pins are drawn.
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULT)
