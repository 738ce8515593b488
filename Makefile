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

# Layouts
# The landscape layout, release 1.8's slot, is the default. LAYOUT=tall builds the tall layout for a portrait
# slot in a folder of its own, from the landscape layout's synthesized netlist as it is, and make tall-TARGET
# runs TARGET for it.
LAYOUT ?= landscape
ifeq ($(filter landscape tall,$(LAYOUT)),)
  $(error LAYOUT is $(LAYOUT), and the layouts are landscape and tall)
endif

# Core clock period (ps) of the functional constraints
# The landscape layout serves the 1.0 GHz part and the 1.1 and 1.2 GHz grades, so synthesis and layout close
# it at the fastest grade's period, and sign-off times it at all three. The tall layout offers the 1.0 GHz
# part and the 1.1 GHz grade, and closes at 909 ps.
# A period given on the command line wins. One in the environment is the exported period of a make that runs
# the other layout, so it is not taken.
LANDSCAPE_PERIOD := 833
TALL_PERIOD := 909
ifeq ($(LAYOUT),tall)
  ifneq ($(origin CORE_PERIOD),command line)
    CORE_PERIOD := $(TALL_PERIOD)
  endif
  CORE_PERIODS := 1000 909
else
  ifneq ($(origin CORE_PERIOD),command line)
    CORE_PERIOD := $(LANDSCAPE_PERIOD)
  endif
  CORE_PERIODS := 1000 909 833
endif

SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc
SIGNOFF_SDC_DIR := /opt/signoff
# Sign-off configurations: the 1.0 GHz part and the 1.1 and 1.2 GHz grades of the landscape layout, and the
# 1.0 GHz part and the 1.1 GHz grade of the tall one
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
LANDSCAPE_GRADES := $(DESIGN) $(DESIGN)_1g1 $(DESIGN)_1g2
TALL_GRADES := $(DESIGN)_tall $(DESIGN)_tall_1g1
PYTHON_EXE ?= python3

# The tall layout's settings replace some of flow/settings.tcl, and its floorplan has a script of its own.
LANDSCAPE_FLOW_DIR := build/flow
ifeq ($(LAYOUT),tall)
  SIGNOFF_GRADES := $(TALL_GRADES)
  FLOW_DIR ?= build/tall
  STAGE_NETLIST := $(LANDSCAPE_FLOW_DIR)/synth.v
  TALL_SETTINGS ?= settings_tall.tcl
  LAYOUT_SETTINGS := $(TALL_SETTINGS)
  stage_script.floorplan := flow/floorplan_tall.tcl
else
  SIGNOFF_GRADES := $(LANDSCAPE_GRADES)
  FLOW_DIR ?= $(LANDSCAPE_FLOW_DIR)
  STAGE_NETLIST = $(FLOW_DIR)/synth.v
  LAYOUT_SETTINGS :=
  # The floorplan keeps the pins of release 1.7
  stage_reads.floorplan := flow/pin_places.tcl
endif
SETTINGS_FILES := flow/settings.tcl $(if $(LAYOUT_SETTINGS),flow/$(LAYOUT_SETTINGS))

# Kit
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
MACRO_LEFS := $(PLATFORM_DIR)/lef/fakeram7_256x256.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
RC_SCRIPT := $(PLATFORM_DIR)/setRC.tcl
RCX_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
TRACKS_SCRIPT := $(PLATFORM_DIR)/openRoad/make_tracks.tcl

# Slow corner: LVT for every cell, SLVT for logic only, so flops and clock buffers stay LVT
LIBERTY_LVT_SS := $(addprefix $(LIB_DIR)/asap7sc7p5t_, AO_LVT_SS_nldm_211120.lib.gz INVBUF_LVT_SS_nldm_220122.lib.gz \
  OA_LVT_SS_nldm_211120.lib.gz SIMPLE_LVT_SS_nldm_211120.lib.gz SEQ_LVT_SS_nldm_220123.lib)
LIBERTY_SLVT_SS := $(addprefix $(LIB_DIR)/asap7sc7p5t_, AO_SLVT_SS_nldm_211120.lib.gz INVBUF_SLVT_SS_nldm_220122.lib.gz \
  OA_SLVT_SS_nldm_211120.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz)
LIBERTY_MACROS := $(LIB_DIR)/fakeram7_256x256.lib $(LIB_DIR)/fakeram_256x64.lib
LIBERTY_SLOW := $(LIBERTY_LVT_SS) $(LIBERTY_SLVT_SS) $(LIBERTY_MACROS)

# Fast corner, for hold from the clock tree on
# The SRAMs have a typical view only, which serves at both corners.
LIBERTY_LVT_FF := $(addprefix $(LIB_DIR)/asap7sc7p5t_, AO_LVT_FF_nldm_211120.lib.gz INVBUF_LVT_FF_nldm_220122.lib.gz \
  OA_LVT_FF_nldm_211120.lib.gz SIMPLE_LVT_FF_nldm_211120.lib.gz SEQ_LVT_FF_nldm_220123.lib)
LIBERTY_SLVT_FF := $(addprefix $(LIB_DIR)/asap7sc7p5t_, AO_SLVT_FF_nldm_211120.lib.gz INVBUF_SLVT_FF_nldm_220122.lib.gz \
  OA_SLVT_FF_nldm_211120.lib.gz SIMPLE_SLVT_FF_nldm_211120.lib.gz)
LIBERTY_FAST := $(LIBERTY_LVT_FF) $(LIBERTY_SLVT_FF) $(LIBERTY_MACROS)

# Cells kept out of the netlist
# Fractional drives crowd the pins, DFFHQx4 and DFFLQx4 have no scan twin, and scan flops come in by swap.
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4*
LAYOUT_DONT_USE := $(SYNTH_DONT_USE) ICG*

EQUIVALENCE_WALL_S ?= 1800

comma := ,
space := $(subst ,, )

export LAYOUT_SETTINGS CORE_PERIOD THREADS DESIGN SDC_FUNC SDC_SHIFT TECH_LEF CELL_LEFS MACRO_LEFS RC_SCRIPT TRACKS_SCRIPT LIBERTY_SLOW LAYOUT_DONT_USE LIBERTY_FAST RCX_RULES

# Content stamps
# A stage depends on the stamps of its sources, and a stamp changes only with its file's content, so a fresh
# checkout beside an old build folder redoes only the stages whose inputs really changed.
STAMP_DIR := build/stamps
content = $(patsubst %,$(STAMP_DIR)/%.sha,$(1))

$(STAMP_DIR)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha1sum $< | cmp -s - $@ || sha1sum $< > $@

FORCE:

# The period that the flow closes at, as a stamp of its own for each layout
PERIOD_STAMP := $(STAMP_DIR)/core_period$(if $(filter tall,$(LAYOUT)),_tall)

$(PERIOD_STAMP): FORCE
	@mkdir -p $(@D)
	@echo $(CORE_PERIOD) | cmp -s - $@ || echo $(CORE_PERIOD) > $@

# Releases
# Every release rebuilds from its own commit in build/releases/NAME, with the make target that built it
# there and at the thread count it was built with, and its routed DEF must give the SHA-1 that was signed
# off. The folder of its layout is relative to that checkout.
RELEASE_FOLDER := build/releases
RELEASES := 1.0 1.1 1.2 1.3 1.4 1.5 1.6 1.7 1.8 1.9

release_commit.1.0 := 232a82aeac7b742a4bfecee9604d5407fc84ae65
release_target.1.0 := final
release_layout.1.0 := build/flow
release_sha1.1.0 := ea7cfcb33db7386108c09c4b45443d8bc175f984

