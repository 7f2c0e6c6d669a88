source $::env(FLOW_DIR)/kit.tcl
source $::env(FLOW_DIR)/wire_cap.tcl
read_kit_liberty slow
if {[info exists ::env(MACRO_LIB)]} {
  read_liberty $::env(MACRO_LIB)
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN)

# A netlist's SDC counts port budgets from the register clock pin nearest the tree's mean arrival at the slow
# corner, named by -reference_pin, so the routed parasitics are read first. A Liberty view has no such pin to name,
# so its SDC counts them from the clock edge at the port and leaves the tree to the view's clock arcs.
if {$::env(REFERENCE) eq "tree"} {
  read_spef [corner_spef $::env(SPEF) slow]
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $::env(RESULT)
