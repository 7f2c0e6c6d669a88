# IR ECO on the routed, timing-closed top. It adds TopMetal2 and its vias and nothing else, so the netlist, the
# placement and every signal wire stay as the top's own flow left them.
ECO := build/moco_eco

.PHONY: eco eco-check

eco: $(ECO)/6_final.gds $(ECO)/views/moco.lef eco-check
eco-check: $(ECO)/reports/final_check.txt

$(ECO)/stamps/ir: $(TOP)/6_final.odb FORCE
	$(call stamp,$< flow/kit.tcl eco/ir.tcl,$(LAYOUT_VERSION))

$(ECO)/6_final.odb $(ECO)/6_final.def &: $(ECO)/stamps/ir
	@mkdir -p $(ECO)/logs
	FLOW_DIR=flow INPUT=$(TOP)/6_final.odb RESULT=$(ECO)/6_final \
	  $(call layout,eco/ir.tcl,$(ECO)/logs/ir.log)

$(ECO)/6_final.gds: $(ECO)/6_final.def $(TOP_GDS_CELLS) flow/top/gds.py
	$(KLAYOUT_PYTHON) flow/top/gds.py --def $< --out $@ \
	  --tech $(PLATFORM)/sg13g2.lyt --map $(PLATFORM)/sg13g2.map \
	  --lef $(TOP_LEFS) \
	  --cells $(TOP_GDS_CELLS) \
	  --allow-empty 'RM_IHPSG13_1P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)' \
	  --blocks moco_lane > $(ECO)/logs/6_gds.log 2>&1 || { cat $(ECO)/logs/6_gds.log; exit 1; }

# The ECO's straps are new TopMetal2 shapes, so the chip needs the block's LEF written again. Timing is unchanged.
$(ECO)/views/moco.lef: $(ECO)/6_final.odb $(TOP)/6_final.spef $(TOP)/views/moco_nodriver.sdc flow/wire_cap.tcl flow/top/views.tcl
	@mkdir -p $(@D)
	$(TOP_ENV) CORNER=slow INPUT=$(ECO)/6_final.odb SPEF=$(TOP)/6_final.spef SDC=$(TOP)/views/moco_nodriver.sdc \
	  VIEWS=$(@D) $(call layout,flow/top/views.tcl,$(ECO)/logs/7_views_slow.log)

$(ECO)/reports/final_check.txt: $(ECO)/6_final.def scripts/check_floorplan.tcl
	@mkdir -p $(@D)
	FLOORPLAN_LEVEL=moco FLOORPLAN_DEF=$< FLOORPLAN_SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
	FLOORPLAN_LEFS="$(TOP_LEFS)" \
	  openroad -exit -no_splash scripts/check_floorplan.tcl > $@.new 2>&1 || { cat $@.new; exit 1; }
	mv $@.new $@