release_commit.1.1 := b6707c41f0aeca836203b2ba4b4c98f49ebf0a0a
release_target.1.1 := eco
release_layout.1.1 := build/eco
release_sha1.1.1 := 5716d4d780e06ef91d056b685016181e2fc32f4c

release_commit.1.2 := c2d0669ea630a82b57e6ba7b1e46a55c0019e2d5
release_target.1.2 := final
release_layout.1.2 := build/flow
release_sha1.1.2 := 171ec6afecc90c4f82440224bed291097bf4f7de

release_commit.1.3 := 02f982009b35f8b89a2f8bfde4c251ca15d8a7e6
release_target.1.3 := final
release_layout.1.3 := build/flow
release_sha1.1.3 := 05c774861bdbcfb115bc6c732ed0a7bf7b6071c9

release_commit.1.4 := 57bd00ac1318ec3eab25c7653977f2c62e73dd08
release_target.1.4 := eco
release_layout.1.4 := build/eco
release_sha1.1.4 := 0eb98d6837d6be8fb6cedaca5a98adf7ccbc12ef

release_commit.1.5 := 6ffe999adc9f4e7fb8bff0aeab9c1e6e2b9a8e97
release_target.1.5 := final
release_layout.1.5 := build/flow
release_sha1.1.5 := 1abeeaad538d403f379ee8f4c78a962c92c063a5

release_commit.1.6 := f9157dee6b0319bbf5ef203bdf7a3b9e655bd37c
release_target.1.6 := final
release_layout.1.6 := build/flow
release_sha1.1.6 := 7fe8379639d8a92f28af8231fcc738730baeec7f

release_commit.1.7 := 578e69d74f57eb78f450e92a94c468608b4ecd47
release_target.1.7 := eco
release_layout.1.7 := build/eco
release_sha1.1.7 := 81d8ea8d9ed3ae5cafa19c9e3c722cc7cdd976dc

release_commit.1.8 := df8aec757dfb31a67f630e2a05c74f8b6e4edae9
release_target.1.8 := final
release_layout.1.8 := build/flow
release_sha1.1.8 := 65026e38432f893c303ea32b05d19fca3cfdc928

# Release 1.9 is the tall layout alone, for the portrait slot. Release 1.8 stays the landscape layout's.
release_commit.1.9 := 9a395ae755b89a181bc2b07027ebd22d3dd317c4
release_target.1.9 := tall-final
release_layout.1.9 := build/tall
release_sha1.1.9 := f975a4268d32a4dd7c8d5bb0740b4b40008dd13f

release_dir = $(RELEASE_FOLDER)/$(1)/source/$(release_layout.$(1))

# Core period (ps) that each release was closed at
release_period.1.0 := 1000
release_period.1.1 := 1000
release_period.1.2 := 1000
release_period.1.3 := 909
release_period.1.4 := 909
release_period.1.5 := 909
release_period.1.6 := 909
release_period.1.7 := 909
release_period.1.8 := 833
release_period.1.9 := 909

# The netlist of a release that an ECO compares with, in its layout folder: by default the netlist that the
# layout was built from, for release 1.4 the one that its ECO wrote, and from release 1.6 on the netlist
# written from the routed layout itself. Repair can move loads between a net and the copies that it buffers,
# so only the layout's own netlist ties every net name to the logic that the layout has there.
release_netlist.1.4 := netlist.v
release_netlist.1.6 := final.v
release_netlist.1.7 := final.v
release_netlist.1.8 := final.v
release_netlist.1.9 := final.v

# ECO
# An ECO patches the routed database of a base release to the netlist of newer sources. Its start is
# rebuilt from the base release's commit and held to that release's SHA-1 before anything is patched. The
# new sources are the tree's, or those of ECO_NEW_COMMIT, which are unpacked into the ECO's folder and
# synthesized with the tree's settings.
# Release 1.7, a metal-only ECO on release 1.6, stays the base for a chip that wants no change from it, and
# release 1.5 the base for the old outline. This tree's layout is a new one.
ECO_BASE ?= 1.7
# cells: new cells placed and routed with the start's; metal: the patch on spare cells, metal and vias only
ECO_MODE ?= metal
# The spare gates of a cluster (flops aside) and their tie cell, as the layout settings give them
SPARE_GATES := $(shell sed -n '/^set spare_cluster {/,/^}/p' flow/settings.tcl | awk 'NF == 2 && $$1 !~ /^SDF/ {print $$1}')
SPARE_TIE := $(shell awk '$$2 == "spare_tie" {print $$3}' flow/settings.tcl)
SPARE_FLOP := $(shell sed -n '/^set spare_cluster {/,/^}/p' flow/settings.tcl | awk 'NF == 2 && $$1 ~ /^SDF/ {print $$1}')
SPARE_REACH := $(shell awk '$$2 == "spare_reach" {print $$3}' flow/settings.tcl)
ECO_NEW_COMMIT ?=
ECO_DIR ?= build/eco
ECO_PREFIX := eco_
ECO_STOP_DIR := $(if $(filter tall,$(LAYOUT)),$(FLOW_DIR)/eco_stops,build/eco_stops)
ECO_START = $(call release_dir,$(ECO_BASE))
# The base's logic, and whether it is the layout's own netlist, with scan, repair buffers and spares
ECO_OLD_NETLIST = $(ECO_START)/$(or $(release_netlist.$(ECO_BASE)),synth.v)
ECO_LAYOUT_NETLIST = $(filter final.v,$(release_netlist.$(ECO_BASE)))
# The patch is repaired at the period that its base was closed at
ECO_PERIOD = $(release_period.$(ECO_BASE))
ECO_NEW_SOURCE := $(ECO_DIR)/new/source
ifeq ($(ECO_NEW_COMMIT),)
  ECO_NEW_SYNTH := $(FLOW_DIR)/synth.v
  ECO_NEW_RTL_FILES = $(RTL_FILES)
else
  ECO_NEW_SYNTH := $(ECO_DIR)/synth.v
  ECO_NEW_RTL_FILES = $(addprefix $(ECO_NEW_SOURCE)/,$(shell sed -e 's/\#.*//' $(ECO_NEW_SOURCE)/$(RTL_LIST)))
endif

# The released layout, its netlist before layout and its RTL
LAYOUT_DIR := $(FLOW_DIR)
LAYOUT_SYNTH = $(STAGE_NETLIST)
LAYOUT_RTL_FILES = $(RTL_FILES)
# An ECO's layout has a patch report, and a metal-only one its used spares and cut gates.
LAYOUT_IS_ECO := $(filter $(ECO_DIR),$(LAYOUT_DIR))
LAYOUT_PATCH_REPORT := $(if $(LAYOUT_IS_ECO),$(LAYOUT_DIR)/patch_report.txt)
LAYOUT_SOURCE := .

include tools/tools.mk
-include tools/simulation.mk
-include checks.mk

.PHONY: model-check function ci-function signoff-function
.PHONY: all synth floorplan power_grid scan_swap global_place spare_cells scan_stitch place ci-flow ci-constraints \
  check-floorplan picture runs-picture clean-flow clock_tree global_route detail_route fill final gds views signoff

all: place

# Targets of the tall layout
# Its netlist is the landscape layout's, which is synthesized first, at the landscape's period and in its
# folder, whatever this make was given. The tall make then runs without the landscape's exported period,
# settings and parasitics, which would otherwise stand in for its own.
TALL_UNEXPORTED := CORE_PERIOD LAYOUT_SETTINGS CHECK_PARASITICS

