source $::env(FLOW_DIR)/kit.tcl

set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_netlist $::env(FLAT_TOP_NETLIST)
set top_spef $::env(FLAT_TOP_SPEF)
set lane_netlist $::env(FLAT_LANE_NETLIST)
set lane_spef $::env(FLAT_LANE_SPEF)
set sdc $::env(FLAT_SDC)
set paths_report $::env(FLAT_PATHS)
set summary [open $::env(FLAT_SUMMARY) w]
fconfigure $summary -buffering line

# SUMMARY LINES
set failures 0
proc result {passed item value} {
  if {$passed} {
    set status pass
  } else {
    set status FAIL
    incr ::failures
  }
  set line [format "%-4s  %-5s %-4s  %-40s %s" $status $::mode $::corner $item $value]
  puts $line
  puts $::summary $line
}

# A figure that is reported and not held to a bound
proc measured {item value} {
  set line [format "%-4s  %-5s %-4s  %-40s %s" info $::mode $::corner $item $value]
  puts $line
  puts $::summary $line
}

proc finish {} {
  result [expr {$::failures == 0}] verdict "$::failures failed"
  close $::summary
  exit [expr {$::failures > 0}]
}

proc ns {seconds} {
  format %.3f [expr {$seconds * 1e9}]
}

proc three {value} {
  format %.3f $value
}

# A read that fails is reported and ends the session.
proc step {item script} {
  if {[catch {uplevel 1 $script} message]} {
    result 0 $item $message
    finish
  }
}

# INPUTS
foreach file [list $top_netlist $top_spef $lane_netlist $lane_spef $sdc] {
  result [file readable $file] input $file
}
if {$failures} {
  finish
}

# LIBRARIES, NETLISTS AND PARASITICS
# The lanes are linked from their routed netlist, so their Liberty view is not read.
step read_libraries {read_kit_liberty $corner}
step read_netlists {
  read_verilog $lane_netlist
  read_verilog $top_netlist
  link_design moco
}

set lanes [lsort [lmap cell [get_cells -filter "ref_name == moco_lane" *] { get_full_name $cell }]]
result [expr {[llength $lanes] == 4}] lane_instances [join $lanes ,]

step read_top_parasitics {read_spef $top_spef}
foreach lane $lanes {
  step read_lane_parasitics {read_spef -path $lane $lane_spef}
}

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which needs the tree taken as built.
set clock_tree_built 1
set env(MOCO_MODE) $mode
step read_constraints {read_sdc $sdc}

# The SDC sets port loads after the parasitics were read, and those are timed only once the
# top's parasitics are read again.
step read_top_parasitics {read_spef $top_spef}

# ANNOTATION
# A driver whose net has no load has nothing to time, such as an unread input port.
proc load_count {name} {
  set object [get_ports -quiet $name]
  if {$object eq ""} {
    set object [get_pins -quiet $name]
  }
  set net [get_nets -quiet -of_objects $object]
  if {$net eq ""} {
    return 0
  }
  set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  incr loads [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]
  return $loads
}

with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated {}
set unloaded 0
foreach line [split $annotation \n] {
  if {![regexp {^ +(\S+)$} $line -> name]} continue
  if {[load_count $name]} {
    lappend unannotated $name
  } else {
    incr unloaded
  }
}
result [expr {[llength $unannotated] == 0}] unannotated_drivers \
  "[llength $unannotated] with loads, $unloaded without [lrange $unannotated 0 4]"
result [regexp {Found 0 partially unannotated} $annotation] partially_unannotated_drivers \
  [lindex [regexp -inline {Found (\d+) partially} $annotation] 1]

# UNCONSTRAINED ENDPOINTS
with_output_to_variable setup_check {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $setup_check \n] {
  if {![regexp {^ +(\S+)$} $line -> name]} continue
  if {[get_ports -quiet $name] ne "" && [load_count $name] == 0} continue
  lappend unconstrained $name
}
result [expr {[llength $unconstrained] == 0}] unconstrained_endpoints \
  "[llength $unconstrained] [lrange $unconstrained 0 4]"

# SLACK
proc worst_end {ends} {
  lindex [lsort -real -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
  }}} $ends] 0
}

proc path_text {path_end} {
  return "[get_full_name [get_property $path_end startpoint]] -> [get_full_name [get_property $path_end endpoint]]"
}

foreach {side check} {max setup min hold} {
  set worst [sta::worst_slack_cmd $side]
  set total [sta::total_negative_slack_cmd $side]
  set path_end [worst_end [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1]]
  result [expr {$worst >= 0}] ${check}_wns_ns "[ns $worst] [path_text $path_end]"
  result [expr {$total >= 0}] ${check}_tns_ns [ns $total]
}

