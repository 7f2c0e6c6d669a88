# WIRE CAPACITANCE BY CORNER
# Sign-off extracts the slow corner with 12% more wire capacitance than nominal and the fast corner with 12% less.
# Long top nets behind small repeaters lost up to 0.75 ns to that at the slow corner, unseen by the repair, so the
# stages after the clock tree time each corner at its own scale. The tree itself is built at nominal, because a
# tree built at the slow scale came out 0.58 ns later and took that from every port budget.
set wire_cap_scale [dict create slow 1.12 fast 0.88]

# The platform's layer and wire values, with each capacitance scaled, for one scene or for every one
proc set_corner_rc {corner {scene ""}} {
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
    if {$scene ne ""} {
      lappend words -corner $scene
    }
    {*}$words
  }
}

# An extracted SPEF is nominal. Each corner reads a copy whose capacitance unit carries that corner's scale.
proc read_corner_spef {file} {
  foreach corner {slow fast} {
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
    foreach mode {func shift bist} {
      read_spef -corner ${mode}_$corner $copy
    }
  }
}

foreach mode {func shift bist} {
  foreach corner {slow fast} {
    set_corner_rc $corner ${mode}_$corner
  }
}
