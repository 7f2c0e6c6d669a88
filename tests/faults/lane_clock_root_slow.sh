#!/bin/sh
# deliberate test bug: the routed lane netlist gets a delay cell at its clock root, so its clock arrives later than its timing views say
set -eu
netlist=build/moco_lane/6_final.v
grep -q '^ sg13g2_buf_[0-9]* clkbuf_0_clk (' "$netlist"
sed -i 's/^ sg13g2_buf_[0-9]* clkbuf_0_clk (/ sg13g2_dlygate4sd3_1 clkbuf_0_clk (/' "$netlist"
grep -q '^ sg13g2_dlygate4sd3_1 clkbuf_0_clk (' "$netlist"
