SIGNOFF_THREADS ?= 8
SIGNOFF_FLAGS ?=
# The release bars: nothing may stand open, and the figures must lie near runs/signoff.csv. A release cannot
# write that file, so a new record is made with SIGNOFF_RELEASE= SIGNOFF_FLAGS=--record.
SIGNOFF_RELEASE ?= --release

.PHONY: signoff ir-maps

# Both levels from RTL to their views with the placed lane's netlist, which the lane's scan fault reads, sign-off
# of the lane before the top (the top's level check reads the lane's report), the IR ECO on the routed top with its
# own sign-off, the sustained workload's IR runs on the lane and the ECO, then the project's own checks.
signoff:
	$(MAKE) --no-print-directory lane-views lane-check lane-netlist $(LANE)/4_cts.def
	signoff run signoff/moco_lane.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)
	signoff run signoff/moco_lane.toml --only power,ir -D workload=test=workload -D workload_name=workload \
	  -j $(SIGNOFF_THREADS) --out build/signoff/moco_lane.workload
	$(MAKE) --no-print-directory top-views top-final-check
	signoff run signoff/moco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)
	$(MAKE) --no-print-directory eco
	signoff run signoff/moco_eco.toml -j $(SIGNOFF_THREADS) $(SIGNOFF_RELEASE) $(SIGNOFF_FLAGS)
	signoff run signoff/moco_eco.toml --only power,ir -D workload=test=workload -D workload_name=workload \
	  -j $(SIGNOFF_THREADS) --out build/signoff/moco_eco.workload
	$(MAKE) --no-print-directory flat-timing check-four-state check-scan views-check bench-faults bench-taps bench-latency bench-latency-netlist bench-recovery ir-maps

# IR MAPS
# The maps need matplotlib, which the machine lacks, so it is installed from PyPI into a virtual environment here.
IR_MAPS := build/ir_maps
IR_VENV := build/ir_venv
IR_MATPLOTLIB := matplotlib==3.11.2
IR_RUN ?= $(shell git rev-parse --short HEAD)

$(IR_VENV)/installed:
	rm -rf $(IR_VENV)
	python3 -m venv $(IR_VENV) || { echo "ir-maps: python3 -m venv failed, so the maps cannot be drawn" >&2; exit 1; }
	$(IR_VENV)/bin/pip install --quiet $(IR_MATPLOTLIB) || \
	  { echo "ir-maps: $(IR_MATPLOTLIB) did not install from PyPI into $(IR_VENV)" >&2; exit 1; }
	touch $@

# $(call ir_map,RUN,LEVEL,WORKLOAD,DEF,LIMIT_PCT,OPTIONS)
ir_map = for net in VDD VSS; do \
	  $(IR_VENV)/bin/python scripts/ir_map.py --voltage build/signoff/$(1)/ir/$$net.voltage.csv --net $$net --def $(4) \
	    --level $(2) --workload $(3) --limit-pct $(5) --run $(IR_RUN) $(6) --out $(IR_MAPS)/ir_$(subst .,_,$(1))_$$net.png \
	    || exit 1; done

# Worst drop per tile of each rail, with red at the level's share of the limit
ir-maps: $(IR_VENV)/installed
	@mkdir -p $(IR_MAPS)
	$(call ir_map,moco,top,virus,$(TOP)/6_final.def,1.0,--lane-lef $(LANE_LEF))
	$(call ir_map,moco_eco,eco,virus,$(ECO)/6_final.def,1.0,--lane-lef $(LANE_LEF))
	$(call ir_map,moco_eco.workload,eco,sustained,$(ECO)/6_final.def,1.0,--lane-lef $(LANE_LEF))
	$(call ir_map,moco_lane,lane,virus,$(LANE)/6_final.def,0.6)
	$(call ir_map,moco_lane.workload,lane,sustained,$(LANE)/6_final.def,0.6)
