# Checks of the project's own beside sign-off

CHECK_DIR := $(if $(filter tall,$(LAYOUT)),$(FLOW_DIR)/checks,build/checks)
CHECK_TIMEOUT ?= 300

# Last layout database and netlist of the flow, and the extraction of its DEF
CHECK_DATABASE ?= $(LAYOUT_DIR)/final.odb
CHECK_PARASITICS ?= $(LAYOUT_DIR)/views/$(DESIGN).spef
export CHECK_PARASITICS
CLOCK_DATABASE ?= $(CHECK_DATABASE)
VT_LAYOUT ?= $(CHECK_DATABASE:.odb=.def)
SCAN_NETLIST ?= $(LAYOUT_DIR)/final.v

# The netlist of a stage is written with its DEF
$(FLOW_DIR)/%.v: $(FLOW_DIR)/%.def
	test -f $@

# Typical and fast corners: the same Vt split as the slow one, and the SRAMs' only view
LIBERTY_LVT_TT ?= $(subst _SS_,_TT_,$(LIBERTY_LVT_SS))
LIBERTY_SLVT_TT ?= $(subst _SS_,_TT_,$(LIBERTY_SLVT_SS))
LIBERTY_LVT_FF ?= $(subst _SS_,_FF_,$(LIBERTY_LVT_SS))
LIBERTY_SLVT_FF ?= $(subst _SS_,_FF_,$(LIBERTY_SLVT_SS))
LIBERTY_TYPICAL ?= $(LIBERTY_LVT_TT) $(LIBERTY_SLVT_TT) $(LIBERTY_MACROS)
LIBERTY_FAST ?= $(LIBERTY_LVT_FF) $(LIBERTY_SLVT_FF) $(LIBERTY_MACROS)
RCX_RULES ?= $(PLATFORM_DIR)/rcx_patterns.rules

export LIBERTY_TYPICAL LIBERTY_FAST RCX_RULES

# Core period of the functional constraints that a check times with; the stall is checked at both grades
CHECK_PERIOD ?= $(CORE_PERIOD)

# $(call check_router,SCRIPT,DATABASE,LOG): the router's run of a check script, under a time limit
check_router = CHECK_DATABASE=$(2) CHECK_LOG=$(3) CORE_PERIOD=$(CHECK_PERIOD) timeout $(CHECK_TIMEOUT) $(call router,$(1),$(3)) > /dev/null

.PHONY: checks stall-slack clock-check vt-check vt-groups spare-check reset-x scan-shift forced-stall

# Every check runs, and the list of those that failed ends the run. The tall layout shares the RTL and the
# testbenches, so it runs the checks of its layout alone, and the landscape's list ends with them.
LAYOUT_CHECKS := stall-slack clock-check vt-check vt-groups spare-check scan-shift final-equivalence
ifeq ($(LAYOUT),tall)
  CHECKS := $(LAYOUT_CHECKS) check-floorplan
  # The tall layout has no mean-arrival target, and its clock check prints the means.
  export CLOCK_MEAN_HELD := 0
else
  CHECKS := $(LAYOUT_CHECKS) reset-x forced-stall pcm-held tall-checks
endif

checks:
	@failed=""; \
	for check in $(CHECKS); do \
	  $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "checks: FAIL$$failed"; exit 1; fi; \
	echo "checks: PASS"

$(CHECK_DIR):
	mkdir -p $@

# Global stall slack at each corner, at every grade's period
stall-slack: $(CHECK_DATABASE) $(CHECK_PARASITICS) | $(CHECK_DIR)
	@failed=0; \
	for period in $(CORE_PERIODS); do \
	  log=$(CHECK_DIR)/stall_$$period.log; \
	  $(MAKE) --no-print-directory CHECK_PERIOD=$$period STALL_LOG=$$log stall-slack-period || failed=1; \
	done; \
	exit $$failed

.PHONY: stall-slack-period

