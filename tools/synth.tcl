lassign $argv top resets netlist sdc stages threads
set sources [lrange $argv 6 end]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $threads

# LIBRARIES
# The slow corner comes first because it sets the units. Macros are read last.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x16_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_1P_512x16_c2_bm_bist.lef

# HARDENED BLOCKS
# A hardened block is read from its abstract views and kept as a black box.
set blackboxes {}
if {[info exists ::env(SYNTH_BLACKBOXES)] && $::env(SYNTH_BLACKBOXES) ne ""} {
  set blackboxes $::env(SYNTH_BLACKBOXES)
  read_liberty $::env(SYNTH_LIBERTY)
  read_lef $::env(SYNTH_LEF)
}

# CELLS
# Scan flops are left to the scan step, which swaps every flop after the floorplan.
# Clock gates come only from the clock_gate wrapper.
set_dont_use {sg13g2_sdfrbp_* sg13g2_sdfrbpq_* sg13g2_sdfbbp_* sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}
set_tie_cells -low {sg13g2_tielo L_LO} -high {sg13g2_tiehi L_HI}

# REGISTERS
# Registers keep their names and values so that the sign-off RTL check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs $resets

# HIERARCHY
# Modules stay in the netlist so that cells can be counted per module. Logic is still
# optimised across their borders.
set_keep_hierarchy -all -across

# DESIGN
set box_options {}
foreach box $blackboxes {
  lappend box_options -blackbox $box
}
read_rtl -top $top {*}$box_options {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay even where an enable looks constant.
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

synthesize -effort high -stages $stages
report_results
report_cell_usage
report_design_area
report_checks -path_count 5
write_netlist $netlist
