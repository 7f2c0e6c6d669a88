set level $::env(FLOORPLAN_LEVEL)
foreach lef $::env(FLOORPLAN_LEFS) {
  read_lef $lef
}
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# TARGETS
set top_signal_layer Metal5                 ;# highest signal layer at both levels
set aspect 1.3333                           ;# top die width over height
set aspect_tolerance 0.005
set keepout_x {2300.0 2700.0}               ;# against the north edge
set keepout_size 400.0
set lane_channel_max 40.0
set south_strip_max 100.0                   ;# below the lanes
set corridor_min 100.0                      ;# between the keep-out and the upper lanes
set lane_utilization 52.0                   ;# percent of the core less banks and halos
set lane_utilization_tolerance 3.0
set bank_halo 20.0                          ;# on the strip side of every bank
set bank_cell RM_IHPSG13_1P_1024x64_c2_bm_bist
set kernel_cell RM_IHPSG13_1P_512x16_c2_bm_bist
set chains(moco) {{scan_in[0]} {scan_out[0]} clk {scan_in[1]} {scan_out[1]} clk {scan_in[2]} {scan_out[2]} hclk}
set chains(moco_lane) {{scan_in[0]} {scan_out[0]} clk {scan_in[1]} {scan_out[1]} clk}
set lane_scan_base 3                        ;# top scan port of lane 0, chain 0
set scan_step_max 60.0                      ;# mean distance between neighbours on a chain, um

# REPORTING
set failures 0
proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
  } else {
    puts "FAIL  $message"
    incr ::failures
  }
}

proc um {value} {
  return [expr {$value / double($::dbu)}]
}

proc overlaps {box x0 y0 x1 y1} {
  expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

proc edge_of {box} {
  set sides {}
  if {[$box xMin] <= [$::die xMin]} { lappend sides west }
  if {[$box xMax] >= [$::die xMax]} { lappend sides east }
  if {[$box yMin] <= [$::die yMin]} { lappend sides south }
  if {[$box yMax] >= [$::die yMax]} { lappend sides north }
  return $sides
}

proc layer_rank {name} {
  return [[$::tech findLayer $name] getRoutingLevel]
}

proc insts_of {pattern} {
  lmap inst [$::block getInsts] {
    if {![string match $pattern [[$inst getMaster] getName]]} continue
    set inst
  }
}

# Follows a net through buffers and inverters to the pins that it finally reaches.
proc reached_pins {net} {
  set found {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} { lappend found [list port [$bterm getName]] }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal]} { lappend queue [$out getNet] }
        }
      } else {
        lappend found [list $inst [[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    if {[llength [$net getBTerms]]} { return [[lindex [$net getBTerms] 0] getName] }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match sg13g2_slgcp_* $master]} {
        set next [[$driver findITerm CLK] getNet]
      } elseif {[regexp {^sg13g2_(buf|inv)} $master]} {
        set next [[$driver findITerm A] getNet]
      }
    }
    set net $next
  }
  return ""
}

# SCAN
set storage [lmap inst [$block getInsts] {
  if {![regexp {^sg13g2_(df|dl[hl])} [[$inst getMaster] getName]]} continue
  set inst
}]
check {[llength $storage] == 0} "every flop is a scan flop ([llength $storage] plain flops or latches[expr {[llength $storage] ? ", such as [[lindex $storage 0] getName]" : ""}])"