tall-%:
	$(MAKE) --no-print-directory LAYOUT=landscape FLOW_DIR=$(LANDSCAPE_FLOW_DIR) CORE_PERIOD=$(LANDSCAPE_PERIOD) synth
	env $(addprefix -u ,$(TALL_UNEXPORTED)) $(MAKE) --no-print-directory LAYOUT=tall $*

$(FLOW_DIR)/logs:
	mkdir -p $@

# Layout stages
# Each stage reads the database of the one before it and saves its own. From the clock tree on, stages load
# both corners and read the constraints with propagated clocks.
PLACE_STAGES := floorplan power_grid scan_swap global_place spare_cells scan_stitch detail_place
ROUTE_STAGES := clock_tree global_route detail_route fill final
LAYOUT_STAGES := $(PLACE_STAGES) $(ROUTE_STAGES)

stage_input = $(if $(2),$(FLOW_DIR)/$(lastword $(2)).odb,$(STAGE_NETLIST))
stage_script = $(or $(stage_script.$(1)),flow/$(1).tcl)
stage_loader = $(if $(filter $(1),$(ROUTE_STAGES)),flow/load_corners.tcl,flow/load.tcl)

define layout_stage
$(FLOW_DIR)/$(1).odb: $(call stage_input,$(1),$(2)) $(call content,$(call stage_script,$(1)) $(call stage_loader,$(1)) $(SETTINGS_FILES) $(SDC_FUNC) $(stage_reads.$(1))) $(PERIOD_STAMP) | $(FLOW_DIR)/logs
	STAGE_INPUT=$$< STAGE_OUTPUT=$$@.tmp $$(call router,$(call stage_script,$(1)),$(FLOW_DIR)/logs/$(1).log) > /dev/null \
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

synth: $(STAGE_NETLIST)
floorplan: $(FLOW_DIR)/floorplan.odb
power_grid: $(FLOW_DIR)/power_grid.odb
scan_swap: $(FLOW_DIR)/scan_swap.odb
global_place: $(FLOW_DIR)/global_place.odb
spare_cells: $(FLOW_DIR)/spare_cells.odb
scan_stitch: $(FLOW_DIR)/scan_stitch.odb
place: $(FLOW_DIR)/detail_place.def
clock_tree: $(FLOW_DIR)/clock_tree.odb
global_route: $(FLOW_DIR)/global_route.odb
detail_route: $(FLOW_DIR)/detail_route.odb
fill: $(FLOW_DIR)/fill.odb
final: $(FLOW_DIR)/final.def
gds: $(FLOW_DIR)/final.gds

# Extracted parasitics come from the final stage, after its database is written
$(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb
	test -f $@

# GDS
# The routed DEF is streamed with the platform's layer map and the kit's cell layouts placed as instances.
# The SRAMs have no layout in the kit and stay black boxes.
GDS_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

$(FLOW_DIR)/final.gds $(ECO_DIR)/final.gds: %/final.gds: %/final.def $(call content,flow/merge_gds.py)
	$(PYTHON_EXE) flow/merge_gds.py --def $< --top $(DESIGN) --tech $(GDS_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --gds $(CELL_GDS) --allow-empty 'fakeram.*' \
	  --out $@.tmp > $*/logs/gds.log 2>&1 || { tail -20 $*/logs/gds.log; exit 1; }
	mv $@.tmp $@

# ECO stages
# The patch is found by comparing the two netlists, copied into the routed database of the base release,
# placed and routed there, and signed off like a new layout. Nothing here names the change itself.
$(ECO_DIR)/logs:
	mkdir -p $@

$(ECO_DIR)/synth.v $(ECO_DIR)/eco_patch.odb $(ECO_DIR)/eco_route.odb $(ECO_DIR)/final.odb $(ECO_DIR)/final.def: \
  private CORE_PERIOD = $(ECO_PERIOD)

.PHONY: $(addprefix release-,$(RELEASES))

$(addprefix release-,$(RELEASES)): release-%: $(RELEASE_FOLDER)/%/built

$(RELEASE_FOLDER)/%/built: $(call content,scripts/release_build)
	python3 scripts/release_build --name "release $*" --commit $(release_commit.$*) --target $(release_target.$*) \
	  --def $(release_layout.$*)/final.def --sha1 $(release_sha1.$*) --out $(RELEASE_FOLDER)/$*
	touch $@

$(ECO_DIR)/new/commit: | $(ECO_DIR)/logs
	python3 scripts/release_build --name "the sources of the ECO" --commit $(ECO_NEW_COMMIT) --out $(ECO_DIR)/new

$(ECO_DIR)/changes.tcl: $(RELEASE_FOLDER)/$(ECO_BASE)/built $(ECO_NEW_SYNTH) $(call content,flow/eco_compare.py) | $(ECO_DIR)/logs
	python3 flow/eco_compare.py --old $(ECO_START)/synth.v --new $(ECO_NEW_SYNTH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --liberty $(LIBERTY_SLOW) \
	  --out $(ECO_DIR)/changes.json --tcl $@.tmp > $(ECO_DIR)/logs/compare.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/compare.log; exit 1; }
	grep -v "changed " $(ECO_DIR)/logs/compare.log
	mv $@.tmp $@

ifeq ($(ECO_MODE),cells)
$(ECO_DIR)/eco_patch.odb: $(RELEASE_FOLDER)/$(ECO_BASE)/built $(ECO_DIR)/changes.tcl \
  $(call content,flow/eco_patch.tcl flow/load_corners.tcl flow/settings.tcl $(SDC_FUNC))
	STAGE_INPUT=$(ECO_START)/final.odb STAGE_OUTPUT=$@.tmp ECO_PATCH=$(ECO_DIR)/changes.tcl ECO_PREFIX=$(ECO_PREFIX) \
	  $(call router,flow/eco_patch.tcl,$(ECO_DIR)/logs/eco_patch.log) > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/eco_patch.log; exit 1; }
	mv $@.tmp $@

$(ECO_DIR)/eco_route.odb: $(ECO_DIR)/eco_patch.odb $(call content,flow/eco_route.tcl flow/load_corners.tcl flow/settings.tcl $(SDC_FUNC))
	STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp \
	  $(call router,flow/eco_route.tcl,$(ECO_DIR)/logs/eco_route.log) > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/eco_route.log; exit 1; }
	mv $@.tmp $@

else
# Metal-only: the patch goes onto free spares and the revision bits move between their tie cells. The
# touched nets are routed in a scratch session around all other wires, and their wiring is spliced into the
# patched DEF, so nothing else changes.
$(ECO_DIR)/patch.json: $(RELEASE_FOLDER)/$(ECO_BASE)/built $(ECO_NEW_SYNTH) \
  $(call content,flow/eco_metal.py flow/eco_metal_register.py flow/eco_compare.py) | $(ECO_DIR)/logs
	python3 flow/eco_metal.py --old $(ECO_OLD_NETLIST) --new $(ECO_NEW_SYNTH) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --liberty $(LIBERTY_SLOW) \
	  --spares $(SPARE_GATES) --tie $(SPARE_TIE) --prefix $(ECO_PREFIX) \
	  --spare-flop $(SPARE_FLOP) --reach $(SPARE_REACH) --def $(ECO_START)/final.def $(if $(ECO_LAYOUT_NETLIST),--layout-netlist) \
	  --out $@.tmp --tcl $(ECO_DIR)/patch.tcl.tmp > $(ECO_DIR)/logs/compare.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/compare.log; exit 1; }
	cat $(ECO_DIR)/logs/compare.log
	mv $(ECO_DIR)/patch.tcl.tmp $(ECO_DIR)/patch.tcl
	mv $@.tmp $@

