# The project's own checks of what the sign-off command does not measure, included at the
# end of the Makefile. Each writes its reports to build/checks and fails on a miss.
#
#   make check-gray       the 24 Gray pointer buses, per partition and flat at the top
#   make check-clocks     insertion delay and skew of every tree, and the release targets
#   make flat-timing      setup and hold, the top flat across its partitions, both modes,
#                         and the release targets
#   make check-latency    lane clock edges from the sample pins to pe
#   make lane-budgets     the partition's lane budgets against the top's share
#   make equiv-lane       the placed lane's netlist against the RTL
#   make check-tests      each check on its bad input in tests/cases, where it must fail

CHECKS := $(BUILD)/checks
CHECK_LEVELS ?= $(LEVELS)
CHECK_CORNERS ?= SS FF
CHECK_MODES ?= func shift
LANE_STAGE ?= 6_final
TOP_STAGE ?= 6_final
CHECK_THREADS ?= 4
TPRAM_VIEWS ?= views/tpram_64x64

# limits of the specification
GRAY_SPREAD_PS := 150
GRAY_PATH_PS := 700
LANE_INSERTION_PS := 350
LANE_SKEW_PS := 80
CORE_INSERTION_PS := 600
CORE_SKEW_PS := 100
PE_LATENCY_CYCLES := 14

export GRAY_SPREAD_PS GRAY_PATH_PS LANE_INSERTION_PS LANE_SKEW_PS CORE_INSERTION_PS CORE_SKEW_PS PE_LATENCY_CYCLES

# Release 1.2 targets, judged beside the limits. A miss fails its check unless the pending
# list holds a row for it (scripts/targets.tcl). The clock targets are judged at SS alone,
# setup and hold in every mode and corner.
TARGET_CORNER := SS
CORE_INSERTION_TARGET_PS := 450
CORE_TREE_TARGET_PS := 200
CORE_SKEW_TARGET_PS := 100
LANE_INSERTION_TARGET_PS := 350
LANE_SKEW_TARGET_PS := 80
SETUP_TARGET_PS := 10
HOLD_TARGET_PS := 5
PE_TARGET_PS := 70
PENDING_FILE ?= signoff/pending

export TARGET_CORNER CORE_INSERTION_TARGET_PS CORE_TREE_TARGET_PS CORE_SKEW_TARGET_PS LANE_INSERTION_TARGET_PS \
  LANE_SKEW_TARGET_PS SETUP_TARGET_PS HOLD_TARGET_PS PE_TARGET_PS PENDING_FILE

# Inputs of a check: the routed netlist and parasitics of each level, or for an earlier
# stage (TOP_STAGE=5_1_cts, say) a netlist written from its database with estimated wires.
stage_inputs = $(if $(filter 6_final,$(2)),$(BUILD)/$(1)/$(2),$(CHECKS)/$(1)/$(2))
LANE_INPUTS := $(call stage_inputs,rxdsp_lane,$(LANE_STAGE))
TOP_INPUTS := $(call stage_inputs,rxdsp,$(TOP_STAGE))
$(CHECKS)/%/$(TOP_STAGE).v $(CHECKS)/%/$(TOP_STAGE).spef &: $(BUILD)/%/$(TOP_STAGE).odb scripts/write_netlist.tcl
	mkdir -p $(CHECKS)/$* && $(call stage_env,$*) STAGE=$(TOP_STAGE) OUT_DIR=$(CURDIR)/$(CHECKS)/$* PARASITICS=1 \
	  $(PNR_SHELL) scripts/write_netlist.tcl > $(CHECKS)/$*/$(TOP_STAGE).log 2>&1
ifneq ($(LANE_STAGE),$(TOP_STAGE))
$(CHECKS)/%/$(LANE_STAGE).v $(CHECKS)/%/$(LANE_STAGE).spef &: $(BUILD)/%/$(LANE_STAGE).odb scripts/write_netlist.tcl
	mkdir -p $(CHECKS)/$* && $(call stage_env,$*) STAGE=$(LANE_STAGE) OUT_DIR=$(CURDIR)/$(CHECKS)/$* PARASITICS=1 \
	  $(PNR_SHELL) scripts/write_netlist.tcl > $(CHECKS)/$*/$(LANE_STAGE).log 2>&1
