source $::env(FLOW_DIR)/kit.tcl
read_kit_liberty slow
if {[info exists ::env(MACRO_LIB)]} {
  read_liberty $::env(MACRO_LIB)
}
read_db $::env(INPUT)

# A netlist's SDC counts port budgets from the clock pin nearest the clock tree's mean arrival, named by
# -reference_pin. A Liberty view has no such pin to name, so its SDC counts them from the clock edge at the port
# and leaves the tree to the view's clock arcs.
if {$::env(REFERENCE) eq "tree"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc $::env(RESULT)