$(ECO_DIR)/patch.tcl: $(ECO_DIR)/patch.json
	test -f $@

$(ECO_DIR)/eco_patch.odb: $(RELEASE_FOLDER)/$(ECO_BASE)/built $(ECO_DIR)/patch.tcl \
  $(call content,flow/eco_metal_patch.tcl flow/load_corners.tcl flow/settings.tcl $(SDC_FUNC))
	STAGE_INPUT=$(ECO_START)/final.odb STAGE_OUTPUT=$@.tmp ECO_PATCH=$(ECO_DIR)/patch.tcl ECO_PREFIX=$(ECO_PREFIX) \
	  $(call router,flow/eco_metal_patch.tcl,$(ECO_DIR)/logs/eco_patch.log) > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/eco_patch.log; exit 1; }
	grep "^eco_metal_patch: " $(ECO_DIR)/logs/eco_patch.log
	mv $@.tmp.def $(ECO_DIR)/eco_patch.def
	mv $@.tmp $@

$(ECO_DIR)/eco_patch.def: $(ECO_DIR)/eco_patch.odb
	test -f $@

$(ECO_DIR)/eco_scratch.def: $(ECO_DIR)/eco_patch.def $(call content,flow/eco_metal_route.tcl flow/settings.tcl)
	STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp ECO_TOUCHED=$(ECO_DIR)/eco_touched_nets.txt \
	  $(call router,flow/eco_metal_route.tcl,$(ECO_DIR)/logs/eco_route.log) > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/eco_route.log; exit 1; }
	grep "^eco_metal_route: " $(ECO_DIR)/logs/eco_route.log
	mv $@.tmp $@

$(ECO_DIR)/eco_route.def: $(ECO_DIR)/eco_scratch.def $(call content,flow/eco_splice.py)
	python3 flow/eco_splice.py --patched $(ECO_DIR)/eco_patch.def --routed $< \
	  --nets $(ECO_DIR)/eco_touched_nets.txt --out $@.tmp
	mv $@.tmp $@

$(ECO_DIR)/netlist.v: $(ECO_DIR)/eco_patch.odb $(call content,flow/eco_netlist.py)
	python3 flow/eco_netlist.py --base $(ECO_OLD_NETLIST) --patch $(ECO_DIR)/patch.json \
	  --spares $(ECO_DIR)/eco_spares.txt --tie $(SPARE_TIE) --prefix $(ECO_PREFIX) \
	  --registers $(ECO_DIR)/eco_register_cells.txt --out $@.tmp
	mv $@.tmp $@

$(ECO_DIR)/eco_route.odb: $(ECO_DIR)/eco_route.def $(call content,flow/read_def.tcl)
	STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp $(call router,flow/read_def.tcl,$(ECO_DIR)/logs/read_def.log) > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/read_def.log; exit 1; }
	mv $@.tmp $@
endif

$(ECO_DIR)/final.odb: $(ECO_DIR)/eco_route.odb $(call content,flow/final.tcl flow/load_corners.tcl flow/settings.tcl $(SDC_FUNC))
	STAGE_INPUT=$< STAGE_OUTPUT=$@.tmp $(call router,flow/final.tcl,$(ECO_DIR)/logs/final.log) > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/final.log; exit 1; }
	mv $@.tmp $@

$(ECO_DIR)/%.def: $(ECO_DIR)/%.odb $(call content,flow/write_views.tcl)
	STAGE_INPUT=$< VIEW_DEF=$@.tmp VIEW_NETLIST=$(ECO_DIR)/$*.v VIEW_EQUIVALENCE=$(ECO_DIR)/$*_equivalence.v \
	  $(call router,flow/write_views.tcl,$(ECO_DIR)/logs/$*_views.log) > /dev/null \
	  || { tail -20 $(ECO_DIR)/logs/$*_views.log; exit 1; }
	mv $@.tmp $@

$(ECO_DIR)/final_equivalence.v $(ECO_DIR)/final.v: $(ECO_DIR)/final.def
	test -f $@

# Cells added, removed and resized, and nets rerouted, against the start
# The report also writes the [frozen] table of the ECO's sign-off configuration, which make eco-frozen
# copies to signoff/eco_frozen.toml.
$(ECO_DIR)/patch_report.txt: $(RELEASE_FOLDER)/$(ECO_BASE)/built $(ECO_DIR)/final.def $(call content,flow/eco_report.py)
	python3 flow/eco_report.py --start $(ECO_START)/final.def --final $(ECO_DIR)/final.def --out $@.tmp --base "release $(ECO_BASE)" \
	  --frozen $(ECO_DIR)/frozen.toml \
	  $(if $(filter metal,$(ECO_MODE)),--spares $(ECO_DIR)/eco_spares.txt --cut $(ECO_DIR)/eco_cut_cells.txt \
	    --registers $(ECO_DIR)/eco_registers.txt --relays $(ECO_DIR)/eco_relays.txt --hold $(ECO_DIR)/eco_hold.txt)
	mv $@.tmp $@
	head -12 $@

$(ECO_DIR)/frozen.toml: $(ECO_DIR)/patch_report.txt
	test -f $@

.PHONY: eco eco-frozen eco-replay

eco-frozen: $(ECO_DIR)/frozen.toml
	cp $< signoff/eco_frozen.toml

# A metal-only ECO on a base compared by its synthesized netlist writes that netlist with the patch applied
# for the next change. One on a base compared by its layout's netlist needs none: its own final.v serves.
eco: $(ECO_DIR)/final.def $(ECO_DIR)/final.gds $(ECO_DIR)/patch_report.txt \
  $(if $(and $(filter metal,$(ECO_MODE)),$(if $(ECO_LAYOUT_NETLIST),,1)),$(ECO_DIR)/netlist.v)

# The change of release 1.1 replayed, to keep the stage tested from end to end: base 1.0, and the sources
# of commit 6d84c2d, which are those of release 1.1. The patch must come out as it did for the release,
# and its netlist is proved against those sources.
ECO_REPLAY_COMMIT := 6d84c2d7668ea8623395eb813d31f239b6a6ec52
ECO_REPLAY_FIGURES := cells_added=88 cells_removed=81 cells_moved=0 cells_resized=0

eco-replay:
	$(MAKE) --no-print-directory ECO_BASE=1.0 ECO_MODE=cells ECO_NEW_COMMIT=$(ECO_REPLAY_COMMIT) ECO_DIR=build/eco_replay \
	  eco eco-equivalence
	for figure in $(ECO_REPLAY_FIGURES); do \
	  grep -qx "$${figure%=*} $${figure#*=}" build/eco_replay/patch_report.txt \
	    || { echo "eco-replay: expected $${figure%=*} $${figure#*=}, the patch gave $$(grep "^$${figure%=*} " build/eco_replay/patch_report.txt)"; exit 1; }; \
	done
	@echo "eco-replay: PASS, $(ECO_REPLAY_FIGURES), DEF SHA-1 $$(sha1sum build/eco_replay/final.def | cut -c1-8)"

# The metal-only stage must stop, and add no cell, on more added registers at one place than free spare flops
# within reach, on an added register whose clock has no leaf net within reach, and on a patch with more gates
# of one kind than free spares within reach. The cases name registers of the RTL, and run on the tree's layout.
ECO_STOP_START = $(LAYOUT_DIR)
ECO_STOPS := flops_exhausted:no-free-SDFHx1_ASAP7_75t_L-within clock_out_of_reach:no-leaf-net-of-the-clock \
  spares_exhausted:no-free-XOR2x1_ASAP7_75t_L-within

