LANE := build/moco_lane
LANE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/moco_lane.json"))["files"]))')
LANE_SDC ?= constraints/moco_lane.sdc
LANE_ENV = FLOW_DIR=flow REPORTS=$(LANE)/reports

.PHONY: lane lane-synth lane-floorplan lane-place lane-cts lane-route lane-final lane-gds lane-views \
  lane-abstract lane-check lane-early lane-picture lane-sizing

lane: lane-views lane-check
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_3_grid.odb
lane-place: $(LANE)/3_place.odb
lane-cts: $(LANE)/4_cts.odb
lane-route: $(LANE)/5_route.odb
lane-final: $(LANE)/6_final.def
lane-gds: $(LANE)/6_final.gds
lane-abstract: $(foreach corner,slow typ fast,$(LANE)/abstract/moco_lane_$(corner).lib) $(LANE)/abstract/moco_lane.lef \
  $(LANE)/abstract/moco_lane.sdc
lane-views: lane-gds lane-abstract $(LANE)/6_final.v $(LANE)/6_final.spef $(LANE)/6_final.sdc \
  $(LANE)/6_final_shift.sdc $(LANE)/6_final_bist.sdc
lane-check: $(LANE)/reports/floorplan_check.txt

# SYNTHESIS
$(LANE)/stamps/synth: FORCE
	$(call stamp,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl,$(SYNTHESIS_VERSION))

$(LANE)/1_synth.v: $(LANE)/stamps/synth
	@mkdir -p $(LANE)/logs $(LANE)/reports
	$(call synthesize,moco_lane,rst_n,$@,$(LANE_SDC),$(LANE)/synth_stages,$(LANE_RTL)) > $(LANE)/logs/1_synth.log 2>&1
	cp $(LANE_SDC) $(LANE)/1_synth.sdc

# SIZING
# The lane synthesized at other kernel lengths, for the cell counts behind the choice of TAPS.
# No later stage reads these netlists.
LANE_SIZING_TAPS := 6 8 10 12
lane-sizing: $(foreach taps,$(LANE_SIZING_TAPS),build/sizing/moco_lane_taps$(taps)/1_synth.v)
.PRECIOUS: build/sizing/moco_lane_taps%/stamp

build/sizing/moco_lane_taps%/stamp: FORCE
	$(call stamp,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl,$(SYNTHESIS_VERSION) $*)

build/sizing/moco_lane_taps%/1_synth.v: build/sizing/moco_lane_taps%/stamp
	echo '`define MOCO_TAPS $*' > $(@D)/taps.sv
	$(call synthesize,moco_lane,rst_n,$@,$(LANE_SDC),$(@D)/stages,$(@D)/taps.sv $(LANE_RTL)) > $(@D)/1_synth.log 2>&1

# FLOORPLAN
$(LANE)/stamps/floorplan: $(LANE)/1_synth.v FORCE
	$(call stamp,$(LANE)/1_synth.v $(LANE)/1_synth.sdc flow/kit.tcl flow/lane/floorplan.tcl,$(LAYOUT_VERSION))

$(LANE)/2_1_floorplan.odb: $(LANE)/stamps/floorplan
	$(LANE_ENV) NETLIST=$(LANE)/1_synth.v SDC=$(LANE)/1_synth.sdc RESULT=$@ \
	  $(call layout,flow/lane/floorplan.tcl,$(LANE)/logs/2_1_floorplan.log)

# SCAN FLOPS
$(LANE)/stamps/scan: $(LANE)/2_1_floorplan.odb FORCE
	$(call stamp,$< $(LANE)/1_synth.sdc flow/kit.tcl flow/lane/scan.tcl,$(LAYOUT_VERSION))

$(LANE)/2_2_scan.odb: $(LANE)/stamps/scan
	$(LANE_ENV) INPUT=$(LANE)/2_1_floorplan.odb SDC=$(LANE)/1_synth.sdc RESULT=$@ \
	  $(call layout,flow/lane/scan.tcl,$(LANE)/logs/2_2_scan.log)

# POWER GRID
$(LANE)/stamps/grid: $(LANE)/2_2_scan.odb FORCE
	$(call stamp,$< flow/kit.tcl flow/lane/grid.tcl,$(LAYOUT_VERSION))

