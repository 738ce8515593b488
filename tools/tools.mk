# Command lines of synthesis, layout and equivalence, included by the Makefile

# Layout: $(call router,SCRIPT,LOG) runs one Tcl script of flow/ in the layout tool
router = laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# Synthesis
$(FLOW_DIR)/synth.v: $(call content,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl) | $(FLOW_DIR)/logs
	rm -rf $(FLOW_DIR)/synth_stages
	THREADS=$(THREADS) DESIGN=$(DESIGN) RTL_FILES="$(RTL_FILES)" \
	SYNTH_LIBERTY="$(LIBERTY_SLOW)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_SDC=$(SDC_FUNC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	SYNTH_STAGES=$(FLOW_DIR)/synth_stages SYNTH_NETLIST=$@.tmp \
	gatesyn tools/synth.tcl > $(FLOW_DIR)/logs/synth.log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/logs/synth.log; exit 1; }
	mv $@.tmp $@
	grep -E "FLOW-04[0-6]" $(FLOW_DIR)/logs/synth.log

# Equivalence of the stitched netlist with the RTL
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. Scan outputs leave both sides, scan_en is held low as in functional mode, and
# both resets are held for eight clocks, which covers the reset synchronizers. Where the reference holds
# an x (a division by zero, say), any value of the netlist may stand for it.
EQUIVALENCE_DIR = $(FLOW_DIR)/equivalence
EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/scan_stitch_equivalence.v

# The routed netlist is proved in a folder of its own, after the tree, the repairs and the fill
.PHONY: final-equivalence

final-equivalence: $(FLOW_DIR)/final_equivalence.v $(FLOW_DIR)/synth.v
	$(MAKE) --no-print-directory EQUIVALENCE_DIR=$(FLOW_DIR)/equivalence_final \
	  EQUIVALENCE_NETLIST=$(FLOW_DIR)/final_equivalence.v $(FLOW_DIR)/equivalence_final/pass

$(EQUIVALENCE_DIR)/pass: $(EQUIVALENCE_NETLIST) $(FLOW_DIR)/synth.v
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	cp -r $(FLOW_DIR)/synth_stages $(EQUIVALENCE_DIR)/inputs/stages
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/netlist.v
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY_SLOW)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES) \
	  > $(EQUIVALENCE_DIR)/reference.log 2>&1 || { tail -20 $(EQUIVALENCE_DIR)/reference.log; exit 1; }
	{ echo "input_paths:"; \
	  echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	  echo "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']"; \
	  echo "verilog_design1_top: $(DESIGN)"; \
	  echo "verilog_design2_top: $(DESIGN)"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(strip $(LIBERTY_SLOW)))]"; \
	  echo "mode: replace"; \
	  if grep -qE "^(x|undriven|full_case|parallel_case) " $(EQUIVALENCE_DIR)/inputs/findings.txt; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [clk, pclk]"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "reset: {rst_n: 0, presetn: 0}"; \
	  echo "reset_cycles: 8"; \
	  echo "control_rule: off"; \
	  echo "hints: ['inputs/stages']"; \
	  echo "report_json: report.json"; \
	  echo "budget_wall_s: $(EQUIVALENCE_WALL_S)"; \
	  echo "threads: $(THREADS)"; } > $(EQUIVALENCE_DIR)/job.yaml
	cd $$(realpath $(EQUIVALENCE_DIR)) && eqcheck --config job.yaml > check.log 2>&1; \
	  status=$$?; tail -5 check.log; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit $$status, not proved"; exit 1; fi
	touch $@