.PHONY: eco-stops

eco-stops: $(ECO_STOP_START)/final.odb | $(ECO_STOP_DIR)/logs
	for stop in $(ECO_STOPS); do \
	  case=$${stop%%:*}; says="$$(echo $${stop#*:} | tr '-' ' ')"; \
	  rm -f $(ECO_STOP_DIR)/$$case.odb; \
	  if STAGE_INPUT=$(ECO_STOP_START)/final.odb STAGE_OUTPUT=$(ECO_STOP_DIR)/$$case.odb \
	    ECO_PATCH=tests/cases/eco_stops/$$case.tcl ECO_PREFIX=$(ECO_PREFIX) \
	    $(call router,flow/eco_metal_patch.tcl,$(ECO_STOP_DIR)/logs/$$case.log) > /dev/null; then \
	    echo "eco-stops: FAIL, the stage took $$case"; exit 1; fi; \
	  grep -q "$$says" $(ECO_STOP_DIR)/logs/$$case.log \
	    || { echo "eco-stops: FAIL, $$case stopped without '$$says'"; tail -3 $(ECO_STOP_DIR)/logs/$$case.log; exit 1; }; \
	  test ! -f $(ECO_STOP_DIR)/$$case.odb || { echo "eco-stops: FAIL, $$case wrote a database"; exit 1; }; \
	  echo "eco-stops: $$case stopped: $$(grep -o "$$says.*" $(ECO_STOP_DIR)/logs/$$case.log | head -1 | cut -c1-120)"; \
	done
	@echo "eco-stops: PASS, every input stopped the stage"

$(ECO_STOP_DIR)/logs:
	mkdir -p $@

# The metal-only change of release 1.4 replayed on release 1.3 from the sources of commit b2748d1, which are
# those of release 1.4. The patch must come out as it did for the release, with the release's DEF bit for
# bit, and its netlist is proved against those sources.
ECO_REPLAY_METAL_COMMIT := b2748d12aa6fb3db533e336f9c53c1d0944c2c47
ECO_REPLAY_METAL_FIGURES := cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 spares_used=1 gates_cut=0
ECO_REPLAY_METAL_SHA1 := 0eb98d6837d6be8fb6cedaca5a98adf7ccbc12ef

.PHONY: eco-replay-metal

eco-replay-metal:
	$(MAKE) --no-print-directory ECO_BASE=1.3 ECO_MODE=metal ECO_NEW_COMMIT=$(ECO_REPLAY_METAL_COMMIT) \
	  ECO_DIR=build/eco_replay_metal eco eco-equivalence
	for figure in $(ECO_REPLAY_METAL_FIGURES); do \
	  grep -qx "$${figure%=*} $${figure#*=}" build/eco_replay_metal/patch_report.txt \
	    || { echo "eco-replay-metal: expected $${figure%=*} $${figure#*=}, the patch gave $$(grep "^$${figure%=*} " build/eco_replay_metal/patch_report.txt)"; exit 1; }; \
	done
	echo "$(ECO_REPLAY_METAL_SHA1)  build/eco_replay_metal/final.def" | sha1sum -c --quiet \
	  || { echo "eco-replay-metal: the DEF's SHA-1 is $$(sha1sum build/eco_replay_metal/final.def | cut -d' ' -f1), the release's $(ECO_REPLAY_METAL_SHA1)"; exit 1; }
	@echo "eco-replay-metal: PASS, $(ECO_REPLAY_METAL_FIGURES), DEF SHA-1 $$(sha1sum build/eco_replay_metal/final.def | cut -c1-8)"

# The metal-only change of release 1.7, which adds a register, replayed on release 1.6 from the sources of
# commit 3f1ab5c, which are those of release 1.7. The patch must come out as it did for the release, with the
# release's DEF bit for bit, and the routed netlist is proved against those sources.
ECO_REPLAY_REGISTER_COMMIT := 3f1ab5c917d660564f1c10152e0929d08a8cb940
ECO_REPLAY_REGISTER_FIGURES := cells_added=0 cells_removed=0 cells_moved=0 cells_resized=0 cells_renamed=1 \
  spares_used=15 registers_added=1 gates_cut=0
ECO_REPLAY_REGISTER_SHA1 := 81d8ea8d9ed3ae5cafa19c9e3c722cc7cdd976dc

.PHONY: eco-replay-register

eco-replay-register:
	$(MAKE) --no-print-directory ECO_BASE=1.6 ECO_MODE=metal ECO_NEW_COMMIT=$(ECO_REPLAY_REGISTER_COMMIT) \
	  ECO_DIR=build/eco_replay_register eco eco-equivalence
	for figure in $(ECO_REPLAY_REGISTER_FIGURES); do \
	  grep -qx "$${figure%=*} $${figure#*=}" build/eco_replay_register/patch_report.txt \
	    || { echo "eco-replay-register: expected $${figure%=*} $${figure#*=}, the patch gave $$(grep "^$${figure%=*} " build/eco_replay_register/patch_report.txt)"; exit 1; }; \
	done
	echo "$(ECO_REPLAY_REGISTER_SHA1)  build/eco_replay_register/final.def" | sha1sum -c --quiet \
	  || { echo "eco-replay-register: the DEF's SHA-1 is $$(sha1sum build/eco_replay_register/final.def | cut -d' ' -f1), the release's $(ECO_REPLAY_REGISTER_SHA1)"; exit 1; }
	@echo "eco-replay-register: PASS, $(ECO_REPLAY_REGISTER_FIGURES), DEF SHA-1 $$(sha1sum build/eco_replay_register/final.def | cut -c1-8)"

# The mutant that removes the new term of start_accept, which gives the register file of release 1.3: the
# testbench's F1 test must fail on it, for the F1 reason.
F1_MUTANT_DIR := build/f1_mutant

.PHONY: f1-mutant