set scan_flops [insts_of sg13g2_sdf*]
set chained {}
set expected [expr {[llength $chains($level)] / 3}]
set complete 0
foreach {scan_in scan_out clock} $chains($level) {
  set bterm [$block findBTerm $scan_in]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set length 0
  set clocks {}
  set ending ""
  set steps 0.0
  set previous ""
  while {$net ne "NULL"} {
    set next [lmap pin [reached_pins $net] {
      lassign $pin inst mterm
      if {$inst eq "port" && $mterm eq $scan_out} {
        set ending $scan_out
        continue
      }
      if {$inst eq "port" || $mterm ne "SCD"} continue
      set inst
    }]
    if {$ending ne "" || [llength $next] != 1} break
    set flop [lindex $next 0]
    if {[dict exists $chained [$flop getId]]} break
    dict set chained [$flop getId] $scan_in
    dict set clocks [clock_of $flop] 1
    incr length
    lassign [$flop getLocation] x y
    if {$previous ne ""} {
      lassign $previous previous_x previous_y
      set steps [expr {$steps + [um [expr {abs($x - $previous_x) + abs($y - $previous_y)}]]}]
    }
    set previous [list $x $y]
    set net [[$flop findITerm Q] getNet]
  }
  set ok [expr {$ending eq $scan_out && [dict keys $clocks] eq [list $clock]}]
  check $ok "chain $scan_in to $scan_out on $clock: $length flops, clocks [dict keys $clocks], ends at [expr {$ending eq "" ? "no port" : $ending}]"
  if {$ok} { incr complete }
  set step [expr {$length > 1 ? $steps / ($length - 1) : 0.0}]
  check {$length > 1 && $step <= $scan_step_max} [format "chain %s stitched by location, mean step %.1f um (at most %.0f)" $scan_in $step $scan_step_max]
}
check {$complete == $expected} "$complete of $expected chains complete"
check {[dict size $chained] == [llength $scan_flops]} "[dict size $chained] of [llength $scan_flops] scan flops on a chain"

# ROUTING LAYERS
if {[info exists ::env(FLOORPLAN_SIGNAL_LAYERS)]} {
  set highest [lindex [split $::env(FLOORPLAN_SIGNAL_LAYERS) -] end]
  check {[layer_rank $highest] <= [layer_rank $top_signal_layer]} "flow routes signals up to $highest"
}
set high_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [layer_rank $top_signal_layer]} { lappend high_pins [$bterm getName] }
    }
  }
}
check {[llength $high_pins] == 0} "signal pins at or below $top_signal_layer ([llength $high_pins] above)"

set high_wires {}
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
set walker [odb::dbWirePathItr]
set signal_shapes {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $walker begin $wire
  while {[$walker getNextPath $path]} {
    while {[$walker getNextShape $shape]} {
      set layer [odb::dbWirePathShape_layer_get $shape]
      set rect [odb::dbWirePathShape_shape_get $shape]
      lappend signal_shapes [list [$net getName] [$layer getName] [$rect getBox]]
      if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [layer_rank $top_signal_layer]} {
        lappend high_wires [$net getName]
      }
    }
  }
}
check {[llength $high_wires] == 0} "signal wires at or below $top_signal_layer ([llength [lsort -unique $high_wires]] nets above, [llength $signal_shapes] shapes read)"

