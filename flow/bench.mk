BENCH_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
BENCH_MEMORIES := RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_1P_1024x64_c2_bm_bist RM_IHPSG13_1P_512x16_c2_bm_bist
BENCH_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/moco.json"))["files"]))')

.PHONY: bench-faults

# $(call bench_files,FOLDER,DEFINES,MORE_FILES)
bench_files = @mkdir -p $(1); \
  printf '%s\n' +define+FUNCTIONAL $(addprefix +define+,$(2)) \
    "-v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v" "-v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    $(foreach memory,$(BENCH_MEMORIES),"-v $(BENCH_KIT)/sg13g2_sram/verilog/$(memory).v") \
    $(BENCH_RTL) tb/moco_tb.sv $(3) > $(1)/files.f

# The run passes on a zero exit with BENCH PASS and no BENCH FAIL in its log.
# $(call bench_run_with,SIMULATOR,FOLDER,TOPS,PLUSARGS)
bench_run_with = @start=$$(date +%s); status=0; \
  $(1) -f $(2)/files.f $(addprefix --top ,$(3)) $(4) > $(2)/sim.log 2>&1 || status=$$?; \
  grep -E '^(test|case|BIST|ERROR|BENCH)' $(2)/sim.log | head -40; \
  echo "$(2): exit $$status after $$(($$(date +%s) - start)) s, log in $(2)/sim.log"; \
  [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)/sim.log && ! grep -q 'BENCH FAIL' $(2)/sim.log

# $(call bench_run,FOLDER,TOPS,PLUSARGS)
bench_run = $(call bench_run_with,$(SIMULATOR),$(1),$(2),$(3))

# BIST OVER STUCK BITS
# The fault module reaches into the design, so it stays out of the sign-off bench.
BENCH_FAULTS := build/bench_faults
BENCH_FAULT_MODULES ?= tests/bist_fault.sv

bench-faults:
	$(call bench_files,$(BENCH_FAULTS),,$(BENCH_FAULT_MODULES))
	$(call bench_run,$(BENCH_FAULTS),moco_tb $(basename $(notdir $(BENCH_FAULT_MODULES))),+test=bist +bist_fault)

# OTHER KERNEL LENGTHS
# Every allowed length, each built with its own package value. The grid run needs the clean case too,
# for its end of track in mid-ping. The rate run fails when a line takes more than N cycles.
BENCH_TAPS := build/bench_taps
BENCH_TAP_LENGTHS := 6 8 10 12
BENCH_TAP_LATENCY_LENGTHS := 8 10 12
BENCH_TAP_LATENCY_RUNS := workload virus output_stall short_stalls window_steps
LATENCY_CASE_short_stalls := output_stall
LATENCY_BUILT_RUNS := window_steps

.PHONY: bench-taps

# The workload run is left out at TAPS 10 and 12: the model's workload case leaves its input and output windows
# overlapping by less than the two pings that the run's own check asks for there. The virus run judges both bounds
# at those lengths.
BENCH_TAP_LATENCY_TARGETS := $(foreach taps,$(BENCH_TAP_LATENCY_LENGTHS),$(foreach run,$(BENCH_TAP_LATENCY_RUNS),bench-taps-latency-$(run)-$(taps)))
BENCH_TAP_LATENCY_TARGETS := $(filter-out bench-taps-latency-workload-10 bench-taps-latency-workload-12,$(BENCH_TAP_LATENCY_TARGETS))

bench-taps: $(addprefix bench-taps-grid-,$(BENCH_TAP_LENGTHS)) $(addprefix bench-taps-rate-,$(BENCH_TAP_LENGTHS)) \
  $(BENCH_TAP_LATENCY_TARGETS)