f1-mutant:
	rm -rf $(F1_MUTANT_DIR)
	mkdir -p $(F1_MUTANT_DIR)
	sed 's/ \&\& !error;$$/;/' rtl/core_regs.sv > $(F1_MUTANT_DIR)/core_regs.sv
	if cmp -s rtl/core_regs.sv $(F1_MUTANT_DIR)/core_regs.sv; then echo "f1-mutant: FAIL, no term removed"; exit 1; fi
	python3 -c 'import json, sys; d = json.load(open("design.json")); \
	  d["files"] = [sys.argv[1] if f == "rtl/core_regs.sv" else f for f in d["files"]]; \
	  d["bench"]["plusargs"] = ["+test=start_meets_error +seed=1"]; \
	  json.dump(d, open(sys.argv[2], "w"), indent=1)' $(F1_MUTANT_DIR)/core_regs.sv $(F1_MUTANT_DIR)/design.json
	printf 'include = ["signoff/vocoder.limits.toml", "signoff/vocoder_block.toml"]\nname = "vocoder_f1_mutant"\ndesign = "%s"\n' \
	  $(F1_MUTANT_DIR)/design.json > $(F1_MUTANT_DIR)/mutant.toml
	if signoff run $(F1_MUTANT_DIR)/mutant.toml --only bench --out $(F1_MUTANT_DIR)/signoff > $(F1_MUTANT_DIR)/signoff.log 2>&1; then \
	  echo "f1-mutant: FAIL, the testbench passed on the mutant"; exit 1; fi
	grep -h "BENCH FAIL: step" $(F1_MUTANT_DIR)/signoff/bench/*.log | head -1
	@echo "f1-mutant: PASS, start_meets_error fails on the mutant"

# The scheduler's divider of P and K by the stride, with the upper stage's quotient passed one bit low to the
# lower stage. Only a transposed layer with P/S or K/S of 8 or more shows it, which the deep case holds, and
# the rings test must fail on each mutant.
DIVIDER_MUTANT_DIR := build/divider_mutants
DIVIDER_MUTANTS := outs taps

.PHONY: divider-mutants

divider-mutants:
	rm -rf $(DIVIDER_MUTANT_DIR)
	for name in $(DIVIDER_MUTANTS); do \
	  folder=$(DIVIDER_MUTANT_DIR)/$$name; \
	  mkdir -p $$folder; \
	  sed "s/divide_half($${name}_half\[14:6\], $${name}_half\[5:0\],/divide_half($${name}_half[14:6], {1'b0, $${name}_half[5:1]},/" \
	    rtl/sched.sv > $$folder/sched.sv; \
	  if cmp -s rtl/sched.sv $$folder/sched.sv; then echo "divider-mutants: FAIL, no change made for $$name"; exit 1; fi; \
	  python3 -c 'import json, sys; d = json.load(open("design.json")); \
	    d["files"] = [sys.argv[1] if f == "rtl/sched.sv" else f for f in d["files"]]; \
	    d["bench"]["plusargs"] = ["+test=rings +seed=1"]; \
	    json.dump(d, open(sys.argv[2], "w"), indent=1)' $$folder/sched.sv $$folder/design.json; \
	  printf 'include = ["signoff/vocoder.limits.toml", "signoff/vocoder_block.toml"]\nname = "vocoder_divider_%s"\ndesign = "%s"\n' \
	    $$name $$folder/design.json > $$folder/mutant.toml; \
	  if signoff run $$folder/mutant.toml --only bench --out $$folder/signoff > $$folder/signoff.log 2>&1; then \
	    echo "divider-mutants: FAIL, the testbench passed on the mutant of $${name}_half"; exit 1; fi; \
	  grep -h -m1 "BENCH FAIL" $$folder/signoff/bench/*.log | grep . \
	    || { echo "divider-mutants: FAIL, the bench of the mutant of $${name}_half stopped without BENCH FAIL"; exit 1; }; \
	done
	@echo "divider-mutants: PASS, the rings test fails on both mutants"

# Pins
# flow/pin_places.tcl holds the layer and shape of every signal pin in the abstract of release 1.7, which a
# new layout in its slot keeps. make pin-places writes it again from that release's commit.
PIN_PLACES_RELEASE := 1.7

.PHONY: pin-places

pin-places:
	python3 scripts/pin_places.py --commit $(release_commit.$(PIN_PLACES_RELEASE)) --lef views/$(DESIGN).lef \
	  --release $(PIN_PLACES_RELEASE) --out flow/pin_places.tcl

# Supply bumps for the static drop
# The chip's bumps stand on a 50 um grid with VDD and VSS alternating. "base" is the offset that the
# integration notes give. The others shift the grid by half a pitch, exchange VDD and VSS, or both. The sources are committed under
# signoff/bumps (signoff/bumps_tall for the tall layout), and make signoff fails when they no longer match the
# layout's M9 straps.
BUMP_OFFSETS := base:22.91:11.265 shift_x:47.91:11.265 shift_y:22.91:36.265 shift_xy:47.91:36.265 \
  swap:72.91:11.265 swap_x:97.91:11.265 swap_y:72.91:36.265 swap_xy:97.91:36.265
BUMP_DIR := $(LAYOUT_DIR)/bumps
BUMP_SOURCE_DIR := signoff/bumps$(if $(filter tall,$(LAYOUT)),_tall)
BUMP_FILES := $(foreach offset,$(BUMP_OFFSETS),$(BUMP_DIR)/$(word 1,$(subst :, ,$(offset))).toml)

$(BUMP_DIR)/%.toml: $(LAYOUT_DIR)/final.def $(call content,scripts/bump_sources.py)
	mkdir -p $(@D)
	python3 scripts/bump_sources.py --def $< --name $* \
	  --vdd-at $(wordlist 2,3,$(subst :, ,$(filter $*:%,$(BUMP_OFFSETS)))) --out $@

.PHONY: bump-sources bump-check

bump-sources: $(BUMP_FILES)
	mkdir -p $(BUMP_SOURCE_DIR)
	cp $^ $(BUMP_SOURCE_DIR)/

bump-check: $(BUMP_FILES)
	@for file in $^; do \
	  cmp -s $$file $(BUMP_SOURCE_DIR)/$$(basename $$file) || { echo "bump-check: $(BUMP_SOURCE_DIR)/$$(basename $$file) does not match the layout, run make bump-sources"; exit 1; }; \
	done; echo "bump-check: PASS"

# Hand-off views
# Each corner's Liberty comes from a session that loads that corner alone, because with several loaded a
# model takes another corner's delays. The models read a copy of the functional constraints without
# set_driving_cell, since the top supplies its own drivers and a model may count ours into every arc.
VIEW_DIR := $(LAYOUT_DIR)/views
VIEW_CORNERS := slow typical fast
# Each grade's functional constraints take the grade's name and period (vocoder_1g1:909 gives func_1g1 at 909 ps).
VIEW_GRADES := $(join $(SIGNOFF_GRADES),$(addprefix :,$(CORE_PERIODS)))
view_grade_sdc = func$(patsubst $(DESIGN)%,%,$(subst _tall,,$(firstword $(subst :, ,$(1)))))
view_grade_period = $(lastword $(subst :, ,$(1)))
VIEW_FUNC_SDCS := $(foreach grade,$(VIEW_GRADES),$(VIEW_DIR)/$(DESIGN)_$(call view_grade_sdc,$(grade)).sdc)
VIEWS := $(addprefix $(VIEW_DIR)/$(DESIGN), .lef .v .spef .gds _shift.sdc $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_shift_%.lib)) \
  $(VIEW_FUNC_SDCS)
VIEW_MODEL_SDC := $(FLOW_DIR)/func_model.sdc
VIEW_SHIFT_MODEL_SDC := $(FLOW_DIR)/shift_model.sdc
view_liberty.slow = $(LIBERTY_SLOW)
view_liberty.typical = $(LIBERTY_TYPICAL)
view_liberty.fast = $(LIBERTY_FAST)

# The LEF and the models are committed under views/ as well, and sign-off holds them equal to the built ones.
# The writer heads each file with its own name and build, and that line gives way to one naming the make
# target and script.
RELEASE_DIR := views$(if $(filter tall,$(LAYOUT)),/tall)
RELEASED_VIEWS := $(addprefix $(VIEW_DIR)/$(DESIGN), .lef $(VIEW_CORNERS:%=_%.lib) $(VIEW_CORNERS:%=_shift_%.lib))
view_note = Generated by make views with $(1) from the final layout, and released by make release-views. Do not edit.
view_head = awk -v line='$(2)' -v comment='$(3)' 'NR == 1 { print line } !body && $$0 ~ comment { next } { body = 1; print }' \
  $(1) > $(1).head && mv $(1).head $(1)

$(VIEW_DIR):
	mkdir -p $@

$(VIEW_MODEL_SDC): $(call content,$(SDC_FUNC)) | $(FLOW_DIR)/logs
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(SDC_FUNC) > $@.tmp
	mv $@.tmp $@

$(VIEW_SHIFT_MODEL_SDC): $(call content,$(SDC_SHIFT)) | $(FLOW_DIR)/logs
	sed -e '/^[[:space:]]*set_driving_cell[[:space:]]/d' $(SDC_SHIFT) > $@.tmp
	mv $@.tmp $@

# The abstract blocks every layer in use over the die, so routes don't change it. A metal-only ECO writes it from
# its patched database, which holds the base's pins and nets in the base's order, as the abstract lists them.
VIEW_ABSTRACT_DB := $(if $(and $(LAYOUT_IS_ECO),$(filter metal,$(ECO_MODE))),$(ECO_DIR)/eco_patch.odb,$(LAYOUT_DIR)/final.odb)

$(VIEW_DIR)/$(DESIGN).lef: $(VIEW_ABSTRACT_DB) $(call content,flow/write_abstract.tcl) | $(VIEW_DIR)
	STAGE_INPUT=$< VIEW_LEF=$@.tmp $(call router,flow/write_abstract.tcl,$(LAYOUT_DIR)/logs/view_lef.log) > /dev/null \
	  || { tail -20 $(LAYOUT_DIR)/logs/view_lef.log; exit 1; }
	$(call view_head,$@.tmp,# $(call view_note,flow/write_abstract.tcl),^#)
	mv $@.tmp $@

$(VIEW_DIR)/$(DESIGN)_%.lib: $(LAYOUT_DIR)/final.odb $(VIEW_DIR)/$(DESIGN).spef $(VIEW_MODEL_SDC) $(call content,flow/write_timing_view.tcl) | $(VIEW_DIR)
	STAGE_INPUT=$< VIEW_CORNER=$* VIEW_LIBERTY_FILES="$(view_liberty.$*)" VIEW_SPEF=$(VIEW_DIR)/$(DESIGN).spef \
	  VIEW_SDC=$(VIEW_MODEL_SDC) VIEW_LIBERTY=$@.tmp \
	  $(call router,flow/write_timing_view.tcl,$(LAYOUT_DIR)/logs/view_$*_lib.log) > /dev/null \
	  || { tail -20 $(LAYOUT_DIR)/logs/view_$*_lib.log; exit 1; }
	$(call view_head,$@.tmp,/* $(call view_note,flow/write_timing_view.tcl) */,^/[*].*[*]/$$)
	sed -i -e '2,$$ {/^[[:space:]]*\/[*].*[*]\/[[:space:]]*$$/d}' $@.tmp
	mv $@.tmp $@

