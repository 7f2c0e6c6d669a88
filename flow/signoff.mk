SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
# The release bars: nothing may stand open, and the figures must lie near runs/signoff.csv. A release cannot
# write that file, so a new record is made with SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record.
SIGNOFF_RELEASE ?= --release
IR_MAPS := build/ir_maps

.PHONY: signoff ir-maps

# Both levels from RTL to their views with the placed lane's netlist, which the lane's scan fault reads, sign-off
# of the lane before the top (the top's level check reads the lane's report), the IR ECO on the routed top with its
# own sign-off, the sustained workload's IR runs on the lane and the ECO, then the project's own checks.
signoff:
	$(MAKE) --no-print-directory lane-views lane-check lane-netlist
	signoff run signoff/moco_lane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)
	signoff run signoff/moco_lane.toml --only power,ir -D workload=test=workload -D workload_name=workload \
	  -j $(SIGNOFF_THREADS) --out build/signoff/moco_lane.workload
	$(MAKE) --no-print-directory top-views top-final-check
	signoff run signoff/moco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco
	signoff run signoff/moco_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)
	signoff run signoff/moco_eco.toml --only power,ir -D workload=test=workload -D workload_name=workload \
	  -j $(SIGNOFF_THREADS) --out build/signoff/moco_eco.workload
	$(MAKE) --no-print-directory flat-timing check-four-state check-scan views-check bench-faults bench-taps bench-latency ir-maps

# Worst drop per tile of each rail, with red at the level's share of the limit
ir-maps:
	@mkdir -p $(IR_MAPS)
	for run in moco moco_eco moco_eco.workload; do for net in VDD VSS; do \
	  python3 scripts/ir_map.py --voltage build/signoff/$$run/ir/$$net.voltage.csv --net $$net --def $(TOP)/6_final.def \
	    --limit-pct 1.0 --out $(IR_MAPS)/$${run}_$$net.png || exit 1; done; done
	for run in moco_lane moco_lane.workload; do for net in VDD VSS; do \
	  python3 scripts/ir_map.py --voltage build/signoff/$$run/ir/$$net.voltage.csv --net $$net --def $(LANE)/6_final.def \
	    --limit-pct 0.6 --out $(IR_MAPS)/$${run}_$$net.png || exit 1; done; done
