# Build of the vocoder engine

DESIGN := vocoder

# Runs are pinned to 4 or 8 threads so that results repeat
THREADS ?= 8
ifeq ($(filter 4 8,$(THREADS)),)
  $(error THREADS is $(THREADS), and runs take 4 or 8)
endif

# RTL: the file list names every source, relative to the repository
RTL_LIST ?= rtl/files.f
RTL_FILES = $(if $(wildcard $(RTL_LIST)),$(shell sed -e 's/\#.*//' $(RTL_LIST)),$(RTL_LIST))

SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml

FLOW_DIR ?= build/flow

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
TRACKS_SCRIPT := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slow corner: LVT for every cell, SLVT for logic only, so flops and clock buffers stay LVT
LIBERTY_LVT_SS := $(addprefix $(LIB_DIR)/asap7sc7p5t_, AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib)
LIBERTY_SLVT_SS := $(addprefix $(LIB_DIR)/asap7sc7p5t_, AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
  OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz)
LIBERTY_MACROS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib
LIBERTY_SLOW := $(LIBERTY_LVT_SS) $(LIBERTY_SLVT_SS) $(LIBERTY_MACROS)

# Cells kept out of the netlist
# Fractional drives crowd the pins, DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come in by swap.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
LAYOUT_DONT_USE := $(SYNTH_DONT_USE) ICG*

EQUIVALENCE_WALL_S ?= 1800

comma := ,
space := $(subst ,, )

export THREADS DESIGN SDC_FUNC SDC_SHIFT TECH_LEF CELL_LEFS MACRO_LEFS RC_SCRIPT TRACKS_SCRIPT LIBERTY_SLOW LAYOUT_DONT_USE

# Content stamps
# A stage depends on the stamps of its sources, and a stamp changes only with its file's content, so a fresh
# checkout beside an old build folder redoes only the stages whose inputs really changed.
STAMP_DIR := build/stamps
content = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))

$(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

FORCE:

include tools/tools.mk
-include tools/simulation.mk
-include checks.mk

.PHONY: model-check function ci-function signoff-function
.PHONY: all synth floorplan power_grid scan_swap global_place scan_stitch place ci-flow ci-constraints \
  check-floorplan picture clean-flow

all: place

$(FLOW_DIR)/logs:
	mkdir -p $@

# Layout stages
# Each stage reads the database of the one before it and saves its own. The clock tree, routing and ECO
# stages take their place in this list once their scripts are in flow/.
LAYOUT_STAGES := floorplan power_grid scan_swap global_place scan_stitch detail_place

stage_input = $(if $(2),$(FLOW_DIR)/$(lastword $(2)).odb,$(FLOW_DIR)/synth.v)

define layout_stage
$(FLOW_DIR)/$(1).odb: $(call stage_input,$(1),$(2)) $(call content,flow/$(1).tcl flow/load.tcl flow/settings.tcl $(SDC_FUNC)) | $(FLOW_DIR)/logs
	STAGE_INPUT=$$< STAGE_OUTPUT=$$@.tmp $$(call router,flow/$(1).tcl,$(FLOW_DIR)/logs/$(1).log) > /dev/null \
	  || { tail -20 $(FLOW_DIR)/logs/$(1).log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach stage,$(LAYOUT_STAGES),$(eval $(call layout_stage,$(stage),$(done_stages)))$(eval done_stages += $(stage)))

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb $(call content,flow/write_views.tcl)
	STAGE_INPUT=$< VIEW_DEF=$@.tmp VIEW_NETLIST=$(FLOW_DIR)/$*.v VIEW_EQUIVALENCE=$(FLOW_DIR)/$*_equivalence.v \
	  $(call router,flow/write_views.tcl,$(FLOW_DIR)/logs/$*_views.log) > /dev/null \
	  || { tail -20 $(FLOW_DIR)/logs/$*_views.log; exit 1; }
	mv $@.tmp $@

$(FLOW_DIR)/%_equivalence.v: $(FLOW_DIR)/%.def
	test -f $@

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
power_grid: $(FLOW_DIR)/power_grid.odb
scan_swap: $(FLOW_DIR)/scan_swap.odb
global_place: $(FLOW_DIR)/global_place.odb
scan_stitch: $(FLOW_DIR)/scan_stitch.odb
place: $(FLOW_DIR)/detail_place.def

# Checks of a stage
# Constraints that match nothing, unconstrained endpoints in either mode, illegal macros and loose supplies fail.
ci-constraints: $(FLOW_DIR)/scan_stitch.odb $(call content,flow/check_stage.tcl)
	STAGE_INPUT=$< CHECK_LEGAL=0 CHECK_SDC=$(SDC_FUNC) CHECK_REPORT=$(FLOW_DIR)/logs/check_setup_func.txt $(call router,flow/check_stage.tcl,$(FLOW_DIR)/logs/check_func.log) > /dev/null \
	  || { grep -E "^check_stage" $(FLOW_DIR)/logs/check_func.log; exit 1; }
	STAGE_INPUT=$< CHECK_LEGAL=0 CHECK_SDC=$(SDC_SHIFT) CHECK_REPORT=$(FLOW_DIR)/logs/check_setup_shift.txt $(call router,flow/check_stage.tcl,$(FLOW_DIR)/logs/check_shift.log) > /dev/null \
	  || { grep -E "^check_stage" $(FLOW_DIR)/logs/check_shift.log; exit 1; }
	grep -h "^check_stage" $(FLOW_DIR)/logs/check_func.log $(FLOW_DIR)/logs/check_shift.log

check-floorplan: $(FLOW_DIR)/scan_stitch.def $(FLOW_DIR)/floorplan.def
	python3 scripts/check_floorplan --def $< --start $(FLOW_DIR)/floorplan.def --settings flow/settings.tcl \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Continuous integration: the layout through scan stitching, its checks, equivalence and the early sign-off
ci-flow: ci-constraints check-floorplan $(EQUIVALENCE_DIR)/pass $(FLOW_DIR)/scan_stitch.def
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/scan_stitch.def --out $(FLOW_DIR)/signoff_early -j $(THREADS)

# Picture of the placed block
picture: $(FLOW_DIR)/detail_place.def
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(abspath $(FLOW_DIR))/placed.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1

clean-flow:
	rm -rf $(FLOW_DIR)

# Reference model and its cases
model-check:
	python3 model/make_cases.py --check
	python3 -m unittest discover -s model

# Function checks of sign-off: lock, design, testbench, coverage and mutants
function ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function