# TOP
if {$level eq "moco"} {
  set width [um [$die dx]]
  set height [um [$die dy]]
  check {abs($width / $height - $aspect) <= $aspect_tolerance * $aspect} [format "die %.2f x %.2f um at %.4f" $width $height [expr {$width / $height}]]

  # Keep-out
  lassign $keepout_x keep_x0 keep_x1
  set keep [list [expr {int($keep_x0 * $dbu)}] [expr {[$die yMax] - int($keepout_size * $dbu)}] [expr {int($keep_x1 * $dbu)}] [$die yMax]]
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [lindex $keep 0] && [$box yMin] <= [lindex $keep 1] && [$box xMax] >= [lindex $keep 2] && [$box yMax] >= [lindex $keep 3]} {
      set covered 1
    }
  }
  check $covered "placement blockage over the keep-out"
  set blocked {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMin] <= [lindex $keep 0] && [$box yMin] <= [lindex $keep 1] && [$box xMax] >= [lindex $keep 2] && [$box yMax] >= [lindex $keep 3]} {
      lappend blocked [[$box getTechLayer] getName]
    }
  }
  set open_layers [lmap layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getName] in $blocked} continue
    $layer getName
  }]
  check {[llength $open_layers] == 0} "routing blockage over the keep-out on every layer (open: $open_layers)"

  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] {*}$keep]} { lappend intruders "cell [$inst getName]" }
  }
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] {*}$keep]} { lappend intruders "row [$row getName]" }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[overlaps $box {*}$keep]} { lappend intruders "supply shape of [$net getName] on [[$box getTechLayer] getName]" }
      }
    }
  }
  foreach entry $signal_shapes {
    lassign $entry name layer box
    if {[overlaps $box {*}$keep]} { lappend intruders "wire of $name on $layer" }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[overlaps $box {*}$keep]} { lappend intruders "pin [$bterm getName]" }
      }
    }
  }
  check {[llength $intruders] == 0} "keep-out empty ([llength $intruders] objects[expr {[llength $intruders] ? ", such as [lindex $intruders 0]" : ""}])"

  # Lanes
  set lanes [lmap name [lsort -dictionary [lmap lane [insts_of moco_lane] { $lane getName }]] { $block findInst $name }]
  check {[llength $lanes] == 4} "four lanes ([llength $lanes])"
  if {[llength $lanes] == 4} {
    set boxes [lmap lane $lanes { $lane getBBox }]
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set orient_ok 1
    foreach lane $lanes box $boxes {
      set west [expr {[$box xMax] <= $middle}]
      set want [expr {$west ? "R0" : "MY"}]
      if {[$lane getOrient] ne $want} {
        set orient_ok 0
        puts "      [$lane getName] is [$lane getOrient], expected $want"
      }
    }
    check $orient_ok "west lanes R0, east lanes MY"
    set sorted_x [lsort -integer -unique [lmap box $boxes { $box xMin }]]
    set sorted_y [lsort -integer -unique [lmap box $boxes { $box yMin }]]
    check {[llength $sorted_x] == 2 && [llength $sorted_y] == 2} "lanes stand 2 x 2"
    set gaps_x {}
    set gaps_y {}
    foreach a $boxes {
      foreach b $boxes {
        if {[$a yMin] == [$b yMin] && [$b xMin] > [$a xMin]} { lappend gaps_x [um [expr {[$b xMin] - [$a xMax]}]] }
        if {[$a xMin] == [$b xMin] && [$b yMin] > [$a yMin]} { lappend gaps_y [um [expr {[$b yMin] - [$a yMax]}]] }
      }
    }
    set channel_ok [expr {[llength $gaps_x] == 2 && [llength $gaps_y] == 2}]
    foreach gap [concat $gaps_x $gaps_y] {
      if {$gap < 0 || $gap > $lane_channel_max} { set channel_ok 0 }
    }
    check $channel_ok "channels between lanes at most $lane_channel_max um (east to west $gaps_x, north to south $gaps_y)"
    set band_floor [tcl::mathfunc::max {*}[lmap box $boxes { $box yMax }]]
    set south_gap [um [expr {[tcl::mathfunc::min {*}[lmap box $boxes { $box yMin }]] - [$die yMin]}]]
    set band [um [expr {[$die yMax] - $band_floor}]]
    check {$south_gap <= $south_strip_max && $band >= $keepout_size + $corridor_min} [format "lanes in the south (south strip %.1f um, north band %.1f um)" $south_gap $band]

    # Lane scan chains go straight between the top's ports and the lanes.
    set lane_scan_ok 1
    foreach lane $lanes index {0 1 2 3} {
      foreach chain {0 1} {
        set port_in "scan_in\[[expr {$lane_scan_base + 2 * $index + $chain}]\]"
        set port_out "scan_out\[[expr {$lane_scan_base + 2 * $index + $chain}]\]"
        set reached [reached_pins [[$block findBTerm $port_in] getNet]]
        if {[list $lane "scan_in\[$chain\]"] ni $reached} { set lane_scan_ok 0 }
        set reached [reached_pins [[$lane findITerm "scan_out\[$chain\]"] getNet]]
        if {[list port $port_out] ni $reached} { set lane_scan_ok 0 }
      }
    }
    check $lane_scan_ok "lane chains reach scan_in\[3..10\] and scan_out\[3..10\]"

    # Pin sides. The north band lies above the upper lanes.
    set pin_faults {}
    foreach bterm [$block getBTerms] {
      if {[$bterm getSigType] in {POWER GROUND}} continue
      set name [$bterm getName]
      if {[regexp {^(clk|rst_n|s_axis_.*)$} $name]} {
        set want west
      } elseif {[regexp {^m_axis_out_} $name]} {
        set want east
      } else {
        set want south
      }
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          set in_band [expr {[$box yMin] >= $band_floor}]
          if {$want ni [edge_of $box] || ($want ne "south" && !$in_band)} { lappend pin_faults $name }
        }
      }
    }
    check {[llength $pin_faults] == 0} "pins on their sides ([llength $pin_faults] misplaced[expr {[llength $pin_faults] ? ": [lrange [lsort -unique $pin_faults] 0 4]" : ""}])"

    set kernel [insts_of $kernel_cell]
    check {[llength $kernel] == 1 && [[[lindex $kernel 0] getBBox] yMin] >= $band_floor} "kernel memory in the north band"
  }
}

