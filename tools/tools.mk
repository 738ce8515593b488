# Command lines of synthesis, layout and equivalence, included by the Makefile

# Layout: $(call router,SCRIPT,LOG) runs one Tcl script of flow/ in the layout tool
router = laypnr -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# Synthesis
# $(call synthesize,NETLIST,RTL FILES,STAGES,LOG): the same settings for the flow and for an ECO
define synthesize
rm -rf $(3)
THREADS=$(THREADS) DESIGN=$(DESIGN) RTL_FILES="$(2)" \
SYNTH_LIBERTY="$(LIBERTY_SLOW)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
SYNTH_SDC=$(SDC_FUNC) SIGNOFF_SDC_DIR=$(SIGNOFF_SDC_DIR) \
SYNTH_STAGES=$(3) SYNTH_NETLIST=$(1).tmp \
gatesyn tools/synth.tcl > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }
mv $(1).tmp $(1)
grep -E "FLOW-04[0-6]" $(4)
endef

# The tall layout reads the landscape layout's netlist as it is and has no synthesis of its own.
ifneq ($(LAYOUT),tall)
$(FLOW_DIR)/synth.v: $(call content,$(RTL_FILES) $(SDC_FUNC) tools/synth.tcl) $(PERIOD_STAMP) | $(FLOW_DIR)/logs
	$(call synthesize,$@,$(RTL_FILES),$(FLOW_DIR)/synth_stages,$(FLOW_DIR)/logs/synth.log)
endif

# An ECO whose new sources are those of a commit synthesizes them with the tree's settings
$(ECO_DIR)/synth.v: $(ECO_DIR)/new/commit $(call content,$(SDC_FUNC) tools/synth.tcl) | $(ECO_DIR)/logs
	$(call synthesize,$@,$(ECO_NEW_RTL_FILES),$(ECO_DIR)/synth_stages,$(ECO_DIR)/logs/synth.log)

# Equivalence of the stitched netlist with the RTL
# The checker refuses a path through a link and inputs in its own folder, so it runs in the real folder with
# its inputs one level below. Scan outputs leave both sides, scan_en is held low as in functional mode, and
# both resets are held for eight clocks, which covers the reset synchronizers. Where the reference holds
# an x, any value of the netlist may stand for it.
EQUIVALENCE_DIR = $(FLOW_DIR)/equivalence
EQUIVALENCE_NETLIST ?= $(FLOW_DIR)/scan_stitch_equivalence.v

EQUIVALENCE_RTL ?= $(RTL_FILES)
EQUIVALENCE_SYNTH ?= $(STAGE_NETLIST)

# The released netlist is proved in a folder of its own against the RTL, after the tree, the repairs and
# the fill, and an ECO's against its new sources
.PHONY: final-equivalence eco-equivalence

final-equivalence: $(LAYOUT_DIR)/final_equivalence.v $(LAYOUT_SYNTH)
	$(MAKE) --no-print-directory EQUIVALENCE_DIR=$(LAYOUT_DIR)/equivalence_final \
	  EQUIVALENCE_NETLIST=$(LAYOUT_DIR)/final_equivalence.v EQUIVALENCE_SYNTH=$(LAYOUT_SYNTH) \
	  EQUIVALENCE_RTL="$(LAYOUT_RTL_FILES)" $(LAYOUT_DIR)/equivalence_final/pass

eco-equivalence: $(ECO_DIR)/final_equivalence.v $(ECO_NEW_SYNTH)
	$(MAKE) --no-print-directory EQUIVALENCE_DIR=$(ECO_DIR)/equivalence_final \
	  EQUIVALENCE_NETLIST=$(ECO_DIR)/final_equivalence.v EQUIVALENCE_SYNTH=$(ECO_NEW_SYNTH) \
	  EQUIVALENCE_RTL="$(ECO_NEW_RTL_FILES)" $(ECO_DIR)/equivalence_final/pass

$(EQUIVALENCE_DIR)/pass: $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_SYNTH)
	rm -rf $(EQUIVALENCE_DIR)
	mkdir -p $(EQUIVALENCE_DIR)/inputs
	cp -r $(dir $(EQUIVALENCE_SYNTH))synth_stages $(EQUIVALENCE_DIR)/inputs/stages
	cp $(EQUIVALENCE_NETLIST) $(EQUIVALENCE_DIR)/inputs/netlist.v
	gatesyn ref --top $(DESIGN) $(addprefix --lib ,$(LIBERTY_SLOW)) --remove-port scan_out \
	  --findings $(EQUIVALENCE_DIR)/inputs/findings.txt -o $(EQUIVALENCE_DIR)/inputs/reference.v $(EQUIVALENCE_RTL) \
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