$(LANE)/2_3_grid.odb: $(LANE)/stamps/grid
	$(LANE_ENV) INPUT=$(LANE)/2_2_scan.odb RESULT=$@ \
	  $(call layout,flow/lane/grid.tcl,$(LANE)/logs/2_3_grid.log)

# PLACEMENT
$(LANE)/stamps/place: $(LANE)/2_3_grid.odb FORCE
	$(call stamp,$< $(LANE)/1_synth.sdc flow/kit.tcl flow/lane/place.tcl,$(LAYOUT_VERSION))

$(LANE)/3_place.odb: $(LANE)/stamps/place
	$(LANE_ENV) INPUT=$(LANE)/2_3_grid.odb SDC=$(LANE)/1_synth.sdc RESULT=$(LANE)/3_place \
	  $(call layout,flow/lane/place.tcl,$(LANE)/logs/3_place.log)

$(LANE)/3_place.def: $(LANE)/3_place.odb

# CLOCK TREE
$(LANE)/stamps/cts: $(LANE)/3_place.odb FORCE
	$(call stamp,$< $(LANE)/1_synth.sdc flow/kit.tcl flow/lane/corners.tcl flow/lane/cts.tcl,$(LAYOUT_VERSION))

$(LANE)/4_cts.odb: $(LANE)/stamps/cts
	$(LANE_ENV) INPUT=$(LANE)/3_place.odb SDC=$(LANE)/1_synth.sdc RESULT=$@ \
	  $(call layout,flow/lane/cts.tcl,$(LANE)/logs/4_cts.log)

# The tree's DEF is read by the floorplan check of the placed lane, since lane utilization counts the tree
$(LANE)/4_cts.def: $(LANE)/4_cts.odb
	INPUT=$< RESULT=$@ $(call layout,scripts/write_def.tcl,$(LANE)/logs/4_cts_def.log)

# ROUTING
$(LANE)/stamps/route: $(LANE)/4_cts.odb FORCE
	$(call stamp,$< $(LANE)/1_synth.sdc flow/kit.tcl flow/lane/corners.tcl flow/wire_cap.tcl flow/lane/route.tcl,$(LAYOUT_VERSION))

$(LANE)/5_route.odb: $(LANE)/stamps/route
	$(LANE_ENV) INPUT=$(LANE)/4_cts.odb SDC=$(LANE)/1_synth.sdc RESULT=$@ \
	  $(call layout,flow/lane/route.tcl,$(LANE)/logs/5_route.log)

# FILL, NETLIST AND PARASITICS
$(LANE)/stamps/finish: $(LANE)/5_route.odb FORCE
	$(call stamp,$< $(LANE)/1_synth.sdc flow/kit.tcl flow/lane/corners.tcl flow/wire_cap.tcl flow/lane/finish.tcl,$(LAYOUT_VERSION))

$(LANE)/6_final.odb $(LANE)/6_final.def $(LANE)/6_final.v $(LANE)/6_final.spef &: $(LANE)/stamps/finish
	$(LANE_ENV) INPUT=$(LANE)/5_route.odb SDC=$(LANE)/1_synth.sdc RESULT=$(LANE)/6_final \
	  $(call layout,flow/lane/finish.tcl,$(LANE)/logs/6_final.log)

# GDS
# The SRAM layouts come from the kit, as their LEF views do.
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
LANE_SRAM := RM_IHPSG13_1P_1024x64_c2_bm_bist