stall-slack-period: $(CHECK_DATABASE) $(CHECK_PARASITICS) | $(CHECK_DIR)
	$(call check_router,scripts/report_stall.tcl,$<,$(STALL_LOG)) \
	  || { grep -E "^stall: |Error|ERROR" $(STALL_LOG); echo "stall: FAIL at $(CHECK_PERIOD) ps, see $(STALL_LOG)"; exit 1; }
	grep -E "^stall: " $(STALL_LOG) | sed -e 's/^stall: /stall: $(CHECK_PERIOD) ps: /'
	grep -qx "stall: PASS" $(STALL_LOG)

# Clock insertion, skew and clock pin slew at each corner
# Every corner runs, and the check fails after the last one if any missed.
clock-check: $(CLOCK_DATABASE) $(CHECK_PARASITICS) | $(CHECK_DIR)
	@failed=0; \
	for corner in ss tt ff; do \
	  log=$(CHECK_DIR)/clock_$$corner.log; \
	  CHECK_CORNER=$$corner $(call check_router,scripts/report_clock_tree.tcl,$<,$$log) || failed=1; \
	  grep -E "^clock: |Error|ERROR" $$log; \
	  grep -qx "clock: $$corner: PASS" $$log || failed=1; \
	done; \
	exit $$failed

# Threshold voltage shares, LVT flops and clock buffers, utilisation
vt-check: $(VT_LAYOUT) | $(CHECK_DIR)
	timeout $(CHECK_TIMEOUT) python3 scripts/check_cells --def $< --settings flow/settings.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# SLVT cells by the group of their worst setup path at SS, in the groups of the timing summary
vt-groups: $(CHECK_DATABASE) $(CHECK_PARASITICS) | $(CHECK_DIR)
	$(call check_router,scripts/report_vt_groups.tcl,$<,$(CHECK_DIR)/vt_groups.log) \
	  || { grep -E "^vt: |Error|ERROR" $(CHECK_DIR)/vt_groups.log; echo "vt-groups: FAIL, see $(CHECK_DIR)/vt_groups.log"; exit 1; }
	grep -E "^vt: " $(CHECK_DIR)/vt_groups.log
	grep -q "^vt: complete" $(CHECK_DIR)/vt_groups.log

# Spare and revision cells of the routed layout, held to the stitched placement, the settings' mix and reach,
# and the RTL's revision
# A metal-only release is held to its base's routed layout, less the spares that its patch used.
# A new layout holds its spares where they were placed, and a metal-only ECO's where its start had them, less
# those that it used or cut.
spare-check: $(LAYOUT_DIR)/final.def $(if $(LAYOUT_IS_ECO),$(LAYOUT_PATCH_REPORT),$(FLOW_DIR)/scan_stitch.def) | $(CHECK_DIR)
	timeout $(CHECK_TIMEOUT) python3 scripts/check_spares --def $(LAYOUT_DIR)/final.def \
	  $(if $(LAYOUT_IS_ECO),--placed $(ECO_START)/final.def --used $(LAYOUT_DIR)/eco_spares.txt --cut $(LAYOUT_DIR)/eco_cut_cells.txt,--placed $(FLOW_DIR)/scan_stitch.def) \
	  --settings flow/settings.tcl --package rtl/vocoder_pkg.sv

# Control outputs known after reset, four-state RTL
reset-x: | $(CHECK_DIR)
	$(call reset_x_simulation,$(CHECK_DIR)/reset_x,1)
	$(call reset_x_simulation,$(CHECK_DIR)/reset_x,2)

# The forced-stall testbench in the four-state simulator
# Its SRAM clock assertions hold at every edge of every run: a selected SRAM gets exactly one clock edge, an
# unselected one none unless scan_en is high, and a forced stalled edge clocks no weight SRAM for a read. The
# runs are those of the [[extra_bench]] entry in signoff/vocoder_layout.toml.
FORCED_STALL_DIR := $(CHECK_DIR)/forced_stall
FORCED_STALL_FILES := tb/weight_source.sv tb/mel_source.sv tb/pcm_sink.sv tb/tb_forced_stall.sv
FORCED_STALL_RUNS := workload:1 deep:2 rings:3