# LANE
if {$level eq "moco_lane"} {
  set banks [insts_of $bank_cell]
  check {[llength $banks] == 4} "four banks ([llength $banks])"
  set middle [expr {([$core yMin] + [$core yMax]) / 2}]
  set orient_ok 1
  set strip_floor [$core yMin]
  set strip_ceiling [$core yMax]
  set halos {}
  set halo [expr {int($bank_halo * $dbu)}]
  foreach bank $banks {
    set box [$bank getBBox]
    if {[$box yMin] >= $middle} {
      set want R0
      set strip_ceiling [expr {min($strip_ceiling, [$box yMin])}]
      lappend halos [list [$box xMin] [expr {[$box yMin] - $halo}] [$box xMax] [$box yMin]]
    } else {
      set want MX
      set strip_floor [expr {max($strip_floor, [$box yMax])}]
      lappend halos [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $halo}]]
    }
    if {[$bank getOrient] ne $want} {
      set orient_ok 0
      puts "      [$bank getName] is [$bank getOrient], expected $want"
    }
  }
  check $orient_ok "upper banks R0, lower banks MX"

  # Utilization by the specification's definition. Macros and halos are taken out as a union, clipped to the core.
  set cut {}
  foreach bank $banks {
    set box [$bank getBBox]
    lappend cut [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set cut [concat $cut $halos]
  set xs [lsort -integer -unique [concat [$core xMin] [$core xMax] {*}[lmap r $cut { list [lindex $r 0] [lindex $r 2] }]]]
  set ys [lsort -integer -unique [concat [$core yMin] [$core yMax] {*}[lmap r $cut { list [lindex $r 1] [lindex $r 3] }]]]
  set taken 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x0 [lindex $xs $i]
    set x1 [lindex $xs [expr {$i + 1}]]
    if {$x0 < [$core xMin] || $x1 > [$core xMax]} continue
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y0 [lindex $ys $j]
      set y1 [lindex $ys [expr {$j + 1}]]
      if {$y0 < [$core yMin] || $y1 > [$core yMax]} continue
      foreach r $cut {
        lassign $r rx0 ry0 rx1 ry1
        if {$x0 >= $rx0 && $x1 <= $rx1 && $y0 >= $ry0 && $y1 <= $ry1} {
          set taken [expr {$taken + double($x1 - $x0) * ($y1 - $y0)}]
          break
        }
      }
    }
  }
  set placeable [expr {[$core dx] * double([$core dy]) - $taken}]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^sg13g2_(fill|decap)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
  }
  set utilization [expr {100.0 * $cell_area / $placeable}]
  check {abs($utilization - $lane_utilization) <= $lane_utilization_tolerance} [format "lane utilization %.2f%% (%.0f um2 of cells in %.0f um2), target %.0f%% +- %.0f" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$placeable / $dbu / $dbu}] $lane_utilization $lane_utilization_tolerance]

  set pin_faults {}
  set supply_faults {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$bterm getSigType] in {POWER GROUND}} {
          if {[[$box getTechLayer] getName] ne "TopMetal1"} { lappend supply_faults [$bterm getName] }
        } elseif {"west" ni [edge_of $box] || [$box yMin] < $strip_floor || [$box yMax] > $strip_ceiling} {
          lappend pin_faults [$bterm getName]
        }
      }
    }
  }
  check {[llength $pin_faults] == 0} "signal pins on the west edge beside the strip ([llength $pin_faults] misplaced[expr {[llength $pin_faults] ? ": [lrange [lsort -unique $pin_faults] 0 4]" : ""}])"
  check {[llength $supply_faults] == 0} "supply pins on TopMetal1"
}

if {$failures} {
  puts "FLOORPLAN CHECK FAILED: $failures"
  exit 1
}
puts "FLOORPLAN CHECK PASSED"
exit 0
