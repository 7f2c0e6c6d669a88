include = "signoff/moco_lane.limits.toml"
design = "designs/moco_lane.json"

[vars]
workload = "test=virus"
workload_name = "virus"

[files]
synth = "build/moco_lane/1_synth.v"
def = "build/moco_lane/6_final.def"
gds = "build/moco_lane/6_final.gds"

# Power and IR drop come from the power virus, inside the window that the bench reports.
[power]
workload = "$workload"
from_ns = "${workload_name}_from_ns"
to_ns = "${workload_name}_to_ns"

[[mode]]
name = "func"
sdc = ["constraints/moco_lane.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/moco_lane.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/moco_lane.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# The kernel memory is not in the lane, but the top's bench that tests the lane needs it.
[[macro]]
name = "RM_IHPSG13_1P_512x16_c2_bm_bist"

# Lane boundary budgets: the top's register and wire take 6 ns, the lane keeps 4 ns.
[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops and the two chains are stitched in the layout"

# Faults that the project's own checks must catch
[[fault]]
name = "bist_read_enable_stuck"
patch = "tests/faults/bist_read_enable_stuck.patch"
command = "make --no-print-directory bench-faults"
says = "BENCH FAIL"

[[fault]]
name = "lane_bank_flipped"
build = "sh tests/faults/flip_lane_bank.sh"
needs = ["build/moco_lane/4_cts.def"]
command = "make --no-print-directory lane-place-check"
says = "FAIL  upper banks R0, lower banks MX"

[[fault]]
name = "scan_enable_cut"
build = "sh tests/faults/scan_enable_cut.sh"
needs = ["build/moco_lane/3_place.v"]
command = "make --no-print-directory scan-shift-lane"
says = "scan shift check failed"

[[fault]]
name = "lane_fast_view_slow"
build = "sh tests/faults/lane_fast_view_slow.sh"
needs = ["build/moco_lane/6_final.odb", "build/moco_lane/6_final.spef", "build/moco_lane/abstract/moco_lane_slow.lib", "build/moco_lane/abstract/moco_lane_typ.lib", "build/moco_lane/abstract/moco_lane_fast.lib", "build/moco_lane/abstract/moco_lane.lef"]
command = "make --no-print-directory views-check-lane"
says = "VIEWS FAIL moco_lane fast"

# The latency faults run the workload and virus runs. One register added on the write path moves the writes off
# the read cycles that made the virus's slowest bins wait for their bank, and the virus still meets 20 edges, so
# the write fault adds two. A register added at the lane output keeps the 12-edge bound, because the lane times its
# reads on the credits that come back later, so it shows as bins that leave more than 8 edges after their last read
# while the output runs.
[[fault]]
name = "lane_write_registers"
patch = "tests/faults/lane_write_registers.patch"
command = "make --no-print-directory bench-latency-workload bench-latency-virus"
says = "bins written more than 20 edges after their last input sample"

[[fault]]
name = "lane_output_register"
patch = "tests/faults/lane_output_register.patch"
command = "make --no-print-directory bench-latency-workload bench-latency-virus"
says = "on the port more than 8 edges after it"
