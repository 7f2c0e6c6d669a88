source $::env(FLOW_DIR)/kit.tcl
read_kit_lef
read_lef $::env(LANE_LEF)
read_kit_liberty slow
read_liberty $::env(LANE_LIB)
read_verilog $::env(NETLIST)
link_design moco
read_sdc $::env(SDC)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {int(round($value * $::dbu))}] }

# DIE
# The die is frozen at RTL freeze and is part of the hand-off (specification, Frozen outline), as are the
# side strips and the north band, which hold the lanes at their place. These are its figures, not derived here. The
# lane's LEF must be the frozen lane die, and the strips and the band that follow from it must be the frozen ones;
# otherwise the floorplan stops.
set die_w 3575.04
set die_h 2683.80
set side_strip 178.56
set band 557.72
set frozen_lane_w 1588.80
set frozen_lane_h 1013.04
set channel 40.0
set south_strip 60.0
set site_w 0.48
set row_h 3.78
set lane_master [[ord::get_db] findMaster moco_lane]
set lane_w [expr {[$lane_master getWidth] / double($dbu)}]
set lane_h [expr {[$lane_master getHeight] / double($dbu)}]
if {[$lane_master getWidth] != [um $frozen_lane_w] || [$lane_master getHeight] != [um $frozen_lane_h]} {
  error [format "the lane LEF is %.2f x %.2f um, not the frozen lane die %.2f x %.2f um of the top die %.2f x %.2f um" \
    $lane_w $lane_h $frozen_lane_w $frozen_lane_h $die_w $die_h]
}
set lane_band [expr {$die_h - $south_strip - 2 * $lane_h - $channel}]
set lane_strip [expr {floor(($die_w - 2 * $lane_w - $channel) / 2.0 / $site_w) * $site_w}]
if {[um $lane_band] != [um $band] || [um $lane_strip] != [um $side_strip]} {
  error [format "the lanes leave a north band of %.2f um and side strips of %.2f um in the die %.2f x %.2f um, not the frozen %.2f and %.2f um" \
    $lane_band $lane_strip $die_w $die_h $band $side_strip]
}
puts [format "die %.2f x %.2f um, north band %.2f um, side strips %.2f um" $die_w $die_h $band $side_strip]

# The keep-out is fixed in die coordinates by the chip's monitor, not derived from the lanes.
set keepout [list 2300.0 [expr {$die_h - 400.0}] 2700.0 $die_h]

set margin [expr {4 * $row_h}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_w $die_h] \
  -core_area [list [expr {20 * $site_w}] $margin [expr {$die_w - 20 * $site_w}] [expr {$die_h - $margin}]]

# TRACKS
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# LANES
# Lanes stand 2 x 2 in the south. Even lanes take the west column and odd lanes the east one, mirrored so that
# their pins face the east strip. Lanes 0 and 1 sit next to the north band, which feeds them.
set lanes [lmap name [lsort -dictionary [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "moco_lane"} continue
  $inst getName
}]] { $block findInst $name }]
if {[llength $lanes] != 4} {
  error "expected four lanes, found [llength $lanes]"
}
set west_x $side_strip
set east_x [expr {floor(($west_x + $lane_w + $channel) / $site_w) * $site_w}]
set lower_y [expr {ceil($south_strip / $row_h) * $row_h}]
set upper_y [expr {floor(($lower_y + $lane_h + $channel) / $row_h) * $row_h}]
foreach inst $lanes index {0 1 2 3} {
  set x [expr {$index % 2 ? $east_x : $west_x}]
  set y [expr {$index < 2 ? $upper_y : $lower_y}]
  set orient [expr {$index % 2 ? "MY" : "R0"}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# The channels between the lanes are kept for wires. The channel between the lane columns is a hard blockage, because
# a cell there can be reached only along it and repair had crowded its mouth into the north band with buffers and
# flops. The channel between the lane rows carries the test and reset controls from the west strip to the east one,
# which need repeaters over its 3.2 mm, so there a soft blockage keeps the placer's cells out and lets repair in.
set west_box [[lindex $lanes 0] getBBox]
set east_box [[lindex $lanes 1] getBBox]
set lower_box [[lindex $lanes 2] getBBox]
odb::dbBlockage_create $block [$west_box xMax] [$lower_box yMin] [$east_box xMin] [$west_box yMax]
[odb::dbBlockage_create $block [$west_box xMin] [$lower_box yMax] [$east_box xMax] [$west_box yMin]] setSoft

# KERNEL MEMORY
# The kernel memory stands against the north edge, midway between the input pins and the keep-out, where the regrid
# controller sits. Its pins are on its south edge and face the band.
set kernel [lindex [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "RM_IHPSG13_1P_512x16_c2_bm_bist"} continue
  set inst
}] 0]
set kernel_master [$kernel getMaster]
set kernel_w [expr {[$kernel_master getWidth] / double($dbu)}]
set kernel_h [expr {[$kernel_master getHeight] / double($dbu)}]
set kernel_x [expr {round(([lindex $keepout 0] / 2.0 - $kernel_w / 2.0) / $site_w) * $site_w}]
set kernel_y [expr {floor(($die_h - $margin - $kernel_h) / $row_h) * $row_h}]
place_macro -macro_name [$kernel getName] -location [list $kernel_x $kernel_y] -orientation R0 -exact
$kernel setPlacementStatus FIRM

