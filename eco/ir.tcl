source $::env(FLOW_DIR)/kit.tcl
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# EXTRA TOPMETAL2
# The routed grid carries TopMetal2 pairs every 100 um. A second set of pairs halfway between them doubles the east to
# west straps over the lanes and the side strips, and each new strap lands on the lanes' TopMetal1 pins and on the
# top's TopMetal1 straps wherever it crosses them. Only TopMetal2 and the vias under it change, so no signal wire moves.
define_pdn_grid -name eco -voltage_domains CORE
add_pdn_stripe -grid eco -layer TopMetal2 -width 10.0 -pitch 100.0 -spacing 10.0 -offset 55.0
add_pdn_connect -grid eco -layers {TopMetal1 TopMetal2}
define_pdn_grid -name eco_lanes -macro -cells moco_lane -grid_over_pg_pins
add_pdn_connect -grid eco_lanes -layers {TopMetal1 TopMetal2}
pdngen

write_db $::env(RESULT).odb
write_def $::env(RESULT).def