# Worst endpoint of each level, to set beside that level's own timing
foreach {side check} {max setup min hold} {
  set worst {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
    set level [expr {[string match u_lane* [get_full_name [get_property $path_end endpoint]]] ? "lane" : "top"}]
    if {![dict exists $worst $level] || [get_property $path_end slack] < [get_property [dict get $worst $level] slack]} {
      dict set worst $level $path_end
    }
  }
  foreach level {top lane} {
    if {![dict exists $worst $level]} {
      result 0 ${check}_${level}_endpoints_ns "no constrained endpoint"
      continue
    }
    set path_end [dict get $worst $level]
    result [expr {[get_property $path_end slack] >= 0}] ${check}_${level}_endpoints_ns \
      "[three [get_property $path_end slack]] [path_text $path_end]"
  }
}

# PATHS ACROSS THE LANE BOUNDARY
set lane_inputs {}
set lane_outputs {}
foreach lane $lanes {
  foreach pin [get_pins $lane/*] {
    if {[file tail [get_full_name $pin]] eq "clk"} continue
    if {[get_property $pin direction] eq "input"} {
      lappend lane_inputs $pin
    } else {
      lappend lane_outputs $pin
    }
  }
}

set paths [open $paths_report w]
foreach {direction pins} [list into_lane $lane_inputs out_of_lane $lane_outputs] {
  foreach {side check} {max setup min hold} {
    set ends [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -endpoint_path_count 1]
    if {![llength $ends]} {
      result 0 ${check}_${direction} "no constrained path"
      continue
    }
    set worst [worst_end $ends]
    result [expr {[get_property $worst slack] >= 0}] ${check}_${direction}_ns \
      "[three [get_property $worst slack]] [path_text $worst]"
    puts $paths "$check $direction"
    with_output_to_variable text {report_checks -path_delay $side -through $pins -format full_clock_expanded -digits 3}
    puts $paths $text
  }
}
close $paths

# CLOCK ARRIVAL AT REGISTERS
# Mean of the early and late arrival of the rising edge, as the port budgets count it.
proc arrival {clock_pin} {
  with_output_to_variable text {report_arrival -digits 6 $clock_pin}
  foreach clock [all_clocks] {
    set head "([get_name $clock] ^) r "
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text $at+[string length $head] end] %f:%f early late] == 2} {
      return [list [get_name $clock] [expr {($early + $late) / 2}]]
    }
  }
  return {}
}

# {clock {pin time}} for the flops among the cells
proc register_arrivals {cells} {
  set found {}
  foreach cell $cells {
    if {![string match sg13g2_*df* [get_property $cell ref_name]]} continue
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"] {
      set clock_time [arrival $clock_pin]
      if {[llength $clock_time]} {
        dict set found [lindex $clock_time 0] [get_full_name $clock_pin] [lindex $clock_time 1]
      }
    }
  }
  return $found
}

proc spread {times} {
  set values [dict values $times]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set deviation [tcl::mathfunc::max {*}[lmap value $values { expr {abs($value - $mean)} }]]
  list [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values] $deviation
}

# LANE BOUNDARY SKEW
# Top registers that drive a lane input or take a lane output, and the lane's own pin registers.
foreach lane $lanes {
  foreach direction {into_lane out_of_lane} {
    set top_cells {}
    set lane_cells {}
    foreach pin [get_pins $lane/*] {
      if {[file tail [get_full_name $pin]] eq "clk"} continue
      set input [expr {[get_property $pin direction] eq "input"}]
      if {$input != ($direction eq "into_lane")} continue
      set before [get_fanin -flat -to $pin -startpoints_only -only_cells]
      set after [get_fanout -flat -from $pin -endpoints_only -only_cells]
      if {$input} {
        lappend top_cells {*}$before
        lappend lane_cells {*}$after
      } else {
        lappend lane_cells {*}$before
        lappend top_cells {*}$after
      }
    }
    set top_times [register_arrivals [lsort -unique $top_cells]]
    set lane_times [register_arrivals [lsort -unique $lane_cells]]
    if {![dict exists $top_times clk] || ![dict exists $lane_times clk]} {
      result 0 skew_${lane}_$direction "no clocked register on one side"
      continue
    }
    lassign [spread [dict get $top_times clk]] top_min top_mean top_max
    lassign [spread [dict get $lane_times clk]] lane_min lane_mean lane_max
    set skew [expr {$lane_mean - $top_mean}]
    set worst [expr {max(abs($lane_max - $top_min), abs($top_max - $lane_min))}]
    measured skew_${lane}_${direction}_ns \
      "lane minus top [three $skew], widest pair [three $worst]"
    measured insertion_${lane}_${direction}_ns \
      "top [three $top_min]..[three $top_max] ([dict size [dict get $top_times clk]]), lane [three $lane_min]..[three $lane_max] ([dict size [dict get $lane_times clk]])"
  }
}

# LANE BOUNDARY BUDGETS
# Each lane was closed with 6 ns of the cycle outside it (10 ns in shift), counted from its own mean clock
# arrival. A pin that a top register drives or takes is held to that share. A pin wired straight to a top
# port (scan and mode pins) has the port budget in front of it instead, so it is reported but not held.
if {$mode eq "shift"} {
  set outside_ns 10.0
} else {
  set outside_ns 6.0
}
set period [get_property [get_clocks clk] period]

# Latest arrival of data launched by a rising clk edge, in ns, or nothing for a constant pin
proc data_arrival {pin} {
  with_output_to_variable text {report_arrival -digits 6 $pin}
  set latest {}
  foreach line [split $text \n] {
    if {![string match "(clk ^)*" $line]} continue
    foreach {early late} [regexp -all -inline {[-0-9.]+:([-0-9.]+)} $line] {
      if {$latest eq "" || $late > $latest} {
        set latest $late
      }
    }
  }
  return $latest
}

foreach lane $lanes {
  set lane_flops [get_cells -filter "ref_name =~ sg13g2_*df*" $lane/*]
  lassign [spread [dict get [register_arrivals $lane_flops] clk]] - lane_mean
  foreach direction {into_lane out_of_lane} {
    set overrun(registered) {}
    set overrun(port) {}
    foreach pin [get_pins $lane/*] {
      set name [get_full_name $pin]
      if {[file tail $name] eq "clk"} continue
      set input [expr {[get_property $pin direction] eq "input"}]
      if {$input != ($direction eq "into_lane")} continue
      if {$input} {
        set far_side [get_fanin -flat -to $pin -startpoints_only]
        set near [get_pins -of_objects [get_nets $name] -filter "direction == input"]
        set limit $outside_ns
      } else {
        set far_side [get_fanout -flat -from $pin -endpoints_only]
        set near [get_pins -of_objects [get_nets $name] -filter "direction == output"]
        set limit [expr {$period - $outside_ns}]
      }
      set arrivals [lmap leaf $near { data_arrival $leaf }]
      set arrivals [lsearch -all -inline -not -exact $arrivals {}]
      if {![llength $arrivals]} continue
      set used [expr {[tcl::mathfunc::max {*}$arrivals] - $lane_mean}]
      set kind [expr {[llength [get_ports -quiet [lmap end $far_side { get_full_name $end }]]] ? "port" : "registered"}]
      if {$overrun($kind) eq "" || $used - $limit > [lindex $overrun($kind) 1] - $limit} {
        set overrun($kind) [list $name $used $limit]
      }
    }
    foreach kind {registered port} {
      if {$overrun($kind) eq ""} continue
      lassign $overrun($kind) name used limit
      set text "$name [three $used] of [three $limit] ns"
      if {$kind eq "registered"} {
        result [expr {$used <= $limit}] budget_${lane}_${direction}_$kind $text
      } else {
        measured budget_${lane}_${direction}_$kind $text
      }
    }
  }
}

# PORT REGISTERS
# The registers at the far end of every timed path from an input port or to an output port. They are held to
# the sign-off clock rule for port registers of a level with macros, within 3% of the period or 500 ps of the
# mean, whichever is larger. The flat view adds the lane flops that the scan ports reach.
set port_cells {}
foreach {option ports end} [list -from [all_inputs -no_clocks] endpoint -to [all_outputs] startpoint] {
  set ends [find_timing_paths -path_delay max $option $ports -endpoint_path_count 1 -group_path_count 100000]
  foreach path_end $ends {
    set pin [get_property $path_end $end]
    if {[get_ports -quiet [get_full_name $pin]] ne ""} continue
    lappend port_cells [get_cells -of_objects $pin]
  }
}
set paths [open $paths_report a]
dict for {clock times} [register_arrivals [lsort -unique $port_cells]] {
  lassign [spread $times] low mean high deviation
  set period [get_property [get_clocks $clock] period]
  set bound [expr {max(0.03 * $period, 0.5)}]
  set lane_count [llength [lmap pin [dict keys $times] { if {[string match u_lane* $pin]} { set pin } else continue }]]
  result [expr {$deviation <= $bound + 1e-6}] port_registers_${clock}_ns \
    "[dict size $times] ($lane_count in lanes) insertion [three $low]..[three $high] mean [three $mean] widest [three $deviation] of [three $bound]"
  puts $paths "port registers of $clock farthest from the mean arrival [three $mean] ns"
  set ranked [lsort -real -decreasing -index 1 [lmap {pin time} $times { list $pin [expr {abs($time - $mean)}] $time }]]
  foreach entry [lrange $ranked 0 9] {
    puts $paths [format "  %-70s %8.3f" [lindex $entry 0] [lindex $entry 2]]
  }
}
close $paths

finish