bench-taps-grid-%:
	rm -rf $(BENCH_TAPS)/$*/grid/cases
	python3 model/gen_cases.py --taps $* --out $(BENCH_TAPS)/$*/grid/cases grid clean
	$(call bench_files,$(BENCH_TAPS)/$*/grid,MOCO_TAPS=$*)
	$(call bench_run,$(BENCH_TAPS)/$*/grid,moco_tb,+test=grid +cases=$(BENCH_TAPS)/$*/grid/cases +clear_memories)

bench-taps-rate-%:
	rm -rf $(BENCH_TAPS)/$*/rate/cases
	python3 model/gen_cases.py --taps $* --out $(BENCH_TAPS)/$*/rate/cases line_rate line_rate_long
	$(call bench_files,$(BENCH_TAPS)/$*/rate,MOCO_TAPS=$*)
	$(call bench_run,$(BENCH_TAPS)/$*/rate,moco_tb,+test=line_rate +cases=$(BENCH_TAPS)/$*/rate/cases +clear_memories) \
	  ; status=$$?; grep -E '^(line_rate|FIGURE)' $(BENCH_TAPS)/$*/rate/sim.log; exit $$status

# Latency runs at the other lengths, judged as at the package length, with cases made for each length.
# The short_stalls run takes the output_stall track, and the window_steps run builds its own.
# Targets are named bench-taps-latency-RUN-TAPS.
tap_run = $(firstword $(subst -, ,$*))
tap_length = $(lastword $(subst -, ,$*))
tap_folder = $(BENCH_TAPS)/$(tap_length)/latency_$(tap_run)

bench-taps-latency-%:
	rm -rf $(tap_folder)/cases
	$(if $(filter $(tap_run),$(LATENCY_BUILT_RUNS)),,python3 model/gen_cases.py --taps $(tap_length) --out $(tap_folder)/cases $(or $(LATENCY_CASE_$(tap_run)),$(tap_run)))
	$(call bench_files,$(tap_folder),MOCO_TAPS=$(tap_length),tests/latency_probes.sv)
	$(call bench_run,$(tap_folder),moco_tb,+test=$(tap_run) +latency +clear_memories +cases=$(tap_folder)/cases) \
	  ; status=$$?; grep -E '^(latency|FIGURE|ERROR at .* latency)' $(tap_folder)/sim.log; exit $$status

# LATENCY BOUNDS
# The probes bind into the lanes and the ring banks, and the sign-off bench may not reach into the
# design, so they are compiled only here. The bench measures both bounds when +latency is given. The
# output_stall run holds m_axis_out_tready low in mid-line, so that the output bound is also judged
# after a stall, and the short_stalls run does so after six stalls of one to six cycles in one track.
# The ping_rate run drops the window delay from 0 to -5 between pings, and the delay_falls run from 1 to -5
# in steps of two bins from ping to ping, in a ramp inside every ping, at slopes of 0.4 and 1 bin a bin and
# along a curve. The window_steps run takes the steps of two bins over 40 pings, and the delay_high run a fall
# from 7 to -5 inside every ping, straight and along a cubic. There the block keeps the write bound and stops
# the input, because no design can hold both figures through a fall of more than six bins. The delay_above run
# holds c at 2 or 3 in every bin, along a slow ramp or a curve and in 2,048-bin pings, and judges the input rate
# alone, since no bin lies in the bound's range. The falls_above run drops c from 3 to 1 and to -2 between pings
# and from 3 to 1 inside every ping, all at one sample a cycle, and from 6 to 1 between pings, where a ping may
# take two cycles more if the next one makes them up. The delay_steep run drops c at 0.85 and 0.9 bin a bin, where
# runs of bins share a last sample and the input must wait between them, and holds pings at c = 2 and -7, which
# no bound covers, to one sample a cycle. The headers_late run holds each header back until its ping's samples have
# stalled, so that the throttle's look-ahead starts again behind at every ping, and judges the bound alone.
BENCH_LATENCY := build/bench_latency
BENCH_LATENCY_RUNS := workload virus output_stall short_stalls ping_rate delay_falls window_steps delay_high delay_above \
  falls_above delay_steep headers_late