# KEEP-OUT
lassign $keepout keep_x0 keep_y0 keep_x1 keep_y1
odb::dbBlockage_create $block [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]
foreach layer [$tech getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} continue
  if {[$layer getName] in {GatPoly Cont}} continue
  odb::dbObstruction_create $block $layer [um $keep_x0] [um $keep_y0] [um $keep_x1] [um $keep_y1]
}

# ROWS
# Rows are cut around the macros and taken out of the keep-out, so that no filler or decap can land there later.
cut_rows -halo_width_x 2.0 -halo_width_y 2.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] <= [um $keep_x0] || [$box xMin] >= [um $keep_x1] || [$box yMax] <= [um $keep_y0]} continue
  set site [$row getSite]
  set site_dbu [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  set west_sites [expr {([um $keep_x0] - [$box xMin]) / $site_dbu}]
  set east_start [expr {[$box xMin] + int(ceil(([um $keep_x1] - [$box xMin]) / double($site_dbu))) * $site_dbu}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_dbu}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_dbu
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $site_dbu
  }
}

# PINS
# Stream inputs, the core clock and reset enter on the west edge and the output stream leaves on the east edge, both
# inside the north band. AHB-Lite, its clock and reset, test and BIST pins sit on the south edge.
set band_pins [list [expr {$die_h - $band + 20.0}] [expr {$die_h - 20.0}]]
set west_pins [get_ports {clk rst_n s_axis_*}]
set east_pins [get_ports m_axis_out_*]
set south_pins [get_ports {h* test_mode scan_en scan_in* scan_out* bist_*}]
set_io_pin_constraint -pin_names $west_pins -region left:[join $band_pins -]
set_io_pin_constraint -pin_names $east_pins -region right:[join $band_pins -]

# A lane's chains leave the block on the scan outputs numbered as the scan inputs that feed them. Both stand on the
# south edge below the lane column's pin edge, since the lane's scan outputs are timed against the 5 ns budget of
# the other pins in every mode. The outputs are still tied low here and are joined to the lanes at placement.
set lane_scan_pins [dict create]
foreach inst $lanes {
  set box [$inst getBBox]
  set pin_x [expr {([$inst getOrient] eq "MY" ? [$box xMax] : [$box xMin]) / double($dbu)}]
  set x0 [expr {max(20.0, $pin_x - 150.0)}]
  set x1 [expr {min($die_w - 20.0, $pin_x + 150.0)}]
  foreach chain {0 1} {
    set net [[$inst findITerm "scan_in\[$chain\]"] getNet]
    set bterms [$net getBTerms]
    if {[llength $bterms] != 1} {
      error "[$inst getName]/scan_in\[$chain\] is not driven straight from a port"
    }
    regexp {\[([0-9]+)\]} [[lindex $bterms 0] getName] -> index
    dict lappend lane_scan_pins [format "%.2f-%.2f" $x0 $x1] "scan_in\[$index\]" "scan_out\[$index\]"
  }
}
dict for {span names} $lane_scan_pins {
  set_io_pin_constraint -pin_names [get_ports $names] -region bottom:$span
}
set lane_scan_names [concat {*}[dict values $lane_scan_pins]]
set_io_pin_constraint -pin_names [lmap port $south_pins {
  if {[get_full_name $port] in $lane_scan_names} continue
  set port
}] -region bottom:*
place_pins -hor_layers Metal3 -ver_layers Metal4 -corner_avoidance 20 -min_distance 2 -min_distance_in_tracks

write_db $::env(RESULT)
