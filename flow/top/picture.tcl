source $::env(FLOW_DIR)/kit.tcl
read_kit_lef
read_lef $::env(LANE_LEF)
read_def $::env(INPUT)

# The grid hides the top's cells at die scale, so only cells, macros, blockages and pins are drawn.
save_image -resolution $::env(RESOLUTION) \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(RESULT)
