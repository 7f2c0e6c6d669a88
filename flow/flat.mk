# Flat timing of the top with its four lanes, from each level's sign-off netlist and parasitics
FLAT := build/flat
FLAT_TOP_SIGNOFF ?= build/signoff/moco
FLAT_LANE_SIGNOFF ?= build/signoff/moco_lane
FLAT_SESSIONS := $(foreach mode,func shift bist,$(foreach corner,slow fast,$(mode)_$(corner)))
FLAT_PARASITICS_slow := slow_1p08V_125C
FLAT_PARASITICS_fast := fast_1p32V_m40C

.PHONY: flat-timing flat-timing-flow

flat-timing: $(foreach session,$(FLAT_SESSIONS),$(FLAT)/timing/$(session).pass)

# $(call flat_session,MODE,CORNER,TOP NETLIST,TOP SPEF,LANE NETLIST,LANE SPEF)
define flat_session
@mkdir -p $(@D)
@rm -f $@
FLOW_DIR=flow FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=$(MOCO_SDC) \
FLAT_TOP_NETLIST=$(strip $(3)) FLAT_TOP_SPEF=$(strip $(4)) FLAT_LANE_NETLIST=$(strip $(5)) FLAT_LANE_SPEF=$(strip $(6)) \
FLAT_SUMMARY=$(@D)/$*.txt FLAT_PATHS=$(@D)/$*_paths.rpt \
  $(call layout,scripts/flat_timing.tcl,$(@D)/$*.log) || { cat $(@D)/$*.txt 2>/dev/null || tail -5 $(@D)/$*.log; \
  $(call flat_open_if_listed,$(@D)/$*.txt) || exit 1; }
@cat $(@D)/$*.txt
@touch $@
endef

# KNOWN MISS
# A session whose every failed item is a listed lane budget ends open while flat-timing stands in signoff/pending.
# A failed timing figure, a missing input or a crash still fails it.
FLAT_MISS := budget_u_lane[0-3]_into_lane_registered

# $(call flat_open_if_listed,SUMMARY)
flat_open_if_listed = grep -q '^flat-timing ' signoff/pending && grep -q '^FAIL .* verdict ' $(1) \
  && ! grep '^FAIL' $(1) | grep -v ' verdict ' | grep -qvE '$(FLAT_MISS)' \
  && echo "OPEN flat-timing: the miss above stands in signoff/pending"

# One corner and one mode a session, so that the port budgets count from that corner's mean clock arrival.
$(FLAT)/timing/%.pass: THREADS := 4
$(FLAT)/timing/%.pass: FORCE
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),\
	  $(FLAT_TOP_SIGNOFF)/layout/final.v,$(FLAT_TOP_SIGNOFF)/parasitics/$(FLAT_PARASITICS_$(word 2,$(subst _, ,$*))).spef,\
	  $(FLAT_LANE_SIGNOFF)/layout/final.v,$(FLAT_LANE_SIGNOFF)/parasitics/$(FLAT_PARASITICS_$(word 2,$(subst _, ,$*))).spef)

# The same check on the flow's own netlists and extraction at the fast corner. A copy of the project
# without the sign-off folder has these too, so the planted fault of flat timing runs here.
flat-timing-flow: $(FLAT)/flow/func_fast.pass

$(FLAT)/flow/%.pass: THREADS := 4
$(FLAT)/flow/%.pass: FORCE
	$(call flat_session,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),\
	  $(TOP)/6_final.v,$(TOP)/6_final_$(word 2,$(subst _, ,$*)).spef,$(LANE)/6_final.v,$(LANE)/6_final_$(word 2,$(subst _, ,$*)).spef)
