source $::env(FLOW_DIR)/kit.tcl
read_kit_liberty slow
read_liberty $::env(LANE_LIB)
read_db $::env(INPUT)

set block [ord::get_db_block]
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]

# The keep-out is the placement blockage that the floorplan put against the north edge.
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {[$box yMax] == [[$block getDieArea] yMax]} {
    set keep_x0 [expr {[$box xMin] / double($dbu)}]
    set keep_x1 [expr {[$box xMax] / double($dbu)}]
    set keep_y0 [expr {[$box yMin] / double($dbu)}]
  }
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# TopMetal2 runs east to west across the die and the lanes, and TopMetal1 north to south over the top's own area.
# Both are cut by the keep-out blockage. The pairs next to it run on past it and form its ring, which is checked below.
define_pdn_grid -name top -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid top -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -pitch 100.0 -offset 20.0
# TopMetal2 pairs are kept close so that the first one fits the south strip, whose rows the lanes cut off from any
# other strap.
add_pdn_stripe -grid top -layer TopMetal2 -width 10.0 -pitch 100.0 -spacing 10.0 -offset 5.0

# Denser TopMetal1 beside the keep-out, where the Farrow and rotator multipliers sit. The extra pairs fall halfway
# between the regular ones, which halves the strap pitch there.
set dense_west [expr {floor(($keep_x0 - 400.0 - $core_x0) / 100.0) * 100.0 + 45.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -pitch 100.0 -offset $dense_west -number_of_straps 4
set dense_east [expr {floor(($keep_x1 - $core_x0) / 100.0) * 100.0 + 45.0}]
add_pdn_stripe -grid top -layer TopMetal1 -width 6.0 -pitch 100.0 -offset $dense_east -number_of_straps 3

# Side strips and the channel between the lane columns. The lanes' TopMetal1 pins start above the south strip and end
# below the north band, so the taps reach the lanes and the middle of the die only through TopMetal1 in the side strips
# and the channel. Each strip gets wide straps halfway between the regular ones, kept 12 um from the lanes, and the
# channel gets a wide pair over the middle taps.
set lane_x0 {}
set lane_x1 {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "moco_lane"} continue
  lappend lane_x0 [expr {[[$inst getBBox] xMin] / double($dbu)}]
  lappend lane_x1 [expr {[[$inst getBBox] xMax] / double($dbu)}]
}
set lane_x0 [lsort -real -unique $lane_x0]
set lane_x1 [lsort -real -unique $lane_x1]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set spines {}
set net VSS
for {set center [expr {$core_x0 + 45.0}]} {$center < $core_x1} {set center [expr {$center + 50.0}]} {
  set width 16.0
  set west_clear [expr {$center + $width / 2.0 + 12.0 <= [lindex $lane_x0 0]}]
  set east_clear [expr {$center - $width / 2.0 - 12.0 >= [lindex $lane_x1 end] && $center + $width / 2.0 <= $core_x1 - 2.0}]
  if {$west_clear || $east_clear} {
    lappend spines $net $center $width
  }
  set net [expr {$net eq "VDD" ? "VSS" : "VDD"}]
}
set channel_center [expr {([lindex $lane_x1 0] + [lindex $lane_x0 end]) / 2.0}]
lappend spines VDD [expr {$channel_center - 10.0}] 14.0 VSS [expr {$channel_center + 10.0}] 14.0
foreach {net center width} $spines {
  add_pdn_stripe -grid top -layer TopMetal1 -nets $net -width $width -pitch 100.0 \
    -offset [expr {$center - $width / 2.0 - $core_x0}] -number_of_straps 1
  puts [format "spine %s at %.1f um, %.1f um wide" $net $center $width]
}

add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# LANES
# The lanes bring their supply up on TopMetal1 pins, which the top's TopMetal2 straps reach through via arrays.
define_pdn_grid -name lanes -macro -cells moco_lane -grid_over_pg_pins
add_pdn_connect -grid lanes -layers {TopMetal1 TopMetal2}

# KERNEL MEMORY
# The memory's supply pins run north to south on Metal4, so Metal5 straps cross them and rise to TopMetal1.
define_pdn_grid -name kernel -macro -cells RM_IHPSG13_1P_512x16_c2_bm_bist -halo 2.0
add_pdn_stripe -grid kernel -layer Metal5 -width 4.0 -pitch 30.0 -offset 8.0
add_pdn_connect -grid kernel -layers {Metal4 Metal5}
add_pdn_connect -grid kernel -layers {Metal5 TopMetal1}

pdngen

# KEEP-OUT RING
# Every strap that the keep-out cuts must end on a crossing strap of its own net. So each side of the keep-out needs
# a strap of both nets within 100 um that runs the whole length of that side and on past its corners.
proc framing_strap {net layer along_lo along_hi across_lo across_hi} {
  foreach swire [[$::block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne $layer} continue
      if {$layer eq "TopMetal2"} {
        lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] lo hi side_lo side_hi
      } else {
        lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] lo hi side_lo side_hi
      }
      if {$lo <= $along_lo && $hi >= $along_hi && $side_lo >= $across_lo && $side_hi <= $across_hi} {
        return 1
      }
    }
  }
  return 0
}
set reach [expr {100 * $dbu}]
lassign [list [expr {int($keep_x0 * $dbu)}] [expr {int($keep_y0 * $dbu)}] [expr {int($keep_x1 * $dbu)}]] x0 y0 x1
set north [expr {[$core yMax] - 10 * $dbu}]
foreach net {VDD VSS} {
  set sides [list \
    south [framing_strap $net TopMetal2 [expr {$x0 - $reach}] [expr {$x1 + $reach}] [expr {$y0 - $reach}] $y0] \
    west [framing_strap $net TopMetal1 [expr {$y0 - $reach}] $north [expr {$x0 - $reach}] $x0] \
    east [framing_strap $net TopMetal1 [expr {$y0 - $reach}] $north $x1 [expr {$x1 + $reach}]]]
  dict for {side found} $sides {
    if {!$found} {
      error "no $net strap frames the keep-out on its $side side"
    }
  }
}

write_db $::env(RESULT)
