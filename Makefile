# rxdsp build: synthesis, floorplan, scan, placement, clock tree, routing, ECO, finish and
# views for each level
#
#   make rxdsp_lane.route     one level up to one stage (synth, floorplan, scan, place, cts,
#                             route, eco, finish, gds, picture, layout_picture)
#   make rxdsp_lane.views     the partition's abstract and timing views, from the routed lane
#   make rxdsp.check          the placed level against its floorplan and scan settings
#   make place, make gds      every level
#   make signoff              every level from its sources to GDS, sign-off, our checks and the release runs
#   make handoff              GDS, LEF, Liberty, netlists, SPEF, SDC and pin order in build/handoff
#   make pins                 pin order files for integration
#   make check-cases          the project's checks on their bad inputs in tests/cases
#   make lane-tests           the lane's unit testbenches
#
# A stage is redone when the content of one of its inputs changes: each stage keeps a
# list of its inputs' hashes, which is rewritten only when it differs.

# Runs are pinned to eight threads so that they repeat. Sign-off's figures don't depend on
# its core count, so its runs take more.
THREADS ?= 8
SIGNOFF_CORES ?= 14
# The top's fault entries build one bench each, as many at once as the run has cores, and
# each build holds up to 3.5 GB: in release-1-3 the thirteen at once left the machine's
# 47 GB paging and none finished within its hour. Eight at once fit (repairs-2).
SIGNOFF_TOP_CORES ?= 8

# the kit, and a Python 3 with KLayout's module for the GDS merge
FLOW_HOME ?= /opt/orfs/flow
PYTHON_EXE ?= /opt/eda/bin/python3
KIT ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PYTHON_EXE

# Both are checked before any recipe runs, so that a wrong setting stops the run at once
# rather than at the stage that reads it. The interpreter is checked only for goals that
# merge a GDS.
KIT_FREE_GOALS := afe-views case-afe-views case-bumps case-tools case-vt-slvt-heavy case-vt-truncated \
  case-power-clock-as-logic case-power-truncated case-ir-short-row
GDS_GOALS := gds %.gds signoff handoff %/manifest.csv
GOALS := $(or $(MAKECMDGOALS),all)
ifneq ($(filter-out $(KIT_FREE_GOALS),$(GOALS)),)
ifeq ($(wildcard $(FLOW_HOME)/platforms/asap7/lef),)
$(error FLOW_HOME=$(FLOW_HOME) has no platforms/asap7; set FLOW_HOME to the OpenROAD flow folder that holds the ASAP7 platform)
endif
endif
ifneq ($(filter $(GDS_GOALS),$(GOALS)),)
ifneq ($(shell $(PYTHON_EXE) -c 'import klayout.db' 2>/dev/null && echo found),found)
$(error PYTHON_EXE=$(PYTHON_EXE) cannot import klayout.db; set PYTHON_EXE to a Python 3 that has the klayout module)
endif
endif

FLOW_MK ?= tools/flow.mk
include $(FLOW_MK)

BUILD ?= build
LEVELS := rxdsp_lane rxdsp
STAGES := synth floorplan scan place picture cts route eco finish gds layout_picture views
export FLOW_DIR := $(CURDIR)/flow
export THREADS

.DELETE_ON_ERROR:
.PHONY: all ci synth floorplan scan place picture cts route eco finish gds layout_picture views pins \
  signoff signoff-scripts handoff FORCE
all: place