.PHONY: forced-stall

forced-stall:
	@$(call forced_stall_simulation,$(FORCED_STALL_DIR),$(FORCED_STALL_RUNS))

# STATUS.PCM_HELD in the four-state simulator, the pcm_held test of the top-level testbench at two seeds
# The faults of tests/faults/pcm_held_*.patch are planted under this target ([[fault]] in signoff/vocoder.toml).
PCM_HELD_DIR := $(CHECK_DIR)/pcm_held
PCM_HELD_FILES := tb/weight_source.sv tb/mel_source.sv tb/pcm_sink.sv tb/tb_vocoder.sv
PCM_HELD_CASES ?= $(LAYOUT_SOURCE)/tests/cases
PCM_HELD_SEEDS := 1 2

.PHONY: pcm-held

pcm-held:
	@$(call pcm_held_simulation,$(PCM_HELD_DIR),$(PCM_HELD_CASES),$(PCM_HELD_SEEDS))

# Scan shift through every chain of the stitched netlist
# Cell models come from the kit's Liberty, except the clock gates and the SRAMs, which have behavioural models.
# The SRAMs' gates are a larger drive of the same cell, and their models are copies of the first one's.
SCAN_DIR := $(CHECK_DIR)/scan_shift
SCAN_MODELS := $(addprefix tb/models/,ICGx1_ASAP7_75t_L.v fakeram7_256x256.v fakeram_256x64.v) $(SCAN_DIR)/clock_gates.v
SCAN_GATE_SIZES := 2 3 4 5

$(SCAN_DIR)/clock_gates.v: tb/models/ICGx1_ASAP7_75t_L.v | $(CHECK_DIR)
	mkdir -p $(@D)
	for size in $(SCAN_GATE_SIZES); do sed -e "s/ICGx1_/ICGx$${size}_/" $<; done > $@.tmp
	mv $@.tmp $@

$(SCAN_DIR)/cells.v: $(LIBERTY_LVT_SS) $(LIBERTY_SLVT_SS) | $(CHECK_DIR)
	mkdir -p $(@D)
	yosys -q -l $(SCAN_DIR)/cells.log -p "$(foreach library,$^,read_liberty -ignore_miss_func $(library);) write_verilog -noattr $@.tmp"
	mv $@.tmp $@

scan-shift: $(SCAN_NETLIST) $(SCAN_DIR)/cells.v $(SCAN_DIR)/clock_gates.v
	timeout $(CHECK_TIMEOUT) python3 scripts/scan_chains --netlist $(SCAN_NETLIST) --output $(SCAN_DIR)/chains.svh
	$(call scan_shift_simulation,$(SCAN_DIR),$(SCAN_DIR)/cells.v $(SCAN_MODELS) $(SCAN_NETLIST),1)

# Worst setup paths at SS and hold paths at FF by group, one corner a session, with tables for the run record
# PATHS_SPEF names an extraction to read in place of the script's own.
PATHS_DIR ?= $(CHECK_DIR)/paths
PATHS_SPEF ?=
export PATHS_SPEF

.PHONY: paths

paths: $(CHECK_DATABASE) $(CHECK_PARASITICS)
	mkdir -p $(PATHS_DIR)
	@failed=0; \
	for corner in ss ff; do \
	  log=$(PATHS_DIR)/paths_$$corner.log; \
	  CHECK_CORNER=$$corner $(call check_router,scripts/report_paths.tcl,$<,$$log) || failed=1; \
	  grep -E "^paths: |Error|ERROR" $$log; \
	  grep -q "^paths: $$corner: complete" $$log || failed=1; \
	done; \
	exit $$failed