# Scan shift models, one corner a session like the functional ones
$(VIEW_DIR)/$(DESIGN)_shift_%.lib: $(LAYOUT_DIR)/final.odb $(VIEW_DIR)/$(DESIGN).spef $(VIEW_SHIFT_MODEL_SDC) $(call content,flow/write_timing_view.tcl) | $(VIEW_DIR)
	STAGE_INPUT=$< VIEW_CORNER=shift_$* VIEW_LIBERTY_FILES="$(view_liberty.$*)" VIEW_SPEF=$(VIEW_DIR)/$(DESIGN).spef \
	  VIEW_SDC=$(VIEW_SHIFT_MODEL_SDC) VIEW_LIBERTY=$@.tmp \
	  $(call router,flow/write_timing_view.tcl,$(LAYOUT_DIR)/logs/view_shift_$*_lib.log) > /dev/null \
	  || { tail -20 $(LAYOUT_DIR)/logs/view_shift_$*_lib.log; exit 1; }
	$(call view_head,$@.tmp,/* $(call view_note,flow/write_timing_view.tcl) */,^/[*].*[*]/$$)
	sed -i -e '2,$$ {/^[[:space:]]*\/[*].*[*]\/[[:space:]]*$$/d}' $@.tmp
	mv $@.tmp $@

# Written constraints of each mode, the functional ones once for each grade
# $(call view_sdc,NAME,SOURCE,PERIOD)
define view_sdc
$(VIEW_DIR)/$(DESIGN)_$(1).sdc: $(LAYOUT_DIR)/final.odb $(VIEW_DIR)/$(DESIGN).spef $(call content,constraints/$(2).sdc flow/write_timing_view.tcl) | $(VIEW_DIR)
	STAGE_INPUT=$$< VIEW_CORNER=slow VIEW_LIBERTY_FILES="$$(LIBERTY_SLOW)" VIEW_SPEF=$(VIEW_DIR)/$(DESIGN).spef \
	  VIEW_SDC=constraints/$(2).sdc VIEW_WRITTEN_SDC=$$@.tmp CORE_PERIOD=$(3) \
	  $$(call router,flow/write_timing_view.tcl,$(LAYOUT_DIR)/logs/view_$(1)_sdc.log) > /dev/null \
	  || { tail -20 $(LAYOUT_DIR)/logs/view_$(1)_sdc.log; exit 1; }
	mv $$@.tmp $$@
endef
$(foreach grade,$(VIEW_GRADES),$(eval $(call view_sdc,$(call view_grade_sdc,$(grade)),func,$(call view_grade_period,$(grade)))))
$(eval $(call view_sdc,shift,shift,1000))

$(VIEW_DIR)/$(DESIGN).v: $(LAYOUT_DIR)/final.def | $(VIEW_DIR)
	cp $(LAYOUT_DIR)/final.v $@

# The views' parasitics come from the DEF, extracted in OpenROAD, which gives sign-off's own figures.
$(VIEW_DIR)/$(DESIGN).spef: $(LAYOUT_DIR)/final.def $(call content,flow/extract.tcl) | $(VIEW_DIR)
	EXTRACT_DEF=$< EXTRACT_SPEF=$@.tmp openroad -no_init -no_splash -exit -threads $(THREADS) flow/extract.tcl \
	  > $(LAYOUT_DIR)/logs/view_spef.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/view_spef.log; exit 1; }
	mv $@.tmp $@

$(VIEW_DIR)/$(DESIGN).gds: $(LAYOUT_DIR)/final.gds | $(VIEW_DIR)
	cp $< $@

.PHONY: release-views

views: $(VIEWS)

release-views: $(RELEASED_VIEWS)
	mkdir -p $(RELEASE_DIR)
	cp $^ $(RELEASE_DIR)/

# Sign-off of the routed blocks, rebuilt from the sources
# The landscape layout's [frozen] table starts from the DEF of release 1.7, rebuilt from that release's commit.
# The tall layout is its slot's first and has none.
FROZEN_BASE := 1.7
FROZEN_START_BUILT := $(if $(filter tall,$(LAYOUT)),,$(RELEASE_FOLDER)/$(FROZEN_BASE)/built)

.PHONY: signoff-layout signoff-release

# One layout's grades, one after the other, each in a folder of its own
# SIGNOFF_JOBS is sign-off's own job count, apart from the thread count that the layout is built with.
SIGNOFF_JOBS ?= $(THREADS)

signoff-layout: $(LAYOUT_SYNTH) $(LAYOUT_DIR)/final.def $(LAYOUT_DIR)/final.gds $(LAYOUT_PATCH_REPORT) \
  $(FROZEN_START_BUILT) views bump-check
	status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  signoff run signoff/$$grade.toml --out build/signoff/$$grade -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	exit $$status

# Both layouts side by side, each with its own log, then the project's own checks of both, which run even
# when sign-off fails. Any failure fails the target. The netlist that both read and both routed layouts are
# made first, one after the other, so that the two makes never write the same file. The tall layout's
# sign-off takes 4 jobs beside the landscape's 8, since it has two grades to the landscape's three.
ifeq ($(LAYOUT),tall)
signoff:
	status=0; \
	$(MAKE) --no-print-directory signoff-layout || status=1; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