$(LANE)/6_final.gds: $(LANE)/6_final.def flow/gds.py
	$(KLAYOUT_PYTHON) flow/gds.py --def $< --out $@ \
	  --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  --lef $(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(LANE_SRAM).lef \
	  --cells $(PLATFORM)/gds/sg13g2_stdcell.gds $(SRAM_VIEWS)/gds/$(LANE_SRAM).gds \
	  --allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  > $(LANE)/logs/6_gds.log 2>&1

# FLOORPLAN AND SCAN CHECK
$(LANE)/reports/floorplan_check.txt: $(LANE)/6_final.def scripts/check_floorplan.tcl
	FLOORPLAN_LEVEL=moco_lane FLOORPLAN_DEF=$< FLOORPLAN_SIGNAL_LAYERS=Metal2-Metal5 \
	FLOORPLAN_LEFS="$(PLATFORM)/lef/sg13g2_tech.lef $(PLATFORM)/lef/sg13g2_stdcell.lef $(SRAM_VIEWS)/lef/$(LANE_SRAM).lef" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

# EARLY SIGN-OFF AND PICTURE
lane-early: $(LANE)/3_place.def
	signoff run signoff/moco_lane.toml --early $< --out $(LANE)/early

lane-picture: $(LANE)/reports/place.png $(LANE)/reports/final.png

$(LANE)/reports/place.png: $(LANE)/3_place.def flow/picture.tcl
	FLOW_DIR=flow INPUT=$< RESULT=$@ RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(LANE)/logs/picture.log 2>&1

$(LANE)/reports/final.png: $(LANE)/6_final.def flow/picture.tcl
	FLOW_DIR=flow INPUT=$< RESULT=$@ RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(LANE)/logs/picture_final.log 2>&1

# ABSTRACT
# The views come from the routed lane with its extracted parasitics. Timing views come from an
# SDC without the input driver, which would be counted into every arc of the view.
$(LANE)/stamps/abstract: $(LANE)/6_final.odb $(LANE)/6_final.spef FORCE
	$(call stamp,$(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE)/1_synth.sdc flow/kit.tcl flow/wire_cap.tcl flow/lane/abstract.tcl,$(LAYOUT_VERSION))

$(LANE)/abstract/moco_lane_nodriver.sdc: $(LANE)/stamps/abstract
	@mkdir -p $(@D)
	grep -v set_driving_cell $(LANE)/1_synth.sdc > $@

$(LANE)/abstract/moco_lane_%.lib: $(LANE)/abstract/moco_lane_nodriver.sdc
	$(LANE_ENV) CORNER=$* INPUT=$(LANE)/6_final.odb SPEF=$(LANE)/6_final.spef SDC=$< RESULT=$@ LEF=$(LANE)/abstract/moco_lane.lef \
	  $(call layout,flow/lane/abstract.tcl,$(LANE)/logs/7_abstract_$*.log)

$(LANE)/abstract/moco_lane.lef: $(LANE)/abstract/moco_lane_slow.lib ;

# HAND-OFF SDC
# The timer writes each from the routed lane, so port delays and clock references are plain values and names. Like
# the timing views, they carry no driving cells. 6_final.sdc is the func mode and the netlist's other modes get files
# of their own. The abstract's SDC is func. The reference pin of the port budgets must be a register's, as in
# sign-off, and the router's timer picked an SRAM clock pin, so the static timer writes these files.
LANE_SDC_ENV = FLOW_DIR=flow NETLIST=$(LANE)/6_final.v DESIGN=moco_lane SPEF=$(LANE)/6_final.spef \
  SDC=$(LANE)/abstract/moco_lane_nodriver.sdc

$(LANE)/6_final.sdc: $(LANE)/6_final.v $(LANE)/6_final.spef $(LANE)/abstract/moco_lane_nodriver.sdc flow/kit.tcl \
  flow/wire_cap.tcl flow/sdc.tcl
	$(LANE_SDC_ENV) SIGNOFF_MODE=func REFERENCE=tree RESULT=$@ sta -no_splash -exit flow/sdc.tcl > $(LANE)/logs/7_sdc_func.log 2>&1

$(LANE)/6_final_shift.sdc $(LANE)/6_final_bist.sdc: $(LANE)/6_final_%.sdc: $(LANE)/6_final.v $(LANE)/6_final.spef \
  $(LANE)/abstract/moco_lane_nodriver.sdc flow/kit.tcl flow/wire_cap.tcl flow/sdc.tcl
	$(LANE_SDC_ENV) SIGNOFF_MODE=$* REFERENCE=tree RESULT=$@ sta -no_splash -exit flow/sdc.tcl > $(LANE)/logs/7_sdc_$*.log 2>&1

# A Liberty view is timed inside a netlist whose top has another name, so the abstract's SDC names no current design.
$(LANE)/abstract/moco_lane.sdc: $(LANE)/6_final.v $(LANE)/abstract/moco_lane_nodriver.sdc flow/kit.tcl flow/wire_cap.tcl \
  flow/sdc.tcl
	$(LANE_SDC_ENV) SIGNOFF_MODE=func REFERENCE=port RESULT=$@.written \
	  sta -no_splash -exit flow/sdc.tcl > $(LANE)/logs/7_sdc_abstract.log 2>&1
	grep -v '^current_design ' $@.written > $@
	rm $@.written
