CI := build/ci
CI_THREADS := 4
CI_LANE := $(CI)/flow/moco_lane
CI_TOP := $(CI)/flow/moco
MOCO_CHECKS := lock,design,bench,mutants
LANE_CHECKS := lock,design
# The lane's RTL is covered through the top's bench, which runs the four lanes, so only the top has a coverage step.
CI_FLOW = $(MAKE) --no-print-directory THREADS=$(CI_THREADS) LANE=$(CI_LANE) TOP=$(CI_TOP) \
  LANE_LEF=$(CI_LANE)/abstract/moco_lane.lef LANE_LIB=$(CI_LANE)/abstract/moco_lane_slow.lib

.PHONY: ci lane-netlist lane-place-check check-four-state check-scan scan-shift-lane scan-shift-top

# $(call timed,STEP,COMMAND)
timed = @start=$$(date +%s); $(2); status=$$?; echo "ci: $(1), $$(($$(date +%s) - start)) s, exit $$status"; exit $$status

ci:
	@mkdir -p $(CI)
	$(call timed,model self-check,python3 model/selfcheck.py)
	$(call timed,top design and bench,signoff run signoff/moco.toml --only $(MOCO_CHECKS) -j $(CI_THREADS) --out $(CI)/moco)
	$(call timed,coverage,signoff run signoff/moco.toml --only coverage -j $(CI_THREADS) --out $(CI)/moco.coverage)
	$(call timed,lane design,signoff run signoff/moco_lane.toml --only $(LANE_CHECKS) -j $(CI_THREADS) --out $(CI)/moco_lane)
	$(call timed,lane flow to placement,$(CI_FLOW) lane-place)
	$(call timed,lane equivalence,$(CI_FLOW) lane-equivalence)
	$(call timed,lane early sign-off,signoff run signoff/moco_lane.toml --early $(CI_LANE)/3_place.def -j $(CI_THREADS) --out $(CI)/moco_lane.early)
	$(call timed,lane views and top synthesis,$(CI_FLOW) lane-abstract top-synth)
	$(call timed,top early sign-off,signoff run signoff/moco.toml --early $(CI_TOP)/1_synth.v -D lane=$(CI_LANE) -j $(CI_THREADS) --out $(CI)/moco.early)
	$(call timed,lane clock tree and floorplan and scan check,$(CI_FLOW) lane-place-check)
	$(call timed,top floorplan and scan check,$(CI_FLOW) top-check)
	$(call timed,four-state and scan shift,$(CI_FLOW) check-four-state check-scan)
	$(call timed,bench with stuck memory bits at every allowed TAPS and the latency and recovery runs,$(MAKE) --no-print-directory bench-faults bench-taps bench-latency bench-recovery)

# PLACED LANE
lane-netlist:
	INPUT=$(LANE)/3_place.odb RESULT=$(LANE)/3_place.v \
	  $(call layout,scripts/write_netlist.tcl,$(LANE)/logs/3_place_netlist.log)

# The routing layers are read from the placement script, so the check holds the flow's own setting. The lane is
# checked with its clock tree, which lane utilization counts: at placement it reads about 3 points less.
lane-place-check:
	$(MAKE) --no-print-directory $(LANE)/4_cts.def
	FLOORPLAN_LEVEL=moco_lane FLOORPLAN_DEF=$(LANE)/4_cts.def \
	FLOORPLAN_SIGNAL_LAYERS=$$(sed -n 's/^set_routing_layers -signal \([^ ]*\).*/\1/p' flow/lane/place.tcl) \
	FLOORPLAN_LEFS="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $(LANE)/reports/place_floorplan_check.txt 2>&1 \
	  || { cat $(LANE)/reports/place_floorplan_check.txt; exit 1; }
	grep -E '^(FAIL|FLOORPLAN)' $(LANE)/reports/place_floorplan_check.txt

# OWN CHECKS
check-four-state:
	SIMULATOR="$(SIMULATOR)" scripts/four_state.sh $(CI)/four_state

check-scan: lane-netlist
	$(MAKE) --no-print-directory scan-shift-lane scan-shift-top

# The placed netlists as they stand, without writing the lane's again
scan-shift-lane:
	GATE_SIMULATOR="$(GATE_SIMULATOR)" scripts/scan_shift.sh $(CI)/scan_lane $(LANE)/3_place.v

scan-shift-top:
	GATE_SIMULATOR="$(GATE_SIMULATOR)" scripts/scan_shift.sh $(CI)/scan_top $(TOP)/3_place.v $(LANE)/3_place.v
