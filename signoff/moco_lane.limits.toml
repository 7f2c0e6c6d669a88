kind = "block"
kit = "ihp-sg13g2"
cells = 30000                      # twice the lane estimate of 15,000

[limits]
ir_drop_pct = 0.6                  # lane share of 1.6% at virus power (2.0% at 1.25x)

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 10.0

[[timing.clock]]
name = "clk"
modes = ["func", "bist"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[goal]]
figure = "die_area_um2"            # outline at 52% lane utilization, frozen with the RTL: 1,588.8 x 1,013.04 um
max = 1610000