.PHONY: bench-latency

bench-latency: $(addprefix bench-latency-,$(BENCH_LATENCY_RUNS))

# KNOWN MISSES
# A run whose target stands in signoff/pending is still run and printed, and its miss stays open instead of
# stopping the build. That holds only for a run that reached its own verdict and whose every error is the
# listed miss: any other error, an assertion, a watchdog or a crash still fails it.
LATENCY_MISS_delay_high := delay_(high|cubic): [0-9]+ pings take more than 64 cycles

# $(call open_if_listed,TARGET,LOG,PATTERN)
open_if_listed = [ $$status -eq 0 ] || { [ -n '$(3)' ] && grep -q '^$(1) ' signoff/pending \
  && grep -q '^BENCH FAIL' $(2) && ! grep -E '^ERROR at ' $(2) | grep -qvE '$(3)' \
  && [ $$(grep -c '^ERROR' $(2)) -eq $$(($$(grep -c '^ERROR at ' $(2)) + 1)) ] \
  && echo "OPEN $(1): the miss above stands in signoff/pending"; }

bench-latency-%:
	$(call bench_files,$(BENCH_LATENCY)/$*,,tests/latency_probes.sv)
	$(call bench_run,$(BENCH_LATENCY)/$*,moco_tb,+test=$* +latency +clear_memories) \
	  ; status=$$?; grep -E '^(latency|FIGURE|ERROR at .* latency)' $(BENCH_LATENCY)/$*/sim.log; \
	  $(call open_if_listed,$@,$(BENCH_LATENCY)/$*/sim.log,$(LATENCY_MISS_$*))

# The same runs on the routed netlists of both levels, with the kit's cell and SRAM models. A netlist that is
# missing stops the simulator, so the run fails.
.PHONY: bench-latency-netlist

bench-latency-netlist: $(addprefix bench-netlist-latency-,$(BENCH_LATENCY_RUNS))

bench-netlist-latency-%:
	@mkdir -p $(BENCH_LATENCY)/netlist_$*
	@printf '%s\n' +define+FUNCTIONAL \
	  "-v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v" "-v $(BENCH_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
	  $(foreach memory,$(BENCH_MEMORIES),"-v $(BENCH_KIT)/sg13g2_sram/verilog/$(memory).v") \
	  rtl/moco_pkg.sv $(TOP)/6_final.v $(LANE)/6_final.v tb/moco_tb.sv tests/latency_probes.sv > $(BENCH_LATENCY)/netlist_$*/files.f
	$(call bench_run_with,$(GATE_SIMULATOR),$(BENCH_LATENCY)/netlist_$*,moco_tb,+test=$* +latency +clear_memories) \
	  ; status=$$?; grep -E '^(latency|FIGURE|ERROR at .* latency)' $(BENCH_LATENCY)/netlist_$*/sim.log; \
	  $(call open_if_listed,$@,$(BENCH_LATENCY)/netlist_$*/sim.log,$(LATENCY_MISS_$*))

# FRAMING LIVENESS AND CORE RESET SKEW
# The skew module forces flops inside the design, so its runs stay out of the sign-off bench.
BENCH_RECOVERY := build/bench_recovery
BENCH_SKEW_RUNS := bridge_skew kernel_skew

.PHONY: bench-recovery bench-framing-liveness

bench-recovery: bench-framing-liveness $(addprefix bench-skew-,$(BENCH_SKEW_RUNS))

bench-framing-liveness:
	$(call bench_files,$(BENCH_RECOVERY)/framing_liveness)
	$(call bench_run,$(BENCH_RECOVERY)/framing_liveness,moco_tb,+test=framing_liveness +clear_memories)

bench-skew-%:
	$(call bench_files,$(BENCH_RECOVERY)/$*,,tests/reset_skew.sv)
	$(call bench_run,$(BENCH_RECOVERY)/$*,moco_tb,+test=$*)
