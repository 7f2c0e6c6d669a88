kind = "block"
kit = "ihp-sg13g2"
cells = 36000                      # twice the top's own estimate of 18,000

[limits]
ir_drop_pct = 1.0                  # top share of 1.6% at virus power (2.0% at 1.25x)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 10.0                # crossings and asynchronous inputs

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "hclk"
modes = ["func", "bist"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "s_axis_*"                  # sample and header streams, pulse compression adjacent
modes = ["func", "bist"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "m_axis_*"                  # output stream, image former across the die
modes = ["func", "bist"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = "h*"                        # AHB-Lite
modes = ["func", "bist"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                         # tester in scan shift
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                         # clocks, resets, test and BIST pins
modes = ["func", "bist"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[goal]]
figure = "bench_ping_cycles"       # sustained workload, mean cycles per 2,048-bin ping
max = 2048

[[goal]]
figure = "die_area_um2"            # 4:3 outline around the four frozen lanes: 3,575.04 x 2,683.80 um
max = 9600000

[[goal]]
figure = "power_mw"                # power virus, four lanes included: 111.7 mW at release 1.0, recovered at the top
max = 104.0
