include = "signoff/moco.limits.toml"
design = "designs/moco.json"
patience = 3

[vars]
lane = "build/moco_lane"

[files]
synth = "build/moco/1_synth.v"
def = "build/moco/6_final.def"
gds = "build/moco/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/moco.sdc"]
vars = { MOCO_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/moco.sdc"]
vars = { MOCO_MODE = "shift" }

[[mode]]
name = "bist"
sdc = ["constraints/moco.sdc"]
vars = { MOCO_MODE = "bist" }

# The virus run gives the activity, from its first output to its last input sample.
[power]
workload = "test=virus"
from_ns = "virus_from_ns"
to_ns = "virus_to_ns"
# Six TopMetal2 taps a rail at W/6, W/2 and 5W/6 on the outermost straps of the north and south edges. They follow the
# die and the grid's strap pitch, so they move when the lane outline does.
sources.VDD = [["TopMetal2", 612.64, 40.12], ["TopMetal2", 1837.92, 40.12], ["TopMetal2", 3063.20, 40.12],
               ["TopMetal2", 612.64, 2740.12], ["TopMetal2", 1837.92, 2740.12], ["TopMetal2", 3063.20, 2740.12]]
sources.VSS = [["TopMetal2", 612.64, 20.12], ["TopMetal2", 1837.92, 20.12], ["TopMetal2", 3063.20, 20.12],
               ["TopMetal2", 612.64, 2720.12], ["TopMetal2", 1837.92, 2720.12], ["TopMetal2", 3063.20, 2720.12]]

# The main rules alone, as at a release of this size, since the extra ones run on one core for over an hour here.
[decks]
extra_rules = false

[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "moco_lane"
lef = "$lane/abstract/moco_lane.lef"
gds = "$lane/6_final.gds"
lib = { slow = "$lane/abstract/moco_lane_slow.lib", typical = "$lane/abstract/moco_lane_typ.lib", fast = "$lane/abstract/moco_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in[0]", "scan_in[1]", "scan_in[2]", "scan_out*"]
stage = "layout"
reason = "the top's three chains are stitched after global placement, and the lanes' scan outputs reach their ports only in the layout"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "core reset, asserted asynchronously and released through its own synchronizer in each domain"