# Hand-off views against the routed block, run once after make views and not part of checks
# Each Liberty model, functional and scan shift, is timed in a top of one instance and held to flat timing of
# the block at its corner, with sign-off's parasitics and the constraints that the model was written from.
# The LEF is held to the DEF, and each grade's written constraints to its period.
VIEW_CHECK_DIR ?= $(CHECK_DIR)/views
VIEW_CHECK_LAYOUT ?= $(LAYOUT_DIR)/final.def
VIEW_CHECK_LEF ?= $(VIEW_DIR)/$(DESIGN).lef
VIEW_CHECK_MODELS ?= $(VIEW_DIR)
VIEW_CHECK_PARASITICS ?= build/signoff/$(firstword $(SIGNOFF_GRADES))/parasitics
VIEW_CHECK_MODES ?= func shift
VIEW_SHIFT_MODEL_SDC ?= $(dir $(VIEW_MODEL_SDC))shift_model.sdc

# Slews and loads that a top presents
# Inputs and clock ports switch as a BUFx2 drives them, beside the pin (2.88 fF: 22 ps at SS, 15 ps at TT,
# 10.5 ps at FF) or at the end of about 150 um of top wire (23 fF: 137, 89 and 63 ps). The typical slews
# come from the same drivers, so they lie between the slow and fast ones. Outputs carry one gate beside the
# pin (1 fF), sign-off's 5 fF and such a wire (20 fF), which falls between the model's table points.
VIEW_CHECK_SLEWS_slow ?= 20 140
VIEW_CHECK_SLEWS_typical ?= 15 90
VIEW_CHECK_SLEWS_fast ?= 10 65
VIEW_CHECK_LOADS ?= 1 5 20

# Largest difference, model less flat, for each figure
# Setup and the late clock-to-output get a sixth of the top's 30 ps setup uncertainty, hold and the early
# clock-to-output a quarter of its 8 ps hold uncertainty. A BUFx2 that a port drives in the top changes by
# about 0.3 ps for each ps of slew at SS, so 5 ps of port slew costs it 1.5 ps. A BUFx2 at SS takes about
# 3 ps per fF, so 0.1 fF of pin load or of the load that an output accepts moves its delay by 0.3 ps. An
# input's slew limit is held to 1 ps of the kit's 320 ps.
VIEW_CHECK_TOLERANCES ?= setup=5 hold=2 clock_output_late=5 clock_output_early=2 transition=5 capacitance=0.1 \
  max_capacitance=0.1 max_transition=1

view_check_model = $(VIEW_CHECK_MODELS)/$(DESIGN)_$(if $(filter shift,$(1)),shift_)$(2).lib
view_check_sdc = $(if $(filter shift,$(1)),$(VIEW_SHIFT_MODEL_SDC),$(VIEW_MODEL_SDC))
view_check_spef.slow := SS
view_check_spef.typical := TT
view_check_spef.fast := FF
view_check_parasitics = $(VIEW_CHECK_PARASITICS)/$(view_check_spef.$(1)).spef
view_check_inputs = $(VIEW_CHECK_LAYOUT) $(VIEW_CHECK_LEF) $(VIEW_DIR)/$(DESIGN).v $(VIEW_FUNC_SDCS) $(VIEW_DIR)/$(DESIGN)_shift.sdc \
  $(foreach mode,$(VIEW_CHECK_MODES),$(call view_check_sdc,$(mode)) \
    $(foreach corner,$(VIEW_CORNERS),$(call view_check_model,$(mode),$(corner)) $(call view_check_parasitics,$(corner))))

# $(call view_check_session,MODE,CORNER,SIDE,SETTINGS,DATABASE): one session of check_views.tcl
view_check_session = CHECK_CORNER=$(2) CHECK_SDC=$(call view_check_sdc,$(1)) CHECK_SLEWS="$(VIEW_CHECK_SLEWS_$(2))" \
  CHECK_LOADS="$(VIEW_CHECK_LOADS)" CHECK_OUTPUT=$(VIEW_CHECK_DIR)/$(3)_$(1)_$(2).txt $(4) \
  $(call check_router,scripts/check_views.tcl,$(5),$(VIEW_CHECK_DIR)/$(3)_$(1)_$(2).log) \
  || { grep -E "Error|ERROR" $(VIEW_CHECK_DIR)/$(3)_$(1)_$(2).log; echo "view-check: the $(3) session of $(1) at $(2) stopped"; exit 1; }

