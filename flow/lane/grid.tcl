source $::env(FLOW_DIR)/kit.tcl
read_kit_liberty slow
read_db $::env(INPUT)

# SUPPLY NETS
# The banks' periphery (VDD!) and array (VDDARRAY!) supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# LANE GRID
# Metal1 rails join TopMetal1 by stacked vias in the strip. Metal5 straps run east to west
# over the banks and the strip, and the TopMetal1 straps over the whole lane are its pins.
# The Metal5 straps are centred between two rails and kept to 1.2 um. Wider, or laid on a
# rail, they crowd the Metal5 landing of that rail's vias to TopMetal1, and the rail is cut off.
define_pdn_grid -name lane -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid lane -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid lane -layer Metal5 -width 1.2 -spacing 13.92 -pitch 30.24 -offset 8.85
add_pdn_stripe -grid lane -layer TopMetal1 -width 5.0 -spacing 15.0 -pitch 40.0 -offset 10.0
add_pdn_connect -grid lane -layers {Metal1 TopMetal1}
add_pdn_connect -grid lane -layers {Metal5 TopMetal1}

# BANK GRID
# The banks' supply pins run north to south on Metal4 and meet the Metal5 straps, which
# must pass over the 38.8 um periphery band that carries the only VDD! pins there.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_1024x64_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid banks -layers {Metal4 Metal5}

pdngen

write_db $::env(RESULT)
