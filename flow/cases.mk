# Bad inputs of the project's own checks, included at the end of the Makefile. Outputs go
# to build/cases.
#
#   make check-cases      every case below
#   make case-NAME        one case

CASES_DIR := tests/cases
CASE_OUT := $(BUILD)/cases
TARGET_CASES := targets-core-insertion targets-core-tree targets-core-skew targets-lane-core-tree targets-lane-clock \
  targets-clocks-open targets-setup targets-hold targets-pe targets-setup-open targets-pe-open \
  targets-pending-missing targets-pending-unparsable targets-pending-stale
CASE_NAMES := vt-slvt-heavy vt-truncated placed-macros $(foreach level,$(LEVELS),floorplan-$(level)) bumps \
  afe-views xcheck lane-tests tools power-clock-as-logic power-truncated ir-short-row $(TARGET_CASES)

# A case passes only when its check fails and the check's output matches every line of
# the case's .expect file (extended regular expressions). A check that passes, stops early
# or misses for another reason fails the case.
#   $(call expect_failure,NAME,EXPECT_FILE,COMMAND)
define expect_failure
@mkdir -p $(CASE_OUT); log=$(CASE_OUT)/$(1).log; start=$$(date +%s); \
if [ ! -s $(2) ]; then echo "$(1): no expected message in $(2)"; exit 1; fi; \
if ( $(3) ) > $$log 2>&1; then echo "$(1): the check passed its bad input, see $$log"; exit 1; fi; \
missing=0; \
while IFS= read -r pattern; do \
  grep -Eq -- "$$pattern" $$log || { echo "$(1): no line of $$log matches $$pattern"; missing=1; }; \
done < $(2); \
if [ $$missing -ne 0 ]; then echo "$(1): the check failed for another reason or could not run"; exit 1; fi; \
echo "$(1): the check failed its bad input, as it must ($$(( $$(date +%s) - start )) s)"
endef

# The same for a case that must pass, and print the lines of its .expect file.
#   $(call expect_success,NAME,EXPECT_FILE,COMMAND)
define expect_success
@mkdir -p $(CASE_OUT); log=$(CASE_OUT)/$(1).log; \
if [ ! -s $(2) ]; then echo "$(1): no expected message in $(2)"; exit 1; fi; \
if ! ( $(3) ) > $$log 2>&1; then echo "$(1): the check failed, see $$log"; exit 1; fi; \
missing=0; \
while IFS= read -r pattern; do \
  grep -Eq -- "$$pattern" $$log || { echo "$(1): no line of $$log matches $$pattern"; missing=1; }; \
done < $(2); \
if [ $$missing -ne 0 ]; then echo "$(1): the check passed without the expected lines"; exit 1; fi; \
echo "$(1): the check passed and printed what it must"
endef

# inputs of each case, which may be pointed elsewhere by hand
VT_HEAVY_DEF := $(CASES_DIR)/vt/slvt_heavy.def
VT_TRUNCATED_DEF := $(CASES_DIR)/vt/truncated.def
PLACED_CASE_DEF := $(CASES_DIR)/placed/bad_macros.def
FLOORPLAN_EDIT_rxdsp_lane := $(CASES_DIR)/floorplan/rxdsp_lane.sed
FLOORPLAN_EDIT_rxdsp := $(CASES_DIR)/floorplan/rxdsp.sed
BUMPS_EDIT := $(CASES_DIR)/bumps/moved_bump.sed
AFE_EDIT := $(CASES_DIR)/afe/pe_capacitance.sed
XCHECK_EDIT := $(CASES_DIR)/xcheck/no_reset.sed
LANE_TESTS_EDIT := $(CASES_DIR)/lane_tests/open_gates.sed
MISSING_TOOL := verilator

check-cases: $(addprefix case-,$(CASE_NAMES))

# SLVT share: two thirds of the cells SLVT, and a DEF cut off inside COMPONENTS
case-vt-slvt-heavy:
	$(call expect_failure,vt-slvt-heavy,$(CASES_DIR)/vt/slvt_heavy.expect,python3 scripts/check_vt_share.py $(VT_HEAVY_DEF))