# $(call view_check_period,GRADE): the core clock period of one grade's written constraints
view_check_period = file=$(VIEW_DIR)/$(DESIGN)_$(call view_grade_sdc,$(1)).sdc; \
  period=$$(awk '$$1 == "create_clock" && / -name clk / { for (i = 2; i < NF; i++) if ($$i == "-period") print $$(i + 1) }' $$file); \
  if [ -n "$$period" ] && awk -v found="$$period" 'BEGIN { exit !(found + 0 == $(call view_grade_period,$(1))) }'; then \
    echo "view-check: $$file clocks clk at $$period ps"; \
  else \
    echo "view-check: FAIL, $$file clocks clk at '$$period' ps, where its grade needs $(call view_grade_period,$(1))"; status=1; \
  fi;

.PHONY: view-check

view-check: views | $(CHECK_DIR)
	@for file in $(view_check_inputs); do \
	  test -f $$file || { echo "view-check: $$file is missing"; exit 1; }; \
	done
	rm -rf $(VIEW_CHECK_DIR)
	mkdir -p $(VIEW_CHECK_DIR)
	$(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CORNERS),\
	  $(call view_check_session,$(mode),$(corner),model,CHECK_MODEL=$(call view_check_model,$(mode),$(corner)) \
	    CHECK_NETLIST=$(VIEW_DIR)/$(DESIGN).v CHECK_WRAPPER=$(VIEW_CHECK_DIR)/top.v); \
	  $(call view_check_session,$(mode),$(corner),flat,CHECK_SPEF=$(call view_check_parasitics,$(corner)),$(VIEW_CHECK_LAYOUT));)) \
	true
	status=0; \
	timeout $(CHECK_TIMEOUT) python3 scripts/check_views timing $(addprefix --tolerance ,$(VIEW_CHECK_TOLERANCES)) \
	  --table $(VIEW_CHECK_DIR)/timing.txt $(foreach mode,$(VIEW_CHECK_MODES),$(foreach corner,$(VIEW_CORNERS),\
	    --run $(mode)_$(corner) $(VIEW_CHECK_DIR)/model_$(mode)_$(corner).txt $(VIEW_CHECK_DIR)/flat_$(mode)_$(corner).txt)) \
	  || status=1; \
	timeout $(CHECK_TIMEOUT) python3 scripts/check_views abstract --lef $(VIEW_CHECK_LEF) --def $(VIEW_CHECK_LAYOUT) || status=1; \
	$(foreach grade,$(VIEW_GRADES),$(call view_check_period,$(grade))) \
	$(MAKE) --no-print-directory view-period-check || status=1; \
	exit $$status

# The functional models written again at each other grade's period must equal the built ones apart from
# their comment lines, so that one set of models serves every grade. The minimum period alone moves, by
# about 0.0002 ps from one period to the next, and it is held to 0.01 ps. VIEW_PERIOD_MODEL_slow, _typical
# and _fast can name other models to hold.
VIEW_PERIOD_DIR ?= $(CHECK_DIR)/views_period
VIEW_PERIOD_TOLERANCE ?= 0.01
VIEW_OTHER_PERIODS = $(filter-out $(CORE_PERIOD),$(CORE_PERIODS))
view_period_model = $(or $(VIEW_PERIOD_MODEL_$(1)),$(VIEW_DIR)/$(DESIGN)_$(1).lib)

