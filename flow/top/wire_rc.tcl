source $::env(FLOW_DIR)/wire_cap.tcl

# Estimates after the tree take each corner's scale too. The tree itself is built at nominal, because a tree built
# at the slow scale came out 0.58 ns later and took that from every port budget.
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

proc read_corner_spef {file} {
  foreach corner {slow fast} {
    set copy [corner_spef $file $corner]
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
