# WIRE CAPACITANCE BY CORNER
# The extraction rules are nominal. Sign-off times the slow corner with 12% more wire capacitance and the fast corner
# with 12% less, and so does every timing step and view from the routed layout on.
set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}

# The platform's layer values, with the corner's scale on capacitance, for estimates in one scene
proc set_corner_rc {corner scene} {
  set scale [dict get $::wire_cap_scale $corner]
  set in [open $::platform/setRC.tcl]
  set commands [read $in]
  close $in
  foreach line [split $commands \n] {
    if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
    set words [regexp -all -inline {\S+} $line]
    set at [lsearch -exact $words -capacitance]
    if {$at >= 0} {
      lset words [expr {$at + 1}] [expr {[lindex $words [expr {$at + 1}]] * $scale}]
    }
    {*}$words -corner $scene
  }
}

# A copy of an extracted SPEF whose capacitance unit carries the corner's scale
proc corner_spef {file corner} {
  set copy [file rootname $file]_$corner.spef
  set in [open $file]
  set out [open $copy w]
  while {[gets $in line] >= 0} {
    if {[string match {\*C_UNIT *} $line]} {
      set line "*C_UNIT [dict get $::wire_cap_scale $corner] PF"
    }
    puts $out $line
  }
  close $in
  close $out
  return $copy
}
