TOP := build/moco
MOCO_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/moco.json"))["files"]))')
MOCO_SDC := constraints/moco.sdc
LANE_LEF ?= build/moco_lane/abstract/moco_lane.lef
LANE_LIB ?= build/moco_lane/abstract/moco_lane_slow.lib
TOP_SIGNAL_LAYERS := Metal2-Metal5
TOP_ENV = FLOW_DIR=flow REPORTS=$(TOP)/reports SDC=$(MOCO_SDC) LANE_LEF=$(LANE_LEF) LANE_LIB=$(LANE_LIB)

.PHONY: top top-synth top-floorplan top-place top-check top-early top-picture

top: top-check
top-synth: $(TOP)/1_synth.v
top-floorplan: $(TOP)/2_3_grid.odb
top-place: $(TOP)/3_place.odb
top-check: $(TOP)/reports/floorplan_check.txt

# SYNTHESIS
# The lanes stay black boxes, timed by the lane's abstract.
$(TOP)/stamps/synth: $(LANE_LEF) FORCE
	$(call stamp,$(MOCO_RTL) $(MOCO_SDC) $(LANE_LIB) tools/synth.tcl,$(SYNTHESIS_VERSION))

$(TOP)/1_synth.v: $(TOP)/stamps/synth
	@mkdir -p $(TOP)/logs $(TOP)/reports
	SYNTH_BLACKBOXES=moco_lane SYNTH_LIBERTY=$(LANE_LIB) SYNTH_LEF=$(LANE_LEF) \
	  $(call synthesize,moco,rst_n hresetn,$@,$(MOCO_SDC),$(TOP)/synth_stages,$(MOCO_RTL)) > $(TOP)/logs/1_synth.log 2>&1

# FLOORPLAN
$(TOP)/stamps/floorplan: $(TOP)/1_synth.v FORCE
	$(call stamp,$(TOP)/1_synth.v $(MOCO_SDC) $(LANE_LEF) $(LANE_LIB) flow/kit.tcl flow/top/floorplan.tcl,$(LAYOUT_VERSION))

$(TOP)/2_1_floorplan.odb: $(TOP)/stamps/floorplan
	@mkdir -p $(TOP)/logs $(TOP)/reports
	$(TOP_ENV) NETLIST=$(TOP)/1_synth.v RESULT=$@ \
	  $(call layout,flow/top/floorplan.tcl,$(TOP)/logs/2_1_floorplan.log)

# SCAN FLOPS
$(TOP)/stamps/scan: $(TOP)/2_1_floorplan.odb FORCE
	$(call stamp,$< flow/kit.tcl flow/top/scan.tcl,$(LAYOUT_VERSION))

$(TOP)/2_2_scan.odb: $(TOP)/stamps/scan
	$(TOP_ENV) INPUT=$(TOP)/2_1_floorplan.odb RESULT=$@ \
	  $(call layout,flow/top/scan.tcl,$(TOP)/logs/2_2_scan.log)

# POWER GRID
$(TOP)/stamps/grid: $(TOP)/2_2_scan.odb FORCE
	$(call stamp,$< flow/kit.tcl flow/top/grid.tcl,$(LAYOUT_VERSION))

$(TOP)/2_3_grid.odb: $(TOP)/stamps/grid
	$(TOP_ENV) INPUT=$(TOP)/2_2_scan.odb RESULT=$@ \
	  $(call layout,flow/top/grid.tcl,$(TOP)/logs/2_3_grid.log)

# PLACEMENT
$(TOP)/stamps/place: $(TOP)/2_3_grid.odb FORCE
	$(call stamp,$< $(MOCO_SDC) flow/kit.tcl flow/top/place.tcl,$(LAYOUT_VERSION) $(TOP_SIGNAL_LAYERS))

$(TOP)/3_place.odb $(TOP)/3_place.def &: $(TOP)/stamps/place
	$(TOP_ENV) INPUT=$(TOP)/2_3_grid.odb SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) RESULT=$(TOP)/3_place \
	  $(call layout,flow/top/place.tcl,$(TOP)/logs/3_place.log)

# FLOORPLAN AND SCAN CHECK
KIT_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef

$(TOP)/reports/floorplan_check.txt: $(TOP)/3_place.def scripts/check_floorplan.tcl
	FLOORPLAN_LEVEL=moco FLOORPLAN_DEF=$< FLOORPLAN_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
	FLOORPLAN_LEFS="$(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $(LANE_LEF)" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

# EARLY SIGN-OFF
top-early: $(TOP)/3_place.def
	signoff run signoff/moco.toml --early $< --out $(TOP)/early

# PICTURE
top-picture: $(TOP)/reports/place.png

$(TOP)/reports/place.png: $(TOP)/3_place.def flow/top/picture.tcl
	FLOW_DIR=flow LANE_LEF=$(LANE_LEF) INPUT=$< RESULT=$@ RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1