case-vt-truncated:
	$(call expect_failure,vt-truncated,$(CASES_DIR)/vt/truncated.expect,python3 scripts/check_vt_share.py $(VT_TRUNCATED_DEF))

# placed design: SRAMs outside the core, overlapping, not fixed and off their supplies
case-placed-macros:
	$(call expect_failure,placed-macros,$(CASES_DIR)/placed/bad_macros.expect,\
	  DEF_FILE=$(PLACED_CASE_DEF) MACRO_LEFS=$(PLATFORM)/lef/fakeram7_256x32.lef $(PNR_SHELL) scripts/check_placed.tcl)

# floorplan and scan settings: the level's placed DEF with one change
$(foreach level,$(LEVELS),case-floorplan-$(level)): case-floorplan-%:
	@test -s $(BUILD)/$*/4_place.def || { echo "floorplan-$*: could not run without $(BUILD)/$*/4_place.def"; exit 1; }
	@mkdir -p $(CASE_OUT)/floorplan && sed -f $(FLOORPLAN_EDIT_$*) $(BUILD)/$*/4_place.def > $(CASE_OUT)/floorplan/$*.4_place.def
	$(call expect_failure,floorplan-$*,$(CASES_DIR)/floorplan/$*.expect,\
	  $(call floorplan_check,$*,$(CASE_OUT)/floorplan/$*.4_place.def))

# bump points: a committed copy with one bump moved
case-bumps:
	@mkdir -p $(CASE_OUT)/bumps && sed -f $(BUMPS_EDIT) signoff/rxdsp.bumps.toml > $(CASE_OUT)/bumps/rxdsp.bumps.toml
	$(call expect_failure,bumps,$(CASES_DIR)/bumps/moved_bump.expect,$(call check_bumps,$(CASE_OUT)/bumps/rxdsp.bumps.toml))

