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
ports = ["scan_out[0]", "scan_out[1]", "scan_out[2]"]
stage = "layout"
reason = "the top's three chains are stitched after global placement; the lanes' chains are stitched inside the lanes"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func", "bist"]
reason = "core reset, asserted asynchronously and released through its own synchronizer in each domain"
