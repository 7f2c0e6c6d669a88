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

# A wrapper holds a Liberty view as one instance with every pin taken to a port of the same name
proc write_wrapper {cell path} {
  set directions {}
  set bits {}
  foreach pin [get_lib_pins -of_objects $cell] {
    set name [get_name $pin]
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus bit]} {
      dict lappend bits $bus $bit
      dict set directions $bus [get_property $pin direction]
    } elseif {![dict exists $directions $name]} {
      dict set directions $name [get_property $pin direction]
    }
  }
  set declarations {}
  set connections {}
  dict for {name direction} $directions {
    set range ""
    if {[dict exists $bits $name]} {
      set range "\[[tcl::mathfunc::max {*}[dict get $bits $name]]:[tcl::mathfunc::min {*}[dict get $bits $name]]\] "
    }
    lappend declarations "  $direction $range$name"
    lappend connections "    .$name\($name\)"
  }
  set out [open $path w]
  puts $out "module view_wrapper (\n[join $declarations ,\n]\n);\n  [get_name $cell] u_view (\n[join $connections ,\n]\n  );\nendmodule"
  close $out
}

# The port budgets count from the clock edge at the port in both sessions, since the view has no register to
# take the mean clock arrival from. ::clock_tree_built stays unset for that reason.
proc read_constraints {} {
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
}

# HAND-OFF SDC
# Each SDC is read twice. An interpreter that knows only the SDC commands below reads it first and records every
# object name, so that anything else (source, set, if, a proc of the sign-off command) fails with its line number.
# The timer then reads it on the views alone, and every recorded name must find an object there.
set sdc_commands {
  current_design set_units create_clock create_generated_clock set_clock_groups set_clock_latency
  set_clock_transition set_clock_uncertainty set_propagated_clock set_input_delay set_output_delay
  set_input_transition set_driving_cell set_load set_case_analysis set_timing_derate set_false_path set_max_delay
  set_min_delay set_multicycle_path set_max_transition set_max_capacitance set_max_fanout set_disable_timing
}
set sdc_queries {get_ports get_pins get_cells get_nets get_clocks}
set sdc_collections {list all_inputs all_outputs all_clocks}

proc record_command {name args} {
  incr ::sdc_count
  if {$name eq "set_driving_cell"} {
    set at [lsearch -exact $args -lib_cell]
    if {$at >= 0} {
      lappend ::sdc_objects [list $::sdc_line lib_cell [lindex $args $at+1]]
    }
  }
  return ""
}

proc record_query {kind args} {
  if {[llength $args] != 1 || [string match -* [lindex $args 0]]} {
    error "$kind takes one list of names here, not: $args"
  }
  foreach name [lindex $args 0] {
    lappend ::sdc_objects [list $::sdc_line $kind $name]
  }
  return "$kind:[lindex $args 0]"
}

if {$step eq "sdc"} {
  set sdc $::env(VIEWS_SDC)
  set faults {}

  # Plain reading
  set reader [interp create]
  foreach command [$reader eval {info commands}] {
    $reader hide $command
  }
  foreach command $sdc_commands {
    $reader alias $command record_command $command
  }
  foreach command $sdc_queries {
    $reader alias $command record_query $command
  }
  foreach command $sdc_collections {
    $reader alias $command concat
  }
  set ::sdc_count 0
  set ::sdc_objects {}
  set in [open $sdc]
  set text [read $in]
  close $in
  set line_number 0
  set command ""
  foreach line [split $text \n] {
    incr line_number
    if {$command eq ""} {
      set ::sdc_line $line_number
    }
    append command $line \n
    if {![info complete $command]} continue
    if {[catch {$reader eval $command} message]} {
      lappend faults "line $::sdc_line: [string range [string trim [lindex [split $command \n] 0]] 0 79]: $message"
    }
    set command ""
  }
  if {[string trim $command] ne ""} {
    lappend faults "line $::sdc_line: the command never ends"
  }
  interp delete $reader

  # Views
  set netlists [lsearch -all -inline -glob $::env(VIEWS_FILES) *.v]
  set libraries [lsearch -all -inline -glob $::env(VIEWS_FILES) *.lib]
  if {[llength $netlists] == 1} {
    read_kit_liberty $corner
    foreach library $libraries {
      read_liberty $library
    }
    read_verilog [lindex $netlists 0]
    link_design $level
  } elseif {![llength $netlists] && [llength $libraries] == 1} {
    read_liberty [lindex $libraries 0]
    set cell [lindex [get_lib_cells -quiet */$level] 0]
    if {$cell eq ""} {
      error "[lindex $libraries 0] has no cell $level"
    }
    write_wrapper $cell $::env(VIEWS_RESULT).v
    read_verilog $::env(VIEWS_RESULT).v
    link_design view_wrapper
  } else {
    error "views {$::env(VIEWS_FILES)} are neither one netlist with Liberty nor one Liberty view"
  }

  # The log step allows nothing between these marks but the timer's notice that it has read this SDC
  puts "SDC READ BEGIN $sdc"
  if {[catch {read_sdc $sdc} message]} {
    lappend faults "the timer stopped reading: $message"
  }
  puts "SDC READ END $sdc"

  foreach object $::sdc_objects {
    lassign $object line kind name
    if {$kind eq "lib_cell"} {
      set found [get_lib_cells -quiet */$name]
    } else {
      set found [$kind -quiet $name]
    }
    if {![llength $found]} {
      lappend faults "line $line: $kind $name is not in the views"
    }
  }

  set out [open $::env(VIEWS_RESULT) w]
  puts $out [list commands $::sdc_count]
  puts $out [list objects [llength $::sdc_objects]]
  foreach fault $faults {
    puts $out [list fault $fault]
  }
  puts $out complete
  close $out
  exit 0
}

