source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/wire_cap.tcl

set step $::env(VIEWS_STEP)
set level $::env(VIEWS_LEVEL)
set corner $::env(VIEWS_CORNER)
# A view from another corner, or one that lacks the level's clock tree, moves port slacks by hundreds of ps. The
# view's tables are interpolated, which moves them by a few ps.
set tolerance_ns 0.010

# Worst slack of the paths that start at an input or end at an output, or none. A slack against a set_max_delay
# bound is marked, since a Liberty view can only turn the bound into a check against the clock.
proc port_slack {side port delay} {
  set ends [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return none
  }
  set worst [lindex [lsort -real -index 0 [lmap end $ends {list [get_property $end slack] [$end is_path_delay]}]] 0]
  set slack [format %.4f [lindex $worst 0]]
  if {[lindex $worst 1]} {
    return bound:$slack
  }
  return $slack
}

proc port_slacks {} {
  set slacks {}
  foreach port [all_inputs -no_clocks] {
    foreach delay {min max} {
      dict set slacks [list [get_full_name $port] $delay] [port_slack -from $port $delay]
    }
  }
  foreach port [all_outputs] {
    foreach delay {min max} {
      dict set slacks [list [get_full_name $port] $delay] [port_slack -to $port $delay]
    }
  }
  return $slacks
}

# The port budgets count from the clock edge at the port in both sessions, since the view has no register to
# take the mean clock arrival from. ::clock_tree_built stays unset for that reason.
proc read_constraints {} {
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
}

# DESIGN
# The routed level with its extracted parasitics at this corner gives the ports, the die and the slacks.
if {$step eq "design"} {
  read_kit_liberty $corner
  if {[info exists ::env(VIEWS_LANE_LIB)]} {
    read_liberty [string map [list _slow.lib _$corner.lib] $::env(VIEWS_LANE_LIB)]
  }
  read_db $::env(VIEWS_DB)
  read_constraints

  # The corner's copy of the SPEF is written beside a link of this session's own
  set link [file join [file dirname $::env(VIEWS_RESULT)] ${level}_$corner.spef]
  file delete $link
  file link -symbolic $link [file normalize $::env(VIEWS_SPEF)]
  read_spef [corner_spef $link $corner]

  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set die [$block getDieArea]
  set out [open $::env(VIEWS_RESULT).new w]
  puts $out [list die [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    puts $out [list port [$bterm getName] [string tolower [$bterm getIoType]]]
  }
  dict for {key slack} [port_slacks] {
    puts $out [list slack {*}$key $slack]
  }
  close $out
  file rename -force $::env(VIEWS_RESULT).new $::env(VIEWS_RESULT)
  exit 0
}

# VIEW
set design_die {}
set design_ports {}
set design_slacks {}
set in [open $::env(VIEWS_DESIGN)]
while {[gets $in line] >= 0} {
  switch [lindex $line 0] {
    die {set design_die [lrange $line 1 2]}
    port {dict set design_ports [lindex $line 1] [lindex $line 2]}
    slack {dict set design_slacks [lrange $line 1 2] [lindex $line 3]}
    default {error "unparsed line in $::env(VIEWS_DESIGN): $line"}
  }
}
close $in
if {![llength $design_die] || ![dict size $design_ports] || ![dict size $design_slacks]} {
  error "$::env(VIEWS_DESIGN) lacks the die, the ports or the slacks"
}

set faults {}

# LEF
read_kit_lef
read_lef $::env(VIEWS_LEF)
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  error "$::env(VIEWS_LEF) has no macro $level"
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set size [list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]]
foreach have $size want $design_die {
  if {abs($have - $want) > 0.001} {
    lappend faults "LEF size $size against the die $design_die"
    break
  }
}
set lef_ports {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes 0
  foreach mpin [$mterm getMPins] {
    incr shapes [llength [$mpin getGeometry]]
  }
  if {!$shapes} {
    lappend faults "LEF pin $name has no shape"
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend supplies [$mterm getSigType]
    continue
  }
  dict set lef_ports $name [string tolower [$mterm getIoType]]
}
if {"POWER" ni $supplies || "GROUND" ni $supplies} {
  lappend faults "LEF has supply pins of the kinds {$supplies}, not both POWER and GROUND"
}

