#!/bin/sh
# deliberate test bug: the routed lane netlist gets delay cells at its clock root and on every branch below it, so its clock arrives later than its timing views say
set -eu
netlist=build/moco_lane/6_final.v

# One statement a line, so that a cell's pins match in whatever order and over however many lines they are written
flat=$(mktemp)
awk '{ statement = statement $0 } /;[[:space:]]*$/ { print statement; statement = "" }' "$netlist" > "$flat"

# The root is the tree buffer on the clock port, and the branches are the tree buffers on its output net.
root=$(grep "^ sg13g2_buf_[0-9]* clkbuf_[^ ]* (.*\.A(clk)[,)]" "$flat" | awk '{print $2}')
[ "$(echo "$root" | wc -w)" -eq 1 ]
root_net=$(grep "^ sg13g2_buf_[0-9]* $root (" "$flat" | sed -n 's/.*\.X(\([^)]*\)).*/\1/p')
[ -n "$root_net" ]
branches=$(grep "^ sg13g2_buf_[0-9]* clkbuf_[^ ]* (.*\.A($root_net)[,)]" "$flat" | awk '{print $2}')
[ -n "$branches" ]
rm -f "$flat"

for buffer in $root $branches; do
  sed -i "s/^ sg13g2_buf_[0-9]* $buffer (/ sg13g2_dlygate4sd3_1 $buffer (/" "$netlist"
  grep -q "^ sg13g2_dlygate4sd3_1 $buffer (" "$netlist"
done