# $(call view_period_compare,CORNER,PERIOD): the model of one corner written at one period against the built one
view_period_compare = written=$(VIEW_PERIOD_DIR)/$(DESIGN)_$(1)_$(2).lib; \
  if [ ! -s $(call view_period_model,$(1)) ]; then \
    echo "view-period-check: FAIL, $(call view_period_model,$(1)) is missing or empty"; status=1; \
  elif ! STAGE_INPUT=$(LAYOUT_DIR)/final.odb VIEW_CORNER=$(1) VIEW_LIBERTY_FILES="$(view_liberty.$(1))" \
    VIEW_SPEF=$(VIEW_DIR)/$(DESIGN).spef VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_LIBERTY=$$written CORE_PERIOD=$(2) \
    $(call router,flow/write_timing_view.tcl,$(VIEW_PERIOD_DIR)/$(1)_$(2).log) > /dev/null; then \
    echo "view-period-check: FAIL, the $(1) model at $(2) ps was not written, see $(VIEW_PERIOD_DIR)/$(1)_$(2).log"; status=1; \
  else \
    timeout $(CHECK_TIMEOUT) python3 scripts/check_views same --name "$(1) model at $(2) ps" --built $(call view_period_model,$(1)) \
      --written $$written --period-tolerance $(VIEW_PERIOD_TOLERANCE) || status=1; \
  fi;

.PHONY: view-period-check

view-period-check: views
	rm -rf $(VIEW_PERIOD_DIR)
	mkdir -p $(VIEW_PERIOD_DIR)
	@status=0; \
	$(if $(VIEW_OTHER_PERIODS),,echo "view-period-check: FAIL, CORE_PERIODS names no period beside $(CORE_PERIOD)"; status=1;) \
	$(foreach corner,$(VIEW_CORNERS),$(foreach period,$(VIEW_OTHER_PERIODS),$(call view_period_compare,$(corner),$(period)))) \
	if [ $$status -eq 0 ]; then echo "view-period-check: PASS, $(words $(VIEW_CORNERS)) corners at $(VIEW_OTHER_PERIODS) ps"; \
	else echo "view-period-check: FAIL"; fi; \
	exit $$status

# Placed cells coloured by unit, and the reduced copy that the run records show
UNIT_PICTURE ?= $(FLOW_DIR)/units.png
UNIT_PICTURE_COPY ?= runs/units$(if $(filter tall,$(LAYOUT)),-tall).png

.PHONY: unit-picture

unit-picture: $(LAYOUT_DIR)/final.def
	rm -f $(UNIT_PICTURE) $(UNIT_PICTURE:.png=_units.png) $(UNIT_PICTURE:.png=_added.png)
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(abspath $(UNIT_PICTURE:.png=_units.png)) \
	  PICTURE_ADDED=$(abspath $(UNIT_PICTURE:.png=_added.png)) \
	  openroad -no_init -no_splash -gui -exit flow/picture_units.tcl > $(UNIT_PICTURE:.png=.log) 2>&1 \
	  || { tail -20 $(UNIT_PICTURE:.png=.log); exit 1; }
	test -s $(UNIT_PICTURE:.png=_units.png) -a -s $(UNIT_PICTURE:.png=_added.png) || { tail -20 $(UNIT_PICTURE:.png=.log); exit 1; }
	grep "^picture_units: " $(UNIT_PICTURE:.png=.log)
	# Highlight group 0 draws as rgb(44,228,45), which turns grey over the picture of the units.
	convert $(UNIT_PICTURE:.png=_units.png) \( $(UNIT_PICTURE:.png=_added.png) -fuzz 25% -fill gray60 -opaque "rgb(44,228,45)" \
	  -fuzz 0 -fill none +opaque gray60 \) -composite $(UNIT_PICTURE)
	convert $(UNIT_PICTURE) -resize 640x -colors 64 -strip $(UNIT_PICTURE_COPY)