# AFE views: a copy whose Liberty view was edited by hand
case-afe-views:
	@rm -rf $(CASE_OUT)/afe && mkdir -p $(CASE_OUT)/afe/views && cp views/afe/* $(CASE_OUT)/afe/views/ && \
	  sed -i -f $(AFE_EDIT) $(CASE_OUT)/afe/views/rxdsp_afe.lib
	$(call expect_failure,afe-views,$(CASES_DIR)/afe/pe_capacitance.expect,\
	  AFE_FRESH=$(CASE_OUT)/afe/fresh sh tests/afe/check_afe_views.sh $(CASE_OUT)/afe/views)

# Four-state reset check: a copy of the RTL in which one control register has no reset.
# The check runs from a tree that holds the copy and links the rest of the repository.
XCHECK_CASE := $(CASE_OUT)/xcheck
case-xcheck:
	@rm -rf $(XCHECK_CASE) && mkdir -p $(XCHECK_CASE)/tree && cp -r rtl $(XCHECK_CASE)/tree/ && \
	  sed -i -f $(XCHECK_EDIT) $(XCHECK_CASE)/tree/rtl/top/rxdsp_cfg.sv && \
	  ln -s $(CURDIR)/scripts $(CURDIR)/tb $(CURDIR)/views $(XCHECK_CASE)/tree/
	$(call expect_failure,xcheck,$(CASES_DIR)/xcheck/no_reset.expect,\
	  SIM='$(SIM)' XCHECK_OUT=$(abspath $(XCHECK_CASE))/out sh $(XCHECK_CASE)/tree/scripts/run_xcheck.sh; \
	  status=$$?; cat $(XCHECK_CASE)/out/*.log; exit $$status)

# Lane unit testbenches: a copy of the RTL with one gate of each kind held open.
LANE_TESTS_CASE := $(CASE_OUT)/lane_tests
case-lane-tests:
	@rm -rf $(LANE_TESTS_CASE) && mkdir -p $(LANE_TESTS_CASE)/tree && cp -r rtl $(LANE_TESTS_CASE)/tree/ && \
	  sed -i -f $(LANE_TESTS_EDIT) $(LANE_TESTS_CASE)/tree/rtl/lane/rxdsp_lane_coef_group.sv \
	    $(LANE_TESTS_CASE)/tree/rtl/lane/rxdsp_lane_stream_buffer.sv && \
	  ln -s $(CURDIR)/scripts $(CURDIR)/tests $(CURDIR)/tools $(LANE_TESTS_CASE)/tree/
	$(call expect_failure,lane-tests,$(CASES_DIR)/lane_tests/open_gates.expect,\
	  SIM='$(SIM)' SIM_RANDOM_START='$(SIM_RANDOM_START)' LANE_TESTS_OUT=$(abspath $(LANE_TESTS_CASE))/out \
	  sh $(LANE_TESTS_CASE)/tree/scripts/run_lane_tests.sh; status=$$?; cat $(LANE_TESTS_CASE)/out/*.log; exit $$status)

# tool check: a search path without one of the tools
case-tools:
	$(call expect_failure,tools,$(CASES_DIR)/tools/verilator.expect,\
	  PATH=$$(sh $(CASES_DIR)/tools/path_without.sh $(MISSING_TOOL) $(abspath $(CASE_OUT))/path) /bin/sh tools/check_tools.sh)

# power split: a report that counts the tree buffer as logic, and a table cut off in its last line
POWER_CASE = python3 scripts/power_split.py $(CASES_DIR)/power_split/$(1).tsv \
  --report $(CASES_DIR)/power_split/clock_as_logic.report.json \
  --netlist $(CASES_DIR)/power_split/tiny.v --sdc $(CASES_DIR)/power_split/tiny.sdc
case-power-clock-as-logic:
	$(call expect_failure,power-clock-as-logic,$(CASES_DIR)/power_split/clock_as_logic.expect,$(call POWER_CASE,tiny))

case-power-truncated:
	$(call expect_failure,power-truncated,$(CASES_DIR)/power_split/truncated.expect,$(call POWER_CASE,truncated))

# drop path: a current file with a short row
case-ir-short-row:
	$(call expect_failure,ir-short-row,$(CASES_DIR)/ir_path/short_row.expect,\
	  python3 scripts/ir_path.py --drops $(CASES_DIR)/ir_path/drops --currents $(CASES_DIR)/ir_path/short_row.current.csv \
	  --net VDD --layers "M1 M2" --start-layer M1 --at 1.0 1.0)

# Release targets of the clock and timing checks, on a small top of four small lanes. Each
# case misses one kind of target and meets every limit, with the other misses listed as
# pending, and the open cases list them all. A target equal to its limit stays failed with
# a row. The pending list itself may be missing, unparsable or hold a row for a met target.
TARGETS_CASE := $(CASES_DIR)/targets
TARGETS_OUT := $(CASE_OUT)/targets
#   $(call target_session,LEVEL,SCRIPT,NAME,SDC,PENDING[,TOP NETLIST[,PARTITION INPUTS]])
target_session = mkdir -p $(TARGETS_OUT); \
  LEVEL=$(1) CORNER=SS MODE=func REPORT=$(TARGETS_OUT)/$(3).rpt \
  PARTITION_NETLIST=$(if $(7),$(7),$(TARGETS_CASE)/rxdsp_lane/late_core).v \
  PARTITION_PARASITICS=$(if $(7),$(7),$(TARGETS_CASE)/rxdsp_lane/late_core).spef \
  TOP_NETLIST=$(if $(6),$(6),$(TARGETS_CASE)/rxdsp/late_trunk.v) TOP_PARASITICS=$(TARGETS_CASE)/rxdsp/late_trunk.spef \
  SDC_FILE=$(TARGETS_CASE)/$(4) CROSSINGS_SDC=$(TARGETS_CASE)/crossings.sdc PENDING_FILE=$(TARGETS_CASE)/pending/$(5) \
  TPRAM_VIEWS=$(abspath $(TPRAM_VIEWS)) THREADS=$(CHECK_THREADS) $(PNR_SHELL) scripts/$(2) > $(TARGETS_OUT)/$(3).log 2>&1; \
  status=$$?; cat $(TARGETS_OUT)/$(3).log $(TARGETS_OUT)/$(3).rpt; exit $$status

# flat core insertion and the partitions' core trees, each missed alone
case-targets-core-insertion:
	$(call expect_failure,targets-core-insertion,$(TARGETS_CASE)/core_insertion.expect,\
	  $(call target_session,rxdsp,check_clocks.tcl,core_insertion,rxdsp.func.sdc,core_tree))

case-targets-core-tree:
	$(call expect_failure,targets-core-tree,$(TARGETS_CASE)/core_tree.expect,\
	  $(call target_session,rxdsp,check_clocks.tcl,core_tree,rxdsp.func.sdc,core_insertion))

# a top register at the root of core_clk, over the skew limit and its equal target
case-targets-core-skew:
	@mkdir -p $(TARGETS_OUT) && sed -f $(TARGETS_CASE)/early_register.sed $(TARGETS_CASE)/rxdsp/late_trunk.v \
	  > $(TARGETS_OUT)/early_register.v
	$(call expect_failure,targets-core-skew,$(TARGETS_CASE)/core_skew.expect,\
	  $(call target_session,rxdsp,check_clocks.tcl,core_skew,rxdsp.func.sdc,clocks_open,$(TARGETS_OUT)/early_register.v))

case-targets-lane-core-tree:
	$(call expect_failure,targets-lane-core-tree,$(TARGETS_CASE)/lane_core_tree.expect,\
	  $(call target_session,rxdsp_lane,check_clocks.tcl,lane_core_tree,lane.func.sdc,empty))

# the late lane tree of the clock check's own bad input, over the limits that its targets equal
case-targets-lane-clock:
	$(call expect_failure,targets-lane-clock,$(TARGETS_CASE)/lane_clock.expect,\
	  $(call target_session,rxdsp_lane,check_clocks.tcl,lane_clock,lane.func.sdc,lane_clock,,$(CASES_DIR)/check_clocks/rxdsp_lane/bad))

case-targets-clocks-open:
	$(call expect_success,targets-clocks-open,$(TARGETS_CASE)/clocks_open.expect,\
	  $(call target_session,rxdsp,check_clocks.tcl,clocks_open,rxdsp.func.sdc,clocks_open))

# setup and hold under their targets at the partition, and pe flat at the top
case-targets-setup:
	$(call expect_failure,targets-setup,$(TARGETS_CASE)/setup.expect,\
	  $(call target_session,rxdsp_lane,flat_timing.tcl,setup,lane.setup.sdc,empty))

case-targets-hold:
	$(call expect_failure,targets-hold,$(TARGETS_CASE)/hold.expect,\
	  $(call target_session,rxdsp_lane,flat_timing.tcl,hold,lane.hold.sdc,empty))

case-targets-pe:
	$(call expect_failure,targets-pe,$(TARGETS_CASE)/pe.expect,\
	  $(call target_session,rxdsp,flat_timing.tcl,pe,rxdsp.func.sdc,empty))

case-targets-setup-open:
	$(call expect_success,targets-setup-open,$(TARGETS_CASE)/setup_open.expect,\
	  $(call target_session,rxdsp_lane,flat_timing.tcl,setup_open,lane.setup.sdc,setup))

case-targets-pe-open:
	$(call expect_success,targets-pe-open,$(TARGETS_CASE)/pe_open.expect,\
	  $(call target_session,rxdsp,flat_timing.tcl,pe_open,rxdsp.func.sdc,pe))

# the pending list: absent, a row without its figure, and a row under which nothing misses
case-targets-pending-missing:
	$(call expect_failure,targets-pending-missing,$(TARGETS_CASE)/pending_missing.expect,\
	  $(call target_session,rxdsp_lane,check_clocks.tcl,pending_missing,lane.func.sdc,absent))

case-targets-pending-unparsable:
	$(call expect_failure,targets-pending-unparsable,$(TARGETS_CASE)/pending_unparsable.expect,\
	  $(call target_session,rxdsp_lane,check_clocks.tcl,pending_unparsable,lane.func.sdc,unparsable))

case-targets-pending-stale:
	$(call expect_failure,targets-pending-stale,$(TARGETS_CASE)/pending_stale.expect,\
	  $(call target_session,rxdsp_lane,check_clocks.tcl,pending_stale,lane.func.sdc,stale))

.PHONY: check-cases $(addprefix case-,$(CASE_NAMES))
