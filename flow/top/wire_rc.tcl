source $::env(FLOW_DIR)/wire_cap.tcl

proc read_corner_spef {file} {
  foreach corner {slow fast} {
    set copy [corner_spef $file $corner]
    foreach mode {func shift bist} {
      read_spef -corner ${mode}_$corner $copy
    }
  }
}

# Estimates after the tree take each corner's scale too. The tree itself is built at nominal, because a tree built
# at the slow scale came out 0.58 ns later and took that from every port budget.
foreach mode {func shift bist} {
  foreach corner {slow fast} {
    set_corner_rc $corner ${mode}_$corner
  }
}
