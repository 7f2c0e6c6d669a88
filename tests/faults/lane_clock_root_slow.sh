#!/bin/sh
# deliberate test bug: the routed lane netlist gets delay cells at its clock root and on both branches below it, so its clock arrives later than its timing views say
set -eu
netlist=build/moco_lane/6_final.v
for buffer in clkbuf_0_clk clkbuf_1_0__f_clk clkbuf_1_1__f_clk; do
  grep -q "^ sg13g2_buf_[0-9]* $buffer (" "$netlist"
  sed -i "s/^ sg13g2_buf_[0-9]* $buffer (/ sg13g2_dlygate4sd3_1 $buffer (/" "$netlist"
  grep -q "^ sg13g2_dlygate4sd3_1 $buffer (" "$netlist"
done
