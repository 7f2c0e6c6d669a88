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
	$(call stamp,$< $(MOCO_SDC) $(LANE_LIB) flow/kit.tcl flow/top/place.tcl,$(LAYOUT_VERSION) $(TOP_SIGNAL_LAYERS))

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
top-picture: $(TOP)/reports/place.png $(TOP)/reports/final.png

$(TOP)/reports/place.png: $(TOP)/3_place.def flow/top/picture.tcl
	FLOW_DIR=flow LANE_LEF=$(LANE_LEF) INPUT=$< RESULT=$@ RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/top/picture.tcl > $(TOP)/logs/picture.log 2>&1

# CLOCK TREE, ROUTING AND FINISH
# Every stage from the tree on times all three modes at the slow and the fast corner.
LANE_FAST_LIB = $(subst _slow.lib,_fast.lib,$(LANE_LIB))
LANE_TYP_LIB = $(subst _slow.lib,_typ.lib,$(LANE_LIB))
LANE_GDS ?= build/moco_lane/6_final.gds
TOP_SCENES = flow/kit.tcl flow/top/scenes.tcl $(MOCO_SDC) $(LANE_LIB) $(LANE_FAST_LIB)
TOP_STAGE_ENV = $(TOP_ENV) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS)

.PHONY: top-cts top-route top-final top-gds top-views top-final-check

top-cts: $(TOP)/4_cts.odb
top-route: $(TOP)/5_route.odb
top-final: $(TOP)/6_final.odb
top-gds: $(TOP)/6_final.gds
top-views: $(TOP)/views/moco.gds $(TOP)/views/moco.lef $(TOP)/views/moco.v $(TOP)/views/moco.spef \
  $(foreach corner,slow typ fast,$(TOP)/views/moco_$(corner).lib) $(TOP)/views/moco.sdc $(TOP)/views/moco_shift.sdc \
  $(TOP)/views/moco_bist.sdc

$(TOP)/stamps/cts: $(TOP)/3_place.odb $(LANE_FAST_LIB) FORCE
	$(call stamp,$< $(TOP_SCENES) flow/top/cts.tcl,$(LAYOUT_VERSION) $(TOP_SIGNAL_LAYERS))

$(TOP)/4_cts.odb: $(TOP)/stamps/cts
	$(TOP_STAGE_ENV) INPUT=$(TOP)/3_place.odb RESULT=$@ \
	  $(call layout,flow/top/cts.tcl,$(TOP)/logs/4_cts.log)

$(TOP)/stamps/route: $(TOP)/4_cts.odb FORCE
	$(call stamp,$< $(TOP_SCENES) flow/wire_cap.tcl flow/top/wire_rc.tcl flow/top/route.tcl,$(LAYOUT_VERSION) $(TOP_SIGNAL_LAYERS))

$(TOP)/5_route.odb: $(TOP)/stamps/route
	$(TOP_STAGE_ENV) INPUT=$(TOP)/4_cts.odb RESULT=$@ \
	  $(call layout,flow/top/route.tcl,$(TOP)/logs/5_route.log)

# Hold misses left by detailed routing are repaired on the routed database, with extracted parasitics.
$(TOP)/stamps/hold: $(TOP)/5_route.odb FORCE
	$(call stamp,$< $(TOP_SCENES) flow/wire_cap.tcl flow/top/wire_rc.tcl flow/top/hold.tcl,$(LAYOUT_VERSION) $(TOP_SIGNAL_LAYERS))

$(TOP)/5_1_hold.odb: $(TOP)/stamps/hold
	$(TOP_STAGE_ENV) INPUT=$(TOP)/5_route.odb RESULT=$(TOP)/5_1_hold \
	  $(call layout,flow/top/hold.tcl,$(TOP)/logs/5_1_hold.log)

$(TOP)/stamps/final: $(TOP)/5_1_hold.odb FORCE
	$(call stamp,$< $(TOP_SCENES) flow/wire_cap.tcl flow/top/wire_rc.tcl flow/top/finish.tcl,$(LAYOUT_VERSION))

