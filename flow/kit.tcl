# Cell views come from the flow's IHP platform, which sign-off reads too. Its technology
# LEF names the TopMetal via rules differently from the kit's, and a DEF that uses the kit's
# names can't be read against it. SRAM views come from the kit, whose Liberty gives the
# read data pins a capacitance limit in the library's units.
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set sram_cells {RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist}

# The SRAMs' fast view is characterised at -55 C, the cells' at -40 C.
set cell_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
set sram_corners {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

# Scan twins of the flops that synthesis may use
set scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}

proc read_kit_lef {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach sram $::sram_cells {
    read_lef $::kit/sg13g2_sram/lef/$sram.lef
  }
}

proc read_kit_liberty {corner} {
  read_liberty $::platform/lib/sg13g2_stdcell_[dict get $::cell_corners $corner].lib
  foreach sram $::sram_cells {
    read_liberty $::kit/sg13g2_sram/lib/${sram}_[dict get $::sram_corners $corner].lib
  }
}
