source $::env(FLOW_DIR)/kit.tcl
read_kit_liberty slow
read_db $::env(INPUT)
read_sdc $::env(SDC)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every flop becomes its scan twin under the same name, with SCE on scan_en. SCD stays open
# until the chains are stitched by location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twin $master]} continue
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
  foreach {pin net} $pins {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

set unswapped {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]] && ![string match *gcp* [$master getName]]} {
    lappend unswapped "[$inst getName] ([$master getName])"
  }
}
if {[llength $unswapped]} {
  error "flops without a scan twin: [join [lrange $unswapped 0 9] {, }]"
}

set report [open $::env(REPORTS)/scan.txt w]
puts $report "scan flops swapped: $swapped"
close $report

write_db $::env(RESULT)