# HAND-OFF SDC LOG
# Plain Tcl, after the session has ended and its log is complete
if {$step eq "sdc_log"} {
  source $::env(VIEWS_NOTICES)
  set sdc $::env(VIEWS_SDC)
  set name [regsub {^sdc_(.*)\.txt(\.new)?$} [file tail $::env(VIEWS_RESULT)] {\1}]
  set faults {}

  # Session result
  set commands 0
  set objects 0
  set complete 0
  if {[file exists $::env(VIEWS_READ)]} {
    set in [open $::env(VIEWS_READ)]
    while {[gets $in line] >= 0} {
      switch [lindex $line 0] {
        commands {set commands [lindex $line 1]}
        objects {set objects [lindex $line 1]}
        fault {lappend faults [lindex $line 1]}
        complete {set complete 1}
        default {lappend faults "unparsed line in $::env(VIEWS_READ): $line"}
      }
    }
    close $in
  }
  if {!$complete} {
    lappend faults "the session ended before its result was complete, see $::env(VIEWS_LOG)"
  }

  # Files that the session may read: the views, the wrapper, the SDC and, beside a netlist, the kit's Liberty
  set allowed [concat $::env(VIEWS_FILES) [list $::env(VIEWS_READ).v]]
  if {[llength [lsearch -all -glob $::env(VIEWS_FILES) *.v]]} {
    lappend allowed $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
    foreach sram $sram_cells {
      lappend allowed $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
    }
  }

  # Log
  set reads {}
  set marks {}
  set inside 0
  set sdc_notices 0
  set lines {}
  if {[file exists $::env(VIEWS_LOG)]} {
    set in [open $::env(VIEWS_LOG)]
    set lines [split [read $in] \n]
    close $in
  }
  foreach line $lines {
    if {[string trim $line] eq ""} continue
    if {$line eq "SDC READ BEGIN $sdc"} {
      lappend marks begin
      set inside 1
      continue
    }
    if {$line eq "SDC READ END $sdc"} {
      lappend marks end
      set inside 0
      continue
    }
    if {[regexp [dict get $layout_notices read] $line -> file]} {
      if {$inside && $file eq $sdc} {
        incr sdc_notices
      } elseif {!$inside && $file in $allowed} {
        dict incr reads $file
      } else {
        lappend faults "log, a file outside the views: $line"
      }
      continue
    }
    if {$inside} {
      lappend faults "log, while reading the SDC: $line"
    } elseif {![regexp [dict get $layout_notices banner] $line] && ![regexp [dict get $layout_notices timing_only] $line]} {
      lappend faults "log: $line"
    }
  }
  if {$marks ne {begin end}} {
    lappend faults "log: marks around the SDC read are {$marks}, not {begin end}"
  }
  if {$sdc_notices != 1} {
    lappend faults "log: $sdc_notices notices of a completed SDC read, not one"
  }
  foreach file $::env(VIEWS_FILES) {
    if {![dict exists $reads $file]} {
      lappend faults "log: $file was not read"
    }
  }
  if {!$commands} {
    lappend faults "no SDC command read"
  }

  set out [open $::env(VIEWS_RESULT) w]
  if {[llength $faults]} {
    puts $out "SDC FAIL $name: $sdc, [llength $faults] faults"
    foreach fault [lrange $faults 0 19] {
      puts $out "  $fault"
    }
    close $out
    exit 1
  }
  puts $out "SDC PASS $name: $sdc, $commands commands, $objects object names found, read on\
    [join $::env(VIEWS_FILES) { and }] with no message"
  close $out
  exit 0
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
# The wrapper is timed under the same constraints as the design.
set wrapper [file join [file dirname $::env(VIEWS_RESULT)] ${level}_${corner}_wrapper.v]
write_wrapper $cell $wrapper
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