# LIBERTY
read_kit_liberty $corner
read_liberty $::env(VIEWS_LIB)
set cell [lindex [get_lib_cells */$level] 0]
if {$cell eq ""} {
  error "$::env(VIEWS_LIB) has no cell $level"
}
set lib_ports {}
set bus_bits {}
foreach pin [get_lib_pins -of_objects $cell] {
  set name [get_name $pin]
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict lappend bus_bits $bus $bit
  }
  dict set lib_ports $name [get_property $pin direction]
}
foreach bus [dict keys $bus_bits] {
  dict unset lib_ports $bus
}

# Pins of each view against the design's ports
foreach {view ports} [list LEF $lef_ports Liberty $lib_ports] {
  dict for {name direction} $design_ports {
    if {![dict exists $ports $name]} {
      lappend faults "$view lacks port $name"
    } elseif {[dict get $ports $name] ne $direction} {
      lappend faults "$view gives $name as [dict get $ports $name], the design as $direction"
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $design_ports $name]} {
      lappend faults "$view has $name, which the design lacks"
    }
  }
}

# TIMING
# A wrapper holds the view as one instance with every pin taken to a port of the same name, under the same
# constraints as the design.
set ranges {}
foreach {name direction} $lib_ports {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
    dict set ranges $bus $direction
  } else {
    dict set ranges $name $direction
  }
}
set declarations {}
set connections {}
dict for {name direction} $ranges {
  set range ""
  if {[dict exists $bus_bits $name]} {
    set bits [dict get $bus_bits $name]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  lappend declarations "  $direction $range$name"
  lappend connections "    .$name\($name\)"
}
set wrapper [file join [file dirname $::env(VIEWS_RESULT)] ${level}_${corner}_wrapper.v]
set out [open $wrapper w]
puts $out "module view_wrapper (\n[join $declarations ,\n]\n);\n  $level u_view (\n[join $connections ,\n]\n  );\nendmodule"
close $out
read_verilog $wrapper
link_design view_wrapper
read_constraints

set view_slacks [port_slacks]
set compared 0
set bounds {}
set worst_gap 0.0
set worst_key none
set listing [open [regsub {\.txt(\.new)?$} $::env(VIEWS_RESULT) .slacks] w]
dict for {key want} $design_slacks {
  if {![dict exists $view_slacks $key]} {
    lappend faults "the view has no port [lindex $key 0]"
    continue
  }
  set have [dict get $view_slacks $key]
  puts $listing "$key $want $have"
  if {[string match bound:* $want]} {
    lappend bounds "[lindex $key 0] [lindex $key 1]"
    continue
  }
  if {[string match bound:* $have]} {
    lappend faults "[lindex $key 1] slack at [lindex $key 0] is a bound in the view only"
    continue
  }
  if {$have eq "none" || $want eq "none"} {
    if {$have ne $want} {
      lappend faults "[lindex $key 1] slack at [lindex $key 0]: $have in the view, $want in the design"
    }
    continue
  }
  set gap [expr {abs($have - $want)}]
  if {$gap > $worst_gap} {
    set worst_gap $gap
    set worst_key "[lindex $key 1] at [lindex $key 0]"
  }
  incr compared
  if {$gap > $tolerance_ns} {
    lappend faults "[lindex $key 1] slack at [lindex $key 0]: $have in the view, $want in the design"
  }
}
dict for {key have} $view_slacks {
  if {![dict exists $design_slacks $key]} {
    lappend faults "the design has no port [lindex $key 0]"
  }
}
close $listing
if {!$compared} {
  lappend faults "no slack to compare"
}

set out [open $::env(VIEWS_RESULT) w]
if {[llength $faults]} {
  puts $out "VIEWS FAIL $level $corner: [llength $faults] faults"
  foreach fault [lrange $faults 0 19] {
    puts $out "  $fault"
  }
  close $out
  exit 1
}
puts $out [format "VIEWS PASS %s %s: %d signal pins in LEF and Liberty as in the design, %.3f x %.3f um,\
  %d port slacks within %.0f ps of the design's (largest gap %.1f ps, %s)" $level $corner [dict size $design_ports] \
  {*}$size $compared [expr {$tolerance_ns * 1000}] [expr {$worst_gap * 1000}] $worst_key]
if {[llength $bounds]} {
  puts $out "  not compared, set_max_delay bounds that the view holds as clock checks: [join $bounds {, }]"
}
close $out