else
signoff: $(LAYOUT_SYNTH)
	$(MAKE) --no-print-directory final
	$(MAKE) --no-print-directory tall-final
	mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=4 tall-signoff-layout > build/signoff/tall.log 2>&1 & tall=$$!; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=8 signoff-layout > build/signoff/landscape.log 2>&1 || status=1; \
	wait $$tall || status=1; \
	echo "=== landscape layout"; grep -E "^(signoff |PASS|FAIL|OPEN|N/A|SIGNOFF)|Error" build/signoff/landscape.log; \
	echo "=== tall layout"; grep -E "^(signoff |PASS|FAIL|OPEN|N/A|SIGNOFF)|Error" build/signoff/tall.log; \
	$(MAKE) --no-print-directory checks || status=1; \
	exit $$status
endif

# The release bars, for each configuration after make signoff, the two layouts side by side as there
.PHONY: signoff-release-layout

signoff-release-layout:
	status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  signoff run signoff/$$grade.toml --release --out build/signoff/release_$$grade -j $(SIGNOFF_JOBS) || status=1; \
	done; \
	exit $$status

ifeq ($(LAYOUT),tall)
signoff-release: signoff-release-layout
else
signoff-release:
	mkdir -p build/signoff
	status=0; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=4 tall-signoff-release-layout > build/signoff/release_tall.log 2>&1 & tall=$$!; \
	$(MAKE) --no-print-directory SIGNOFF_JOBS=8 signoff-release-layout > build/signoff/release_landscape.log 2>&1 || status=1; \
	wait $$tall || status=1; \
	echo "=== landscape layout"; grep -E "^(signoff |PASS|FAIL|OPEN|N/A|SIGNOFF)|Error" build/signoff/release_landscape.log; \
	echo "=== tall layout"; grep -E "^(signoff |PASS|FAIL|OPEN|N/A|SIGNOFF)|Error" build/signoff/release_tall.log; \
	exit $$status
endif

# Checks of a stage
# Constraints that match nothing, unconstrained endpoints in either mode, illegal macros and loose supplies fail.
ci-constraints: $(FLOW_DIR)/scan_stitch.odb $(call content,flow/check_stage.tcl)
	STAGE_INPUT=$< CHECK_LEGAL=0 CHECK_SDC=$(SDC_FUNC) CHECK_REPORT=$(FLOW_DIR)/logs/check_setup_func.txt $(call router,flow/check_stage.tcl,$(FLOW_DIR)/logs/check_func.log) > /dev/null \
	  || { grep -E "^check_stage" $(FLOW_DIR)/logs/check_func.log; exit 1; }
	STAGE_INPUT=$< CHECK_LEGAL=0 CHECK_SDC=$(SDC_SHIFT) CHECK_REPORT=$(FLOW_DIR)/logs/check_setup_shift.txt $(call router,flow/check_stage.tcl,$(FLOW_DIR)/logs/check_shift.log) > /dev/null \
	  || { grep -E "^check_stage" $(FLOW_DIR)/logs/check_shift.log; exit 1; }
	grep -h "^check_stage" $(FLOW_DIR)/logs/check_func.log $(FLOW_DIR)/logs/check_shift.log

check-floorplan: $(FLOW_DIR)/scan_stitch.def $(FLOW_DIR)/floorplan.def
	python3 scripts/check_floorplan --def $< --start $(FLOW_DIR)/floorplan.def --settings $(SETTINGS_FILES) --layout $(LAYOUT) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)

# Continuous integration: the layout through scan stitching at the flow's period, its checks, equivalence and
# the early sign-off of both grades
ci-flow: ci-constraints check-floorplan $(EQUIVALENCE_DIR)/pass $(FLOW_DIR)/scan_stitch.def
	status=0; \
	for grade in $(SIGNOFF_GRADES); do \
	  signoff run signoff/$$grade.toml --early $(FLOW_DIR)/scan_stitch.def --out $(FLOW_DIR)/signoff_early_$$grade -j $(THREADS) || status=1; \
	done; \
	exit $$status

# Pictures of the placed and the routed block
picture: $(FLOW_DIR)/detail_place.def $(LAYOUT_DIR)/final.def
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(abspath $(FLOW_DIR))/placed.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture.log 2>&1
	QT_QPA_PLATFORM=offscreen DEF=$(LAYOUT_DIR)/final.def PICTURE=$(abspath $(FLOW_DIR))/final.png \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(FLOW_DIR)/logs/picture_final.log 2>&1

# The routed block with its spare and revision cells marked, reduced, and the README's picture of both
# layouts side by side at one scale: 640 pixels across the landscape layout's 215.6 um, 457 across the
# tall layout's 153.9 um.
RUNS_PICTURE := runs/layout$(if $(filter tall,$(LAYOUT)),-tall).png
RUNS_PICTURE_WIDTH := $(if $(filter tall,$(LAYOUT)),457,640)

runs-picture: $(LAYOUT_DIR)/final.def $(call content,flow/picture_spares.tcl)
	QT_QPA_PLATFORM=offscreen DEF=$< PICTURE=$(abspath $(LAYOUT_DIR))/spares.png PICTURE_WIDTH=1600 REVISION_INSTANCE=u_revision \
	  openroad -no_init -no_splash -gui -exit flow/picture_spares.tcl > $(LAYOUT_DIR)/logs/picture_spares.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/logs/picture_spares.log; exit 1; }
	grep "^picture_spares: " $(LAYOUT_DIR)/logs/picture_spares.log
	convert $(LAYOUT_DIR)/spares.png -resize $(RUNS_PICTURE_WIDTH)x -colors 64 -strip $(RUNS_PICTURE)

.PHONY: layouts-picture

layouts-picture: runs/layout.png runs/layout-tall.png
	convert runs/layout.png -size 16x1 xc:black runs/layout-tall.png -background black -gravity south +append -depth 8 -colors 64 -strip runs/layouts.png

clean-flow:
	rm -rf $(FLOW_DIR)

# Reference model and its cases
model-check:
	python3 model/make_cases.py --check
	python3 -m unittest discover -s model

# Continuous integration of the ECO stage: the replays of releases 1.1 and 1.4, and the metal-only stage's stops
.PHONY: ci-eco

ci-eco: eco-replay eco-replay-metal eco-replay-register eco-stops

# Function checks of sign-off: lock, design, testbench, coverage and mutants, and the grade's lock, design
# and testbench at its period, then the F1 test on the mutant that removes the new term, the divider's two
# mutants and the forced-stall testbench's SRAM clock assertions
function ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff/function
	signoff run signoff/$(DESIGN)_1g1.toml --only lock,design,bench --out build/signoff/function_1g1
	signoff run signoff/$(DESIGN)_1g2.toml --only lock,design,bench --out build/signoff/function_1g2
	$(MAKE) --no-print-directory f1-mutant
	$(MAKE) --no-print-directory divider-mutants
	$(MAKE) --no-print-directory forced-stall
	$(MAKE) --no-print-directory pcm-held

# The ECO's new cells in the routed block, for the run record
.PHONY: eco-picture

ECO_PICTURE ?= runs/eco-1.4.png

eco-picture: $(ECO_DIR)/final.def $(ECO_DIR)/patch_report.txt
	QT_QPA_PLATFORM=offscreen DEF=$< PATCH_REPORT=$(ECO_DIR)/patch_report.txt PICTURE=$(abspath $(ECO_DIR))/patch.png \
	  openroad -no_init -no_splash -gui -exit flow/picture_eco.tcl > $(ECO_DIR)/logs/picture.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/logs/picture.log; exit 1; }
	grep "^picture_eco: " $(ECO_DIR)/logs/picture.log
	convert $(ECO_DIR)/patch.png -resize 640x -colors 64 -strip $(ECO_PICTURE)