# Setup and hold summary of every grade at SS, TT and FF, one mode and corner a session, not part of checks
# The functional mode is timed at each grade's period with that grade's sign-off parasitics. Scan shift does
# not depend on the core period, so it is timed once, with the parasitics of the 1.0 GHz run. The tables for
# the timing document are written beside the results, and each grade's sign-off slack is compared with the summary's.
TIMING_DIR ?= $(CHECK_DIR)/timing
TIMING_RUN ?= signoff-10
TIMING_LAYOUT ?= $(LAYOUT_DIR)/final.def
# Each grade of the layout with its period, the 1.0 GHz part first (vocoder:1000 vocoder_1g1:909 ...). Its
# sign-off folder is named after it, under TIMING_SIGNOFF_ROOT, which may be another checkout's.
TIMING_SIGNOFF_ROOT ?= build/signoff
TIMING_GRADES := $(join $(SIGNOFF_GRADES),$(addprefix :,$(CORE_PERIODS)))
timing_grade_name = $(firstword $(subst :, ,$(1)))
timing_grade_period = $(lastword $(subst :, ,$(1)))
TIMING_PERIOD := $(word 1,$(CORE_PERIODS))
TIMING_SIGNOFF_DIR := $(TIMING_SIGNOFF_ROOT)/$(call timing_grade_name,$(word 1,$(TIMING_GRADES)))
# The summary's session may pick another reference register for the port budgets than sign-off's, a few
# picoseconds of clock arrival apart, so a WNS may differ from sign-off's by up to 5 ps before the summary fails.
TIMING_TOLERANCE ?= 5
TIMING_DOCUMENT ?= doc/timing.rst
# The tall layout's tables have markers of their own in the document.
TIMING_TABLE_PREFIX := $(if $(filter tall,$(LAYOUT)),tall-)

timing_summary = timeout $(CHECK_TIMEOUT) $(PYTHON_EXE) scripts/timing_summary --results $(TIMING_DIR) \
  --database $(CHECK_DATABASE) --layout $(TIMING_LAYOUT) --checks $(CHECK_DIR) --tolerance $(TIMING_TOLERANCE) \
  $(foreach grade,$(TIMING_GRADES),--grade $(call timing_grade_period,$(grade)) "$(TIMING_RUN)" \
    $(TIMING_SIGNOFF_ROOT)/$(call timing_grade_name,$(grade)) signoff/$(call timing_grade_name,$(grade)).limits.toml) \
  $(if $(TIMING_TABLE_PREFIX),--prefix $(TIMING_TABLE_PREFIX)) --tables $(TIMING_DIR)/tables.rst

.PHONY: timing-summary timing-document timing-corners

# The target reads the database and never builds it, so that a summary cannot start a new layout.
timing-summary:
	test -f $(CHECK_DATABASE)
	mkdir -p $(TIMING_DIR)
	rm -f $(TIMING_DIR)/timing_*.json
	@failed=0; \
	$(foreach grade,$(TIMING_GRADES),$(MAKE) --no-print-directory CHECK_PERIOD=$(call timing_grade_period,$(grade)) TIMING_MODE=func \
	  TIMING_FOLDER=$(TIMING_SIGNOFF_ROOT)/$(call timing_grade_name,$(grade)) timing-corners || failed=1;) \
	$(MAKE) --no-print-directory CHECK_PERIOD=$(TIMING_PERIOD) TIMING_MODE=shift TIMING_FOLDER=$(TIMING_SIGNOFF_DIR) timing-corners || failed=1; \
	exit $$failed
	$(timing_summary)

timing-document: timing-summary
	$(timing_summary) --document $(TIMING_DOCUMENT)

# One mode at SS, TT and FF, for timing-summary
TIMING_NAME = $(TIMING_MODE)$(if $(filter func,$(TIMING_MODE)),_$(CHECK_PERIOD))

timing-corners:
	@failed=0; \
	for corner in ss tt ff; do \
	  name=$(TIMING_DIR)/timing_$(TIMING_NAME)_$$corner; \
	  CHECK_MODE=$(TIMING_MODE) CHECK_CORNER=$$corner CHECK_SDC=$(if $(filter func,$(TIMING_MODE)),$(SDC_FUNC),$(SDC_SHIFT)) \
	    CHECK_OUTPUT=$$name.json CHECK_SPEF=$(TIMING_FOLDER)/parasitics/$$(echo $$corner | tr a-z A-Z).spef \
	    $(call check_router,scripts/report_timing_summary.tcl,$(CHECK_DATABASE),$$name.log) || failed=1; \
	  grep -E "^timing: .*(WNS|FAIL|complete)|Error|ERROR" $$name.log; \
	  grep -q "^timing: $(TIMING_MODE) $$corner: complete" $$name.log || failed=1; \
	done; \
	exit $$failed

