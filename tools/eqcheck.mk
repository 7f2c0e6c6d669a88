EQUIVALENCE_CELLS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
EQUIVALENCE_BANK = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib
EQUIVALENCE_WALL_S ?= 900

.PHONY: lane-equivalence

# PLACED LANE AGAINST ITS RTL
# Scan outputs are taken off the reference and off a copy of the netlist, since the RTL ties
# them low and the chains drive them. The checker refuses paths through links and inputs in its
# working folder, so it runs in the real folder with its inputs one folder below.
lane-equivalence: lane-netlist
	rm -rf $(LANE)/equivalence
	mkdir -p $(LANE)/equivalence/in
	gatesyn ref --top moco_lane --lib $(EQUIVALENCE_CELLS) --lib $(EQUIVALENCE_BANK) --remove-port scan_out \
	  --findings $(LANE)/equivalence/in/findings.txt -o $(LANE)/equivalence/in/ref.v $(LANE_RTL) \
	  > $(LANE)/equivalence/reference.log 2>&1 || { tail -5 $(LANE)/equivalence/reference.log; exit 1; }
	sed -e '/^    scan_out,$$/d' -e 's/^ output \[1:0\] scan_out;$$/ wire [1:0] scan_out;/' \
	  $(LANE)/3_place.v > $(LANE)/equivalence/in/net.v
	cp -r $(LANE)/synth_stages $(LANE)/equivalence/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: 'moco_lane'"; \
	  echo "verilog_design2_top: 'moco_lane'"; \
	  echo "liberty_files: ['$(EQUIVALENCE_CELLS)', '$(EQUIVALENCE_BANK)']"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "report_json: report.json"; \
	} > $(LANE)/equivalence/job.yaml
	cd $$(realpath $(LANE)/equivalence) && $(call prove,job.yaml) > eqcheck.log 2>&1 \
	  || { tail -5 eqcheck.log; exit 1; }
	grep -o 'Verdict: [A-Z-]* (exit [0-9])' $(LANE)/equivalence/eqcheck.log
