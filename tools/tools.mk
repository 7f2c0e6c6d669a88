# Team tools and their options. Every other file calls them through these names.

THREADS ?= 8

# $(call synthesize,TOP,RESETS,NETLIST,SDC,STAGES,SOURCES)
synthesize = gatesyn tools/synth.tcl $(1) "$(2)" $(3) $(4) $(5) $(THREADS) $(6)

# $(call layout,SCRIPT,LOG)
layout = laypnr -exit -no_splash -threads $(THREADS) -log $(2) $(1) > /dev/null

# Log lines of a clean layout session, for checks that read its log
LAYOUT_NOTICES := tools/layout_notices.tcl

# $(call simulate,FILE_LIST,TOP,SEED)
simulate = poppy sim -f $(1) --top $(2) --seed $(3)

# $(call prove,JOB)
prove = eqcheck --config $(1)

# Versions, hashed into the stage stamps
SYNTHESIS_VERSION := $(shell gatesyn --version 2>/dev/null | head -1)
LAYOUT_VERSION := $(shell laypnr --version 2>/dev/null | head -1)

# Four-state runs of RTL and of netlists, with the kit's cell models untimed
SIMULATOR = poppy sim --seed 1
GATE_SIMULATOR = poppy sim -nospecify --seed 1

include tools/eqcheck.mk
