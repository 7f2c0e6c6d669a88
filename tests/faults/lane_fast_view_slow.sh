#!/bin/sh
# deliberate test bug: the lane's fast timing view carries the slow corner's delays, as when one session loads several corners
set -eu
view=build/moco_lane/abstract
grep -q '^library (moco_lane_slow)' "$view/moco_lane_slow.lib"
sed 's/^library (moco_lane_slow)/library (moco_lane_fast)/' "$view/moco_lane_slow.lib" > "$view/moco_lane_fast.lib"
