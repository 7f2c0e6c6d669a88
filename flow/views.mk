# Hand-off views read back against the routed levels: LEF and Liberty pins against the design's ports, each
# corner's Liberty timed in a wrapper against the routed level with that corner's parasitics, and each hand-off SDC
# read on its views alone. The Liberty views are compared under the SDC that they were written from.
VIEWS_CHECK := build/views_check
VIEWS_CORNERS := slow typ fast

.PHONY: views-check views-check-lane

VIEWS_SDC_CHECKS := moco_lane_func moco_lane_shift moco_lane_bist moco_lane_abstract moco_func moco_shift moco_bist

views-check: $(foreach level,moco_lane moco,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/$(level)_$(corner).txt)) \
  $(foreach check,$(VIEWS_SDC_CHECKS),$(VIEWS_CHECK)/sdc_$(check).txt)
	@cat $^

# The lane's views as they stand, without remaking the lane. The results are removed first, because make -o also
# keeps make from rechecking a view that changed since the last check.
VIEWS_LANE_BUILT := $(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE)/abstract/moco_lane_nodriver.sdc $(LANE)/abstract/moco_lane.lef \
  $(foreach corner,$(VIEWS_CORNERS),$(LANE)/abstract/moco_lane_$(corner).lib)

views-check-lane:
	rm -f $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/moco_lane_$(corner).txt)
	$(MAKE) --no-print-directory $(addprefix -o ,$(VIEWS_LANE_BUILT)) \
	  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/moco_lane_$(corner).txt)

VIEWS_DESIGNS := $(foreach level,moco_lane moco,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/$(level)_$(corner).design))
.SECONDARY: $(VIEWS_DESIGNS)

VIEWS_ENV = FLOW_DIR=flow VIEWS_CORNER=$(lastword $(subst _, ,$*))

$(VIEWS_CHECK)/moco_lane_%.design: $(LANE)/6_final.odb $(LANE)/6_final.spef $(LANE)/abstract/moco_lane_nodriver.sdc \
  scripts/check_views.tcl flow/kit.tcl flow/wire_cap.tcl
	@mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_STEP=design VIEWS_LEVEL=moco_lane VIEWS_DB=$< VIEWS_SPEF=$(LANE)/6_final.spef \
	VIEWS_SDC=$(LANE)/abstract/moco_lane_nodriver.sdc VIEWS_RESULT=$@ \
	  $(call layout,scripts/check_views.tcl,$(VIEWS_CHECK)/moco_lane_$*_design.log)

$(VIEWS_CHECK)/moco_lane_%.txt: $(VIEWS_CHECK)/moco_lane_%.design $(LANE)/abstract/moco_lane_%.lib $(LANE)/abstract/moco_lane.lef
	$(VIEWS_ENV) VIEWS_STEP=view VIEWS_LEVEL=moco_lane VIEWS_DESIGN=$< VIEWS_LIB=$(word 2,$^) VIEWS_LEF=$(word 3,$^) \
	VIEWS_SDC=$(LANE)/abstract/moco_lane_nodriver.sdc VIEWS_RESULT=$@.new \
	  $(call layout,scripts/check_views.tcl,$(VIEWS_CHECK)/moco_lane_$*_view.log) || { cat $@.new; exit 1; }
	@grep -q '^VIEWS PASS' $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# The top's LEF is the IR ECO's, which has the same die and pins as the routed top.
$(VIEWS_CHECK)/moco_%.design: $(TOP)/6_final.odb $(TOP)/6_final.spef $(TOP)/views/moco_nodriver.sdc \
  $(LANE_LIB) $(LANE_TYP_LIB) $(LANE_FAST_LIB) scripts/check_views.tcl flow/kit.tcl flow/wire_cap.tcl
	@mkdir -p $(@D)
	$(VIEWS_ENV) VIEWS_STEP=design VIEWS_LEVEL=moco VIEWS_DB=$< VIEWS_SPEF=$(TOP)/6_final.spef \
	VIEWS_SDC=$(TOP)/views/moco_nodriver.sdc VIEWS_LANE_LIB=$(LANE_LIB) VIEWS_RESULT=$@ \
	  $(call layout,scripts/check_views.tcl,$(VIEWS_CHECK)/moco_$*_design.log)

