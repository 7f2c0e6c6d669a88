# Hand-off views read back against the routed levels: LEF and Liberty pins against the design's ports, and each
# corner's Liberty timed in a wrapper against the routed level with that corner's parasitics
VIEWS_CHECK := build/views_check
VIEWS_CORNERS := slow typ fast

.PHONY: views-check views-check-lane

views-check: $(foreach level,moco_lane moco,$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_CHECK)/$(level)_$(corner).txt))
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
