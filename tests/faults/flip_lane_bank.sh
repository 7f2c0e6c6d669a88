#!/bin/sh
# deliberate test bug: bank 1 of the lane with its clock tree turned to FS, so its pins face away from the strip
set -eu
def=build/moco_lane/4_cts.def
grep -q 'g_bank\\\[1\\\]\.u_bank/u_macro .* N ;$' "$def"
sed -i '/g_bank\\\[1\\\]\.u_bank\/u_macro /s/ N ;$/ FS ;/' "$def"