endif
# Only those written here are made first: the routed ones come from the flow, and a check
# fails where they are missing.
CHECK_INPUTS = $(filter $(CHECKS)/%,$(LANE_INPUTS).v $(LANE_INPUTS).spef \
  $(if $(filter rxdsp,$(CHECK_LEVELS)),$(TOP_INPUTS).v $(TOP_INPUTS).spef))

# One session of the place-and-route shell for a check, by level, corner, mode, report,
# netlist and parasitics of the partition, constraints and script; a check that stops or
# misses counts as failed.
check_session = LEVEL=$(1) CORNER=$(2) MODE=$(3) REPORT=$(4) \
  PARTITION_NETLIST=$(5).v PARTITION_PARASITICS=$(5).spef TOP_NETLIST=$(TOP_INPUTS).v TOP_PARASITICS=$(TOP_INPUTS).spef \
  SDC_FILE=$(if $(6),$(6),constraints/$(1).$(3).sdc) TPRAM_VIEWS=$(abspath $(TPRAM_VIEWS)) \
  THREADS=$(CHECK_THREADS) $(PNR_SHELL) $(7) > "$$(echo $(4) | sed 's/rpt$$/log/')" 2>&1

define run_checks
@mkdir -p $(CHECKS); status=0; \
for level in $(CHECK_LEVELS); do for corner in $(CHECK_CORNERS); do for mode in $(2); do \
  report=$(CHECKS)/$(1).$$level.$$mode.$$corner.rpt; \
  if $(call check_session,$$level,$$corner,$$mode,$$report,$(LANE_INPUTS),,scripts/$(3)); then \
    echo "$(1): $$level $$mode $$corner passed"; \
  else \
    echo "$(1): $$level $$mode $$corner FAILED, see $$report and its log"; status=1; \
  fi; \
done; done; done; exit $$status
endef

check-gray: $(CHECK_INPUTS)
	$(call run_checks,gray,func,check_gray.tcl)

check-clocks: $(CHECK_INPUTS)
	$(call run_checks,clocks,func,check_clocks.tcl)

flat-timing: $(CHECK_INPUTS)
	$(call run_checks,timing,$(CHECK_MODES),flat_timing.tcl)

# The count is structural, so one corner of the partition serves.
check-latency: CHECK_LEVELS = rxdsp_lane
check-latency: CHECK_CORNERS = SS
check-latency: $(CHECK_INPUTS)
	$(call run_checks,latency,func,latency.tcl)

# The partition's lane budgets against the top's delays between the block and partition
# pins, on the routed top and the partition's views
LANE_INTERFACES ?= constraints/rxdsp_lane.interfaces.sdc
LANE_SETTINGS ?= flow/rxdsp_lane.cfg.tcl
budget_session = CORNER=$(1) REPORT=$(2) PARTITION_SETTINGS=$(4) PARTITION_CLOCKS=constraints/rxdsp_lane.func.views.sdc LANE_VIEWS=$(abspath $(LANE_VIEWS)) TPRAM_VIEWS=$(abspath $(TPRAM_VIEWS)) \
  TOP_NETLIST=$(BUILD)/rxdsp/6_final.v TOP_PARASITICS=$(BUILD)/rxdsp/6_final.spef SDC_FILE=constraints/rxdsp.func.sdc \
  PARTITION_INTERFACES=$(3) THREADS=$(CHECK_THREADS) $(PNR_SHELL) scripts/lane_budgets.tcl > "$$(echo $(2) | sed 's/rpt$$/log/')" 2>&1
lane-budgets:
	@mkdir -p $(CHECKS); status=0; \
	for corner in $(CHECK_CORNERS); do \
	  report=$(CHECKS)/budgets.$$corner.rpt; \
	  if $(call budget_session,$$corner,$$report,$(LANE_INTERFACES),$(LANE_SETTINGS)); then \
	    echo "budgets: $$corner passed"; \
	  else \
	    echo "budgets: $$corner FAILED, see $$report and its log"; status=1; \
	  fi; \
	done; exit $$status

