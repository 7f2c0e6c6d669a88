LANE := build/moco_lane
LANE_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/moco_lane.json"))["files"]))')
LANE_SDC ?= constraints/moco_lane.sdc
LANE_ENV = FLOW_DIR=flow REPORTS=$(LANE)/reports

.PHONY: lane lane-synth lane-floorplan lane-place lane-abstract lane-early lane-picture

lane: lane-place
lane-synth: $(LANE)/1_synth.v
lane-floorplan: $(LANE)/2_3_grid.odb
lane-place: $(LANE)/3_place.odb
lane-abstract: $(foreach corner,slow typ fast,$(LANE)/abstract/moco_lane_$(corner).lib) $(LANE)/abstract/moco_lane.lef

# SYNTHESIS
$(LANE)/stamps/synth: FORCE
	$(call stamp,$(LANE_RTL) $(LANE_SDC) tools/synth.tcl,$(SYNTHESIS_VERSION))

$(LANE)/1_synth.v: $(LANE)/stamps/synth
	@mkdir -p $(LANE)/logs $(LANE)/reports
	$(call synthesize,moco_lane,rst_n,$@,$(LANE_SDC),$(LANE)/synth_stages,$(LANE_RTL)) > $(LANE)/logs/1_synth.log 2>&1
	cp $(LANE_SDC) $(LANE)/1_synth.sdc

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

# EARLY SIGN-OFF AND PICTURE
lane-early: $(LANE)/3_place.def
	signoff run signoff/moco_lane.toml --early $< --out $(LANE)/early

lane-picture: $(LANE)/reports/place.png

$(LANE)/reports/place.png: $(LANE)/3_place.def flow/picture.tcl
	FLOW_DIR=flow INPUT=$< RESULT=$@ RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/picture.tcl > $(LANE)/logs/picture.log 2>&1

# ABSTRACT
# Timing views come from an SDC without the input driver, which would be counted into
# every arc of the view.
$(LANE)/stamps/abstract: $(LANE)/3_place.odb FORCE
	$(call stamp,$< $(LANE)/1_synth.sdc flow/kit.tcl flow/lane/abstract.tcl,$(LAYOUT_VERSION))

$(LANE)/abstract/moco_lane.sdc: $(LANE)/stamps/abstract
	@mkdir -p $(@D)
	grep -v set_driving_cell $(LANE)/1_synth.sdc > $@

$(LANE)/abstract/moco_lane_%.lib: $(LANE)/abstract/moco_lane.sdc
	$(LANE_ENV) CORNER=$* INPUT=$(LANE)/3_place.odb SDC=$< RESULT=$@ LEF=$(LANE)/abstract/moco_lane.lef \
	  $(call layout,flow/lane/abstract.tcl,$(LANE)/logs/4_abstract_$*.log)

$(LANE)/abstract/moco_lane.lef: $(LANE)/abstract/moco_lane_slow.lib ;
