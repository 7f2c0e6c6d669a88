# WIRE CAPACITANCE BY CORNER
# The extraction rules are nominal. Sign-off times the slow corner with 12% more wire capacitance and the fast corner
# with 12% less, and so does every timing step and view from the routed layout on.
set wire_cap_scale {slow 1.12 typ 1.0 fast 0.88}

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