# Each check must fail on its bad input, a small lane netlist (bad.v, with parasitics left
# out) and its own constraints in tests/cases/NAME, with an empty pending list.
CHECK_CASES := check_gray:check_gray.tcl check_clocks:check_clocks.tcl flat_timing:flat_timing.tcl latency:latency.tcl
check-tests:
	@mkdir -p $(CHECKS)/cases; status=0; \
	for item in $(CHECK_CASES); do \
	  case=$${item%%:*}; script=$${item#*:}; report=$(CHECKS)/cases/$$case.rpt; \
	  if PENDING_FILE=tests/cases/targets/pending/empty \
	    $(call check_session,rxdsp_lane,SS,func,$$report,tests/cases/$$case/rxdsp_lane/bad,tests/cases/$$case/func.sdc,scripts/$$script); then \
	    echo "$$case passed its bad input"; status=1; \
	  elif grep -q '^Error' $(CHECKS)/cases/$$case.log; then \
	    echo "$$case could not run, see $(CHECKS)/cases/$$case.log"; status=1; \
	  else \
	    echo "$$case failed its bad input, as it must"; \
	  fi; \
	done; \
	for item in budgets:tests/cases/lane_budgets/rxdsp_lane.interfaces.sdc:$(LANE_SETTINGS) \
	  targets:$(LANE_INTERFACES):tests/cases/lane_budgets/rxdsp_lane.cfg.tcl; do \
	  case=lane_budgets_$${item%%:*}; files=$${item#*:}; report=$(CHECKS)/cases/$$case.rpt; \
	  if $(call budget_session,SS,$$report,$${files%%:*},$${files#*:}); then \
	    echo "$$case passed its bad input"; status=1; \
	  elif grep -q '^Error' $(CHECKS)/cases/$$case.log; then \
	    echo "$$case could not run, see $(CHECKS)/cases/$$case.log"; status=1; \
	  else \
	    echo "$$case failed its bad input, as it must"; \
	  fi; \
	done; exit $$status

# equivalence of the last netlist of the layout's part of continuous integration
$(BUILD)/rxdsp_lane/4_place.v: $(BUILD)/rxdsp_lane/4_place.odb scripts/write_netlist.tcl
	$(call stage_env,rxdsp_lane) STAGE=4_place $(PNR_SHELL) scripts/write_netlist.tcl > $(BUILD)/rxdsp_lane/4_netlist.log 2>&1

equiv-lane: $(BUILD)/rxdsp_lane/4_place.v $(BUILD)/rxdsp_lane/synth/synth.v $(KIT_LIBS_SS)
	$(call equivalence,rxdsp_lane,$<,$(BUILD)/rxdsp_lane/synth/stages,$(RTL_rxdsp_lane),lane_clk core_clk scan_clk,$(BUILD)/equiv/rxdsp_lane)

# assumed bump points for the top's sign-off, as its floorplan writes them
BUMPS_HEADER := \# Assumed bump points of the top, written by its floorplan; make signoff/rxdsp.bumps.toml renews them
signoff/rxdsp.bumps.toml: $(BUILD)/rxdsp/2_floorplan.odb
	{ echo '$(BUMPS_HEADER)'; cat $(BUILD)/rxdsp/bumps.toml; } > $@
# $(call check_bumps,COPY): the committed copy against the floorplan's bump points
check_bumps = test -s $(BUILD)/rxdsp/bumps.toml || { echo "no bump points in $(BUILD)/rxdsp/bumps.toml"; exit 1; }; \
  { echo '$(BUMPS_HEADER)'; cat $(BUILD)/rxdsp/bumps.toml; } | cmp -s - $(1) || \
  { echo "$(1) differs from the floorplan's bump points"; exit 1; }
check-bumps: $(BUILD)/rxdsp/2_floorplan.odb
	$(call check_bumps,signoff/rxdsp.bumps.toml)

signoff-scripts: check-gray check-clocks flat-timing check-latency lane-budgets
.PHONY: check-gray check-clocks flat-timing check-latency lane-budgets check-tests equiv-lane check-bumps