$(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.v $(TOP)/6_final.spef &: $(TOP)/stamps/final
	$(TOP_STAGE_ENV) INPUT=$(TOP)/5_1_hold.odb RESULT=$(TOP)/6_final \
	  $(call layout,flow/top/finish.tcl,$(TOP)/logs/6_final.log)

# GDS
# The lane's and the SRAMs' own layouts replace their abstracts. The kernel memory's comes from the kit.
TOP_LEFS = $(KIT_LEF)/sg13g2_tech.lef $(KIT_LEF)/sg13g2_stdcell.lef $(SRAM_LEF)/RM_IHPSG13_1P_512x16_c2_bm_bist.lef $(LANE_LEF)
TOP_GDS_CELLS = $(FLOW_HOME)/platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds \
  $(SRAM_VIEWS)/gds/RM_IHPSG13_1P_512x16_c2_bm_bist.gds $(LANE_GDS)

$(TOP)/6_final.gds: $(TOP)/6_final.def $(TOP_GDS_CELLS) flow/top/gds.py
	$(KLAYOUT_PYTHON) flow/top/gds.py --def $< --out $@ \
	  --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  --lef $(TOP_LEFS) \
	  --cells $(TOP_GDS_CELLS) \
	  --allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  --blocks moco_lane > $(TOP)/logs/6_gds.log 2>&1 || { cat $(TOP)/logs/6_gds.log; exit 1; }

# HAND-OFF VIEWS
# Timing views are written one corner a session, from an SDC without the input driver, which would otherwise be
# counted into every arc of the view.
$(TOP)/views/moco_nodriver.sdc: $(MOCO_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(TOP)/views/moco_%.lib: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP)/views/moco_nodriver.sdc $(LANE_LIB) $(LANE_TYP_LIB) \
  $(LANE_FAST_LIB) flow/wire_cap.tcl flow/top/views.tcl
	$(TOP_ENV) CORNER=$* INPUT=$< SPEF=$(TOP)/6_final.spef SDC=$(TOP)/views/moco_nodriver.sdc VIEWS=$(TOP)/views \
	  $(call layout,flow/top/views.tcl,$(TOP)/logs/7_views_$*.log)

$(TOP)/views/moco.lef: $(TOP)/views/moco_slow.lib ;

# HAND-OFF SDC
# One file a mode, written by the static timer from the routed top with the slow parasitics, so that the port budgets
# count from a register clock pin near the tree's mean arrival, as in sign-off.
TOP_SDC_ENV = FLOW_DIR=flow NETLIST=$(TOP)/6_final.v DESIGN=moco SPEF=$(TOP)/6_final.spef MACRO_LIB=$(LANE_LIB) \
  SDC=$(TOP)/views/moco_nodriver.sdc REFERENCE=tree

$(TOP)/views/moco.sdc: $(TOP)/6_final.v $(TOP)/6_final.spef $(TOP)/views/moco_nodriver.sdc $(LANE_LIB) flow/kit.tcl \
  flow/wire_cap.tcl flow/sdc.tcl
	$(TOP_SDC_ENV) MOCO_MODE=func RESULT=$@ sta -no_splash -exit flow/sdc.tcl > $(TOP)/logs/7_sdc_func.log 2>&1

$(TOP)/views/moco_shift.sdc $(TOP)/views/moco_bist.sdc: $(TOP)/views/moco_%.sdc: $(TOP)/6_final.v $(TOP)/6_final.spef \
  $(TOP)/views/moco_nodriver.sdc $(LANE_LIB) flow/kit.tcl flow/wire_cap.tcl flow/sdc.tcl
	$(TOP_SDC_ENV) MOCO_MODE=$* RESULT=$@ sta -no_splash -exit flow/sdc.tcl > $(TOP)/logs/7_sdc_$*.log 2>&1

$(TOP)/views/moco.%: $(TOP)/6_final.%
	@mkdir -p $(@D)
	cp $< $@

# The routed top is held to the same floorplan rules, now with its wires.
top-final-check: $(TOP)/reports/final_check.txt

$(TOP)/reports/final_check.txt: $(TOP)/6_final.def scripts/check_floorplan.tcl
	FLOORPLAN_LEVEL=moco FLOORPLAN_DEF=$< FLOORPLAN_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
	FLOORPLAN_LEFS="$(TOP_LEFS)" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@

$(TOP)/reports/final.png: $(TOP)/6_final.def flow/top/picture.tcl
	FLOW_DIR=flow LANE_LEF=$(LANE_LEF) INPUT=$< RESULT=$@ RESOLUTION=2.5 QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_splash flow/top/picture.tcl > $(TOP)/logs/picture_final.log 2>&1
