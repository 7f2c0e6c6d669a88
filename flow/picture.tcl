source $::env(FLOW_DIR)/kit.tcl
read_kit_lef
read_def $::env(INPUT)

gui::set_display_controls "Layers/*" visible false
foreach layer {Metal1 Metal5 TopMetal1} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Misc/Instances/*" visible true
save_image -resolution $::env(RESOLUTION) $::env(RESULT)
