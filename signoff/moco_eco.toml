include = "signoff/moco.limits.toml"
name = "moco_eco"
design = "designs/moco.json"
patience = 3

[vars]
workload = "test=virus"
workload_name = "virus"
lane = "build/moco_lane"
lane_report = "build/signoff/moco_lane/report.json"

[files]
synth = "build/moco/1_synth.v"
def = "build/moco_eco/6_final.def"
gds = "build/moco_eco/6_final.gds"

# The ECO may add TopMetal2 straps and the via arrays under them, whose lower plates lie on TopMetal1, and nothing else.
[frozen]
start = "build/moco/6_final.def"
keep = ["netlist", "clock_tree", "placement", "base_layers", "pins", "outline"]
layers = ["Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5", "TopVia1"]
reason = "the IR ECO adds TopMetal2 straps and their via arrays to TopMetal1, so cells, signal wires and the grid up to TopVia1 stay as routed"

# The ECO's own target: at most 0.8% a rail at virus power, a fifth below the top's 1.0% share.
[[goal]]
figure = "ir_drop_pct"
max = 0.8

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
workload = "$workload"
from_ns = "${workload_name}_from_ns"
to_ns = "${workload_name}_to_ns"
# Six TopMetal2 taps a rail at W/6, W/2 and 5W/6 on the outermost straps of the north and south edges. They follow the
# die and the grid's strap pitch, and are fixed with the die, which the floorplan scripts hold as frozen at RTL freeze
# (specification, Frozen outline): a design that no longer fits it stops the floorplan instead of moving them.
sources.VDD = [["TopMetal2", 595.84, 40.12], ["TopMetal2", 1787.52, 40.12], ["TopMetal2", 2979.20, 40.12],
               ["TopMetal2", 595.84, 2640.12], ["TopMetal2", 1787.52, 2640.12], ["TopMetal2", 2979.20, 2640.12]]
sources.VSS = [["TopMetal2", 595.84, 20.12], ["TopMetal2", 1787.52, 20.12], ["TopMetal2", 2979.20, 20.12],
               ["TopMetal2", 595.84, 2620.12], ["TopMetal2", 1787.52, 2620.12], ["TopMetal2", 2979.20, 2620.12]]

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
report = "$lane_report"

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

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb.bridge_req", "u_bridge.bridge_ack"]
reason = "request and acknowledge of the four-phase register bridge, each into a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stages[1]"]
to = ["u_core_ready.meta"]
reason = "the synchronized core reset, which the AHB slave reads as data only through the two-flop synchronizer u_core_ready, so both its assertion and its release are synchronized to hclk"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.bridge_rdata", "u_bridge.bridge_error"]
reason = "read data and error flag, loaded by the core as it raises the acknowledge. The AHB side samples the flag only while its synchronized acknowledge is low and takes the data only once it is high. A core reset sets the flag with the acknowledge and leaves the data, which has no reset, unchanged"

[[crossing]]
scheme = "qualified"
from = ["u_ahb.bridge_addr", "u_ahb.bridge_wdata", "u_ahb.bridge_write"]
reason = "address, data and direction, loaded only when a request starts and held while it is high, taken by the core only after its synchronized request"

[[allow]]
what = "unread_input"
names = ["htrans[0]"]
reason = "the AHB-Lite slave treats SEQ as NONSEQ and BUSY as IDLE, so only htrans[1] is read"