# design sources, package first
RTL_rxdsp_lane ?= rtl/rxdsp_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/lane/*.sv))
RTL_rxdsp ?= rtl/rxdsp_pkg.sv $(sort $(wildcard rtl/common/*.sv rtl/top/*.sv))
SDC_rxdsp_lane ?= constraints/rxdsp_lane.func.sdc
SDC_rxdsp ?= constraints/rxdsp.func.sdc
SHIFT_SDC_rxdsp_lane ?= constraints/rxdsp_lane.shift.sdc
SHIFT_SDC_rxdsp ?= constraints/rxdsp.shift.sdc
# every constraint file of a level, with those that its SDCs source
SDC_FILES = $(wildcard constraints/$(1).*.sdc)
BLOCKS_rxdsp := rxdsp_lane

# macros that each level places
TPRAM_VIEWS := views/tpram_64x64
LANE_VIEWS := $(BUILD)/rxdsp_lane/views
PLATFORM := $(FLOW_HOME)/platforms/asap7
MACRO_LEFS_rxdsp_lane :=
MACRO_LIBS_rxdsp_lane :=
MACRO_LEFS_rxdsp := $(LANE_VIEWS)/rxdsp_lane.lef $(TPRAM_VIEWS)/tpram_64x64.lef $(PLATFORM)/lef/fakeram7_256x32.lef
MACRO_LIBS_rxdsp := $(LANE_VIEWS)/rxdsp_lane.SS.lib $(TPRAM_VIEWS)/tpram_64x64.lib $(PLATFORM)/lib/NLDM/fakeram7_256x32.lib
# from the clock tree on, hold is repaired at FF too
CORNER_LIBS_rxdsp_lane := $(MACRO_LIBS_rxdsp_lane)
CORNER_LIBS_rxdsp := $(MACRO_LIBS_rxdsp) $(LANE_VIEWS)/rxdsp_lane.FF.lib $(LANE_VIEWS)/rxdsp_lane.SS.shift.arrival $(LANE_VIEWS)/rxdsp_lane.FF.shift.arrival

# layouts merged into each level's GDS; the SRAMs have none and stay as their LEF views
KIT_LEFS := $(PLATFORM)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
KIT_GDS := $(foreach vt,R L SL,$(PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_rxdsp_lane := $(KIT_GDS)
GDS_rxdsp := $(KIT_GDS) $(BUILD)/rxdsp_lane/6_final.gds
BLACK_BOXES := tpram_64x64 fakeram7_256x32

# An ECO reads sign-off's parasitics when given them, such as
# ECO_PARASITICS_rxdsp_lane=build/signoff/lane_layout/parasitics.
ECO_PARASITICS_rxdsp_lane ?=
ECO_PARASITICS_rxdsp ?=

# inputs of each stage, by level
inputs_synth = $(RTL_$(1)) $(call SDC_FILES,$(1)) tools/synth.tcl $(KIT_LIBS_SS) $(filter $(LANE_VIEWS)/%,$(MACRO_LEFS_$(1)) $(MACRO_LIBS_$(1)))
inputs_floorplan = $(BUILD)/$(1)/synth/synth.v flow/kit.tcl flow/$(1).cfg.tcl flow/floorplan.tcl flow/macros.tcl $(MACRO_LEFS_$(1))
inputs_scan = $(BUILD)/$(1)/2_floorplan.odb flow/kit.tcl flow/$(1).cfg.tcl flow/scan_swap.tcl
inputs_place = $(BUILD)/$(1)/3_scan.odb flow/kit.tcl flow/$(1).cfg.tcl flow/place.tcl flow/scan_stitch.tcl $(call SDC_FILES,$(1)) $(MACRO_LIBS_$(1))
inputs_picture = $(BUILD)/$(1)/4_place.def flow/picture.tcl
inputs_cts = $(BUILD)/$(1)/4_place.odb flow/kit.tcl flow/$(1).cfg.tcl flow/cts.tcl $(call SDC_FILES,$(1)) $(CORNER_LIBS_$(1))
inputs_route = $(BUILD)/$(1)/5_1_cts.odb flow/kit.tcl flow/$(1).cfg.tcl flow/route.tcl $(call SDC_FILES,$(1)) $(CORNER_LIBS_$(1))
inputs_eco = $(BUILD)/$(1)/5_2_route.odb flow/kit.tcl flow/$(1).cfg.tcl flow/eco.tcl $(call SDC_FILES,$(1)) $(CORNER_LIBS_$(1)) \
  $(if $(ECO_PARASITICS_$(1)),$(wildcard $(ECO_PARASITICS_$(1))/*.spef))
inputs_finish = $(BUILD)/$(1)/5_3_eco.odb flow/kit.tcl flow/$(1).cfg.tcl flow/finish.tcl $(call SDC_FILES,$(1)) $(CORNER_LIBS_$(1))
inputs_gds = $(BUILD)/$(1)/6_final.def scripts/merge_gds.py $(GDS_$(1))
inputs_layout_picture = $(BUILD)/$(1)/6_final.def flow/picture.tcl
inputs_views = $(BUILD)/$(1)/6_final.odb $(BUILD)/$(1)/6_final.spef flow/kit.tcl flow/views.tcl scripts/merge_views.py \
  $(call SDC_FILES,$(1))

# Each session gets its level, its folder and its files by environment.
stage_env = DESIGN=$(1) BUILD_DIR=$(CURDIR)/$(BUILD)/$(1) MACRO_LEFS="$(abspath $(MACRO_LEFS_$(1)))" MACRO_LIBS="$(abspath $(MACRO_LIBS_$(1)))" \
  SHIFT_SDC_FILE=$(CURDIR)/$(SHIFT_SDC_$(1))

define hash_inputs
@mkdir -p $(@D)
@sha256sum $(filter-out FORCE,$^) > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# a placed DEF of a level against the level's floorplan and settings
floorplan_check = python3 scripts/check_floorplan.py --design $(1) --settings flow/$(1).cfg.tcl --limits signoff/$(1).limits.toml \
  --floorplan-def $(BUILD)/$(1)/2_floorplan.def --placed-def $(2) \
  $(PLATFORM)/lef/asap7sc7p5t_28_*_1x_220121a.lef $(MACRO_LEFS_$(1))

define level_rules
$(foreach stage,$(STAGES),
$(BUILD)/$(1)/$(stage).inputs: $(call inputs_$(stage),$(1)) FORCE
	$$(hash_inputs)
)

$(BUILD)/$(1)/synth/synth.v: $(BUILD)/$(1)/synth.inputs
	$(call synthesize,$(1),$(BUILD)/$(1)/synth,$(SDC_$(1)),$(RTL_$(1)),$(BLOCKS_$(1)),$(filter %.SS.lib,$(MACRO_LIBS_$(1))),$(filter $(LANE_VIEWS)/%,$(MACRO_LEFS_$(1))))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/floorplan.inputs
	$(call stage_env,$(1)) NETLIST=$(CURDIR)/$(BUILD)/$(1)/synth/synth.v $(PNR_SHELL) flow/floorplan.tcl > $(BUILD)/$(1)/2_floorplan.log 2>&1

$(BUILD)/$(1)/3_scan.odb: $(BUILD)/$(1)/scan.inputs
	$(call stage_env,$(1)) $(PNR_SHELL) flow/scan_swap.tcl > $(BUILD)/$(1)/3_scan.log 2>&1

$(BUILD)/$(1)/4_place.odb $(BUILD)/$(1)/4_place.def &: $(BUILD)/$(1)/place.inputs
	$(call stage_env,$(1)) SDC_FILE=$(CURDIR)/$(SDC_$(1)) $(PNR_SHELL) flow/place.tcl > $(BUILD)/$(1)/4_place.log 2>&1

$(BUILD)/$(1)/4_place.png: $(BUILD)/$(1)/picture.inputs
	$(call stage_env,$(1)) DEF_FILE=$(CURDIR)/$(BUILD)/$(1)/4_place.def IMAGE=$(CURDIR)/$$@ \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/4_picture.log 2>&1

$(BUILD)/$(1)/5_1_cts.odb: $(BUILD)/$(1)/cts.inputs
	$(call stage_env,$(1)) SDC_FILE=$(CURDIR)/$(SDC_$(1)) $(PNR_SHELL) flow/cts.tcl > $(BUILD)/$(1)/5_1_cts.log 2>&1

$(BUILD)/$(1)/5_2_route.odb: $(BUILD)/$(1)/route.inputs
	$(call stage_env,$(1)) SDC_FILE=$(CURDIR)/$(SDC_$(1)) $(PNR_SHELL) flow/route.tcl > $(BUILD)/$(1)/5_2_route.log 2>&1

$(BUILD)/$(1)/5_3_eco.odb: $(BUILD)/$(1)/eco.inputs
	$(call stage_env,$(1)) SDC_FILE=$(CURDIR)/$(SDC_$(1)) $(if $(ECO_PARASITICS_$(1)),ECO_PARASITICS=$(abspath $(ECO_PARASITICS_$(1)))) \
	  $(PNR_SHELL) flow/eco.tcl > $(BUILD)/$(1)/5_3_eco.log 2>&1

$(foreach file,odb def v spef,$(BUILD)/$(1)/6_final.$(file)) &: $(BUILD)/$(1)/finish.inputs
	$(call stage_env,$(1)) SDC_FILE=$(CURDIR)/$(SDC_$(1)) $(PNR_SHELL) flow/finish.tcl > $(BUILD)/$(1)/6_finish.log 2>&1

$(BUILD)/$(1)/6_final.gds: $(BUILD)/$(1)/gds.inputs
	$(PYTHON_EXE) scripts/merge_gds.py --def $(BUILD)/$(1)/6_final.def --tech $(PLATFORM)/KLayout/asap7.lyt \
	  $(foreach lef,$(KIT_LEFS) $(MACRO_LEFS_$(1)),--lef $(abspath $(lef))) $(foreach gds,$(GDS_$(1)),--gds $(gds)) \
	  $(foreach macro,$(BLACK_BOXES),--black-box $(macro)) --top $(1) -o $$@ > $(BUILD)/$(1)/6_gds.log 2>&1

$(BUILD)/$(1)/6_final.png: $(BUILD)/$(1)/layout_picture.inputs
	$(call stage_env,$(1)) DEF_FILE=$(CURDIR)/$(BUILD)/$(1)/6_final.def IMAGE=$(CURDIR)/$$@ PICTURE=layout \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/picture.tcl > $(BUILD)/$(1)/6_picture.log 2>&1

# Each corner's view holds both modes: the shift view's scan_clk arcs are joined to the
# functional one, so that the top's shift mode sees the chains.
$(foreach view,lef SS.lib FF.lib TT.lib SS.shift.arrival FF.shift.arrival,$(BUILD)/$(1)/views/$(1).$(view)) &: $(BUILD)/$(1)/views.inputs
	for corner in SS FF TT; do \
	  for mode in func shift; do \
	    $(call stage_env,$(1)) CORNER=$$$$corner MODE=$$$$mode SDC_FILE=$(CURDIR)/constraints/$(1).$$$$mode.views.sdc \
	      $(PNR_SHELL) flow/views.tcl > $(BUILD)/$(1)/5_views.$$$$corner.$$$$mode.log 2>&1 || exit 1; \
	  done; \
	  python3 scripts/merge_views.py $(BUILD)/$(1)/views/$(1).$$$$corner.func.lib $(BUILD)/$(1)/views/$(1).$$$$corner.shift.lib \
	    -o $(BUILD)/$(1)/views/$(1).$$$$corner.lib || exit 1; \
	done

$(1).synth: $(BUILD)/$(1)/synth/synth.v
$(1).floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1).scan: $(BUILD)/$(1)/3_scan.odb
$(1).place: $(BUILD)/$(1)/4_place.odb
$(1).picture: $(BUILD)/$(1)/4_place.png
$(1).cts: $(BUILD)/$(1)/5_1_cts.odb
$(1).route: $(BUILD)/$(1)/5_2_route.odb
$(1).eco: $(BUILD)/$(1)/5_3_eco.odb
$(1).finish: $(BUILD)/$(1)/6_final.odb
$(1).gds: $(BUILD)/$(1)/6_final.gds
$(1).layout_picture: $(BUILD)/$(1)/6_final.png
$(1).views: $(BUILD)/$(1)/views/$(1).lef
$(1).check: $(BUILD)/$(1)/4_place.def
	$(call floorplan_check,$(1),$(BUILD)/$(1)/4_place.def)
$(1).early: $(BUILD)/$(1)/4_place.def
	signoff run signoff/$(1).toml --early $(BUILD)/$(1)/4_place.def
.PHONY: $(foreach stage,$(STAGES) check early,$(1).$(stage))
endef
$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

$(foreach stage,synth floorplan scan place picture cts route eco finish gds layout_picture,$(eval $(stage): $(foreach level,$(LEVELS),$(level).$(stage))))
views: rxdsp_lane.views

# Sign-off: every level rebuilt to GDS, one whole sign-off run at a time (lane first), the
# project's own checks, then the release runs. Every step runs, and any miss fails the target.
# RECORD=1 renews runs/signoff.csv from the whole runs, for a release whose figures moved.
signoff: gds layout_picture
	@status=0; \
	signoff run signoff/rxdsp_lane.toml $(if $(RECORD),--record) -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/rxdsp.toml $(if $(RECORD),--record) -j $(SIGNOFF_TOP_CORES) || status=1; \
	$(MAKE) -k signoff-scripts || status=1; \
	signoff run signoff/rxdsp_lane.toml --release --out $(BUILD)/signoff/rxdsp_lane.release -j $(SIGNOFF_CORES) || status=1; \
	signoff run signoff/rxdsp.toml --release --out $(BUILD)/signoff/rxdsp.release -j $(SIGNOFF_TOP_CORES) || status=1; \
	exit $$status

# the project's own checks of what the sign-off command does not measure, and their bad inputs
SIGNOFF_SCRIPTS ?= $(foreach level,$(LEVELS),vt-share-$(level) $(level).check) xcheck lane-tests scan-shift afe-views \
  check-bumps check-tests scan-shift-tests handoff-test check-cases capture-timing capture-tests
signoff-scripts: $(SIGNOFF_SCRIPTS)
$(foreach level,$(LEVELS),vt-share-$(level)): vt-share-%: $(BUILD)/%/6_final.def
	python3 scripts/check_vt_share.py $<
xcheck:
	sh scripts/run_xcheck.sh
lane-tests:
	sh scripts/run_lane_tests.sh
afe-views:
	sh tests/afe/check_afe_views.sh
.PHONY: xcheck lane-tests afe-views $(foreach level,$(LEVELS),vt-share-$(level))

# hand-off to chip integration
include flow/handoff.mk

# pin order for integration
pins: $(BUILD)/rxdsp/2_floorplan.odb $(BUILD)/rxdsp_lane/2_floorplan.odb
	mkdir -p pins
	cp $(BUILD)/rxdsp/pins/*.txt $(BUILD)/rxdsp_lane/pins/*.txt pins/

# the project's own checks of the routed levels, and continuous integration
include flow/checks.mk
include flow/scan.mk
include flow/ci.mk
include flow/cases.mk
include flow/capture.mk
