#!/bin/sh
# deliberate test bug: one scan flop of the placed lane loses its scan enable, so it captures during shift
set -eu
netlist=build/moco_lane/3_place.v
grep -q '^ sg13g2_sdf[a-z0-9_]* \\bist_done\$_DFF_PN0_ ' "$netlist"
sed -i '/^ sg13g2_sdf[a-z0-9_]* \\bist_done\$_DFF_PN0_ /,/\.SCE(/s/\.SCE([^)]*)/.SCE(1'"'"'b0)/' "$netlist"
grep -q "\.SCE(1'b0)" "$netlist"
