source $::env(FLOW_DIR)/kit.tcl
read_kit_lef
read_kit_liberty slow
read_verilog $::env(NETLIST)
link_design moco_lane
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# BANKS
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend banks [list [$inst getName] $inst]
  }
}
set banks [lmap pair [lsort -index 0 $banks] {lindex $pair 1}]
if {[llength $banks] != 4} {
  error "expected four ping-ring banks, found [llength $banks]"
}
set bank_master [[lindex $banks 0] getMaster]
set bank_w [expr {[$bank_master getWidth] / double($dbu)}]
set bank_h [expr {[$bank_master getHeight] / double($dbu)}]

# CELL AREA
# The area that placement will hold is the synthesized cells, each flop as its scan twin,
# and an allowance of 13%: about 6% from design repair in placement, and the rest for the
# clock tree and the hold buffers in front of the banks' data and address pins.
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[dict exists $scan_twin $name]} {
    set master [[ord::get_db] findMaster [dict get $scan_twin $name]]
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
set tree_and_repair 0.13

# OUTLINE
# The outline is frozen at RTL freeze and is part of the hand-off (specification,
# Frozen outline): these are its figures, not derived here. Two banks stand side by side
# in each row with a 10 um gap. The standard-cell strip runs the full core width between
# the rows, inside a 20 um halo on each side.
set site_w 0.48
set row_h 3.78
set halo 20.0
set bank_gap 10.0
set core_x0 4.80
set core_y0 7.56
set core_w 1579.20
set core_h 997.92
set die_w 1588.80
set die_h 1013.04
set core_x1 [expr {$core_x0 + $core_w}]
set core_y1 [expr {$core_y0 + $core_h}]
set banks_w [expr {ceil((2 * $bank_w + $bank_gap) / $site_w) * $site_w}]
if {abs($banks_w - $core_w) > 0.001} {
  error [format "two banks of %.2f um and the %.2f um gap need a core %.2f um wide, not the frozen %.2f um" \
    $bank_w $bank_gap $banks_w $core_w]
}

# UTILIZATION
# The cells must still fit the frozen core at the specification's 52%, within the floorplan
# check's bound of 3 points. Past it the floorplan stops, because the outline must not
# follow synthesis.
set target_utilization 52.0
set utilization_tolerance 3.0
set core_area [expr {$core_w * $core_h}]
set bank_area [expr {4 * $bank_w * $bank_h}]
set halo_area [expr {2 * $core_w * $halo}]
set free_area [expr {$core_area - $bank_area - $halo_area - 2 * $bank_gap * $bank_h}]
set planned_area [expr {$cell_area * (1 + $tree_and_repair)}]
set planned_utilization [expr {100 * $planned_area / $free_area}]
if {abs($planned_utilization - $target_utilization) > $utilization_tolerance} {
  error [format "planned utilization %.1f%% (cell area with scan flops %.0f um2, with tree and repair %.0f um2, in %.0f um2 placeable) is outside %.0f%% +- %.0f of the frozen lane core %.2f x %.2f um at (%.2f, %.2f), die %.2f x %.2f um" \
    $planned_utilization $cell_area $planned_area $free_area $target_utilization $utilization_tolerance \
    $core_w $core_h $core_x0 $core_y0 $die_w $die_h]
}

initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]

# TRACKS
# Metal1 to Metal5 follow the cells' 0.48 um site and 0.42 um pin grid.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# BANK PLACEMENT
# The macros' pins are on their south edge, so the upper row stays R0 and the lower row is
# mirrored (MX) to face the strip.
set lower_y $core_y0
set upper_y [expr {$core_y1 - $bank_h}]
set east_x [expr {$core_x1 - $bank_w}]
set places [list \
  [list $core_x0 $lower_y MX] [list $core_x0 $upper_y R0] \
  [list $east_x $lower_y MX] [list $east_x $upper_y R0]]
foreach inst $banks place $places {
  lassign $place x y orientation
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# HALOS AND BLOCKAGES
set strip_y0 [expr {$lower_y + $bank_h}]
set strip_y1 $upper_y
proc block_placement {x0 y0 x1 y1} {
  set dbu [[ord::get_db_block] getDefUnits]
  odb::dbBlockage_create [ord::get_db_block] \
    [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
}
block_placement $core_x0 $strip_y0 $core_x1 [expr {$strip_y0 + $halo}]
block_placement $core_x0 [expr {$strip_y1 - $halo}] $core_x1 $strip_y1
block_placement [expr {$core_x0 + $bank_w}] $core_y0 $east_x $strip_y0
block_placement [expr {$core_x0 + $bank_w}] $strip_y1 $east_x $core_y1
cut_rows -halo_width_x $bank_gap -halo_width_y $halo

# PINS
# Every signal pin is on the west edge, beside the rows of the strip.
set west_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lappend west_pins [$bterm getName]
}
set pin_y0 [expr {$core_y0 + ceil(($strip_y0 + $halo - $core_y0) / $row_h) * $row_h + 2 * 0.42}]
set pin_y1 [expr {$core_y0 + floor(($strip_y1 - $halo - $core_y0) / $row_h) * $row_h - 2 * 0.42}]
set_io_pin_constraint -pin_names $west_pins -region left:$pin_y0-$pin_y1
place_pins -hor_layers Metal3 -ver_layers Metal2

# REPORT
set report [open $::env(REPORTS)/floorplan.txt w]
puts $report [format "cell area, scan flops      %10.0f um2" $cell_area]
puts $report [format "planned with tree, repair  %10.0f um2" $planned_area]
puts $report [format "core                       %8.2f x %.2f um" $core_w $core_h]
puts $report [format "die                        %8.2f x %.2f um" $die_w $die_h]
puts $report [format "strip                      %8.2f um high" [expr {$strip_y1 - $strip_y0 - 2 * $halo}]]
puts $report [format "placeable area             %10.0f um2" $free_area]
puts $report [format "planned utilization        %10.1f %%" $planned_utilization]
close $report

write_db $::env(RESULT)
