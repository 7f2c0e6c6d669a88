# Every mode at the slow and the fast corner. The lane's views for other corners sit beside its slow one.
foreach corner {slow fast} {
  set corner_libs($corner) [list $platform/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib]
  foreach sram $sram_cells {
    lappend corner_libs($corner) $kit/sg13g2_sram/lib/${sram}_[dict get $sram_corners $corner].lib
  }
  lappend corner_libs($corner) [string map [list _slow.lib _$corner.lib] $::env(LANE_LIB)]
  foreach file $corner_libs($corner) {
    read_liberty $file
  }
}

read_db $::env(INPUT)

# The SDC is read again once the tree stands, so that port budgets count from its mean arrival.
proc read_modes {} {
  foreach mode {func shift bist} {
    set ::env(MOCO_MODE) $mode
    read_sdc -mode $mode $::env(SDC)
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
}
read_modes
foreach mode {func shift bist} {
  foreach corner {slow fast} {
    define_scene ${mode}_$corner -mode $mode -liberty $corner_libs($corner)
  }
}
source $platform/setRC.tcl

# Worst and total slack of every scene, in ns
proc report_scenes {file} {
  set out [open $file w]
  puts $out [format "%-12s %9s %9s %9s %9s" scene setup_wns setup_tns hold_wns hold_tns]
  foreach scene [sta::scenes] {
    set figures {}
    foreach side {max min} {
      lappend figures [expr {[sta::worst_slack_scene $scene $side] * 1e9}]
      lappend figures [expr {[sta::total_negative_slack_scene_cmd $scene $side] * 1e9}]
    }
    puts $out [format "%-12s %9.3f %9.3f %9.3f %9.3f" [$scene name] {*}$figures]
  }
  close $out
}