$(VIEWS_CHECK)/moco_%.txt: $(VIEWS_CHECK)/moco_%.design $(TOP)/views/moco_%.lib $(ECO)/views/moco.lef
	$(VIEWS_ENV) VIEWS_STEP=view VIEWS_LEVEL=moco VIEWS_DESIGN=$< VIEWS_LIB=$(word 2,$^) VIEWS_LEF=$(word 3,$^) \
	VIEWS_SDC=$(TOP)/views/moco_nodriver.sdc VIEWS_RESULT=$@.new \
	  $(call layout,scripts/check_views.tcl,$(VIEWS_CHECK)/moco_$*_view.log) || { cat $@.new; exit 1; }
	@grep -q '^VIEWS PASS' $@.new || { cat $@.new; exit 1; }
	mv $@.new $@

# HAND-OFF SDC
# Each SDC is read in a session that loads only its views, a level's netlist with the slow Liberty of the kit and
# of the macros below it, or the lane's slow Liberty view alone. The session's log is judged once it has ended.
$(VIEWS_CHECK)/sdc_moco_lane_func.txt: $(LANE)/6_final.sdc $(LANE)/6_final.v
$(VIEWS_CHECK)/sdc_moco_lane_shift.txt: $(LANE)/6_final_shift.sdc $(LANE)/6_final.v
$(VIEWS_CHECK)/sdc_moco_lane_bist.txt: $(LANE)/6_final_bist.sdc $(LANE)/6_final.v
$(VIEWS_CHECK)/sdc_moco_lane_abstract.txt: $(LANE)/abstract/moco_lane.sdc $(LANE)/abstract/moco_lane_slow.lib
$(VIEWS_CHECK)/sdc_moco_func.txt: $(TOP)/views/moco.sdc $(TOP)/views/moco.v $(LANE_LIB)
$(VIEWS_CHECK)/sdc_moco_shift.txt: $(TOP)/views/moco_shift.sdc $(TOP)/views/moco.v $(LANE_LIB)
$(VIEWS_CHECK)/sdc_moco_bist.txt: $(TOP)/views/moco_bist.sdc $(TOP)/views/moco.v $(LANE_LIB)

$(VIEWS_CHECK)/sdc_moco_lane_%.txt: VIEWS_SDC_LEVEL := moco_lane
$(VIEWS_CHECK)/sdc_moco_%.txt: VIEWS_SDC_LEVEL := moco

$(VIEWS_CHECK)/sdc_%.txt: scripts/check_views.tcl flow/kit.tcl $(LAYOUT_NOTICES)
	@mkdir -p $(@D)
	@rm -f $(@D)/sdc_$*.read $(@D)/sdc_$*.log
	-FLOW_DIR=flow VIEWS_STEP=sdc VIEWS_LEVEL=$(VIEWS_SDC_LEVEL) VIEWS_CORNER=slow \
	VIEWS_SDC=$(filter %.sdc,$^) VIEWS_FILES="$(filter %.v %.lib,$^)" VIEWS_RESULT=$(@D)/sdc_$*.read \
	  $(call layout,scripts/check_views.tcl,$(@D)/sdc_$*.log)
	FLOW_DIR=flow VIEWS_STEP=sdc_log VIEWS_LEVEL=$(VIEWS_SDC_LEVEL) VIEWS_CORNER=slow VIEWS_NOTICES=$(LAYOUT_NOTICES) \
	VIEWS_SDC=$(filter %.sdc,$^) VIEWS_FILES="$(filter %.v %.lib,$^)" VIEWS_READ=$(@D)/sdc_$*.read \
	VIEWS_LOG=$(@D)/sdc_$*.log VIEWS_RESULT=$@.new \
	  tclsh scripts/check_views.tcl || { cat $@.new; exit 1; }
	mv $@.new $@
