# Flat timing of the top with its four lanes, from each level's sign-off netlist and parasitics
FLAT := build/flat
FLAT_TOP_SIGNOFF ?= build/signoff/moco
FLAT_LANE_SIGNOFF ?= build/signoff/moco_lane
FLAT_SESSIONS := $(foreach mode,func shift bist,$(foreach corner,slow fast,$(mode)_$(corner)))
FLAT_PARASITICS_slow := slow_1p08V_125C
FLAT_PARASITICS_fast := fast_1p32V_m40C

.PHONY: flat-timing

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/timing/$(session).pass)

# One corner and one mode a session, so that the port budgets count from that corner's mean clock arrival.
$(FLAT)/timing/%.pass: THREADS := 4
$(FLAT)/timing/%.pass: FORCE
	@mkdir -p $(@D)
	@rm -f $@
	FLOW_DIR=flow FLAT_MODE=$(word 1,$(subst _, ,$*)) FLAT_CORNER=$(word 2,$(subst _, ,$*)) FLAT_SDC=$(MOCO_SDC) \
	FLAT_TOP_NETLIST=$(FLAT_TOP_SIGNOFF)/layout/final.v \
	FLAT_TOP_SPEF=$(FLAT_TOP_SIGNOFF)/parasitics/$(FLAT_PARASITICS_$(word 2,$(subst _, ,$*))).spef \
	FLAT_LANE_NETLIST=$(FLAT_LANE_SIGNOFF)/layout/final.v \
	FLAT_LANE_SPEF=$(FLAT_LANE_SIGNOFF)/parasitics/$(FLAT_PARASITICS_$(word 2,$(subst _, ,$*))).spef \
	FLAT_SUMMARY=$(@D)/$*.txt FLAT_PATHS=$(@D)/$*_paths.rpt \
	  $(call layout,scripts/flat_timing.tcl,$(@D)/$*.log) || { cat $(@D)/$*.txt 2>/dev/null || tail -5 $(@D)/$*.log; exit 1; }
	@cat $(@D)/$*.txt
	@touch $@