# Slack of every endpoint of the ECO layout against its start, in both modes at SS and FF, not part of checks
# Each layout is timed with its own extraction of its DEF, one mode and corner a session. Endpoints that
# moved by more than 1 ps get their worst paths in both layouts, and the reason is read off those paths.
ECO_TIMING_DIR ?= $(ECO_DIR)/timing
ECO_TIMING_RUNS := func_ss func_ff shift_ss shift_ff
# The sessions take CHECK_PERIOD, so the other grade is timed without touching the flow's period
# (make eco-timing CHECK_PERIOD=1000)

$(ECO_DIR)/timing_start.spef $(ECO_DIR)/timing_final.spef: $(ECO_DIR)/timing_%.spef: $(ECO_DIR)/final.def $(RELEASE_FOLDER)/$(ECO_BASE)/built $(call content,flow/extract.tcl)
	EXTRACT_DEF=$(if $(filter start,$*),$(ECO_START)/final.def,$(ECO_DIR)/final.def) EXTRACT_SPEF=$@.tmp \
	  openroad -no_init -no_splash -exit -threads $(THREADS) flow/extract.tcl \
	  > $(ECO_DIR)/logs/$*_spef.log 2>&1 || { tail -20 $(ECO_DIR)/logs/$*_spef.log; exit 1; }
	mv $@.tmp $@

.PHONY: eco-timing

define newline


endef

eco_timing_session = CHECK_CORNER=$(2) CHECK_SDC=$(if $(filter func,$(1)),$(SDC_FUNC),$(SDC_SHIFT)) \
  CHECK_SPEF=$(ECO_DIR)/timing_$(3).spef CHECK_OUTPUT=$(ECO_TIMING_DIR)/$(3)_$(4)$(1)_$(2).txt $(5) \
  $(call check_router,scripts/report_endpoints.tcl,$(if $(filter start,$(3)),$(ECO_START),$(ECO_DIR))/final.odb,$(ECO_TIMING_DIR)/$(3)_$(4)$(1)_$(2).log)

eco-timing: $(ECO_DIR)/timing_start.spef $(ECO_DIR)/timing_final.spef $(ECO_DIR)/patch_report.txt
	rm -rf $(ECO_TIMING_DIR)
	mkdir -p $(ECO_TIMING_DIR)
	$(foreach run,$(ECO_TIMING_RUNS),$(foreach layout,start final,\
	  $(call eco_timing_session,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(layout)) \
	  || { tail -5 $(ECO_TIMING_DIR)/$(layout)_$(run).log; exit 1; }$(newline)))
	python3 scripts/compare_endpoints --results $(ECO_TIMING_DIR) --runs $(ECO_TIMING_RUNS) \
	  --patch $(ECO_DIR)/patch_report.txt --moved
	$(foreach run,$(ECO_TIMING_RUNS),$(foreach layout,start final,\
	  $(call eco_timing_session,$(word 1,$(subst _, ,$(run))),$(word 2,$(subst _, ,$(run))),$(layout),paths_,CHECK_ENDPOINTS=$(ECO_TIMING_DIR)/moved_$(run).txt) \
	  || { tail -5 $(ECO_TIMING_DIR)/$(layout)_paths_$(run).log; exit 1; }$(newline)))
	python3 scripts/compare_endpoints --results $(ECO_TIMING_DIR) --runs $(ECO_TIMING_RUNS) \
	  --patch $(ECO_DIR)/patch_report.txt --table $(ECO_TIMING_DIR)/table.rst --csv $(ECO_TIMING_DIR)/moved.csv
