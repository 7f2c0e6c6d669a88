# Repair sees the slow corner for setup and the fast one for hold. Views and sign-off time one
# corner a session.
define_corners slow fast
foreach corner {slow fast} {
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
  foreach sram $sram_cells {
    read_liberty -corner $corner $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
  }
}
