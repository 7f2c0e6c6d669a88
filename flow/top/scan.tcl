source $::env(FLOW_DIR)/kit.tcl
read_kit_liberty slow
read_liberty $::env(LANE_LIB)
read_db $::env(INPUT)
read_sdc $::env(SDC)

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# Every flop is replaced by its scan twin under the same name, so that the sign-off checks can still pair registers.
# The scan data pins stay open until the chains are stitched after global placement.
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  set scan_en [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_en
}

set swapped 0
set left {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[dict exists $scan_twin $master_name]} {
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        lappend pins [[$iterm getMTerm] getName] $net
      }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master_name]] $name]
    dict for {pin net} $pins {
      [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_en
    incr swapped
  } elseif {[string match {sg13g2_dl*} $master_name] || [string match {sg13g2_df*} $master_name]} {
    lappend left [$inst getName]
  }
}
if {[llength $left]} {
  error "scan: no scan twin for [llength $left] storage cells, such as [lindex $left 0]"
}

set report [open $::env(REPORTS)/scan.txt w]
puts $report "scan flops swapped: $swapped"
close $report

write_db $::env(RESULT)
