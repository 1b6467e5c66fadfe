# Continuous integration, the README's test command, included at the end of the Makefile:
# the function checks of both levels, the lane through placement with its checks and its
# equivalence to the RTL, and the top synthesized on views of the placed lane with its
# early sign-off.

CI_BUILD := $(BUILD)/ci
CI_VIEWS := $(CI_BUILD)/lane_views
CI_SIGNOFF := $(BUILD)/signoff

# Line and branch coverage counts from RTL freeze on.
ci-function:
	signoff run signoff/rxdsp_lane.toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/ci.rxdsp_lane.function -j $(THREADS)
	signoff run signoff/rxdsp.toml --only lock,design,bench,coverage,mutants --out $(CI_SIGNOFF)/ci.rxdsp.function -j $(THREADS)

ci-lane: rxdsp_lane.place rxdsp_lane.check
	DEF_FILE=$(BUILD)/rxdsp_lane/4_place.def MACRO_LEFS="" $(PNR_SHELL) scripts/check_placed.tcl
	python3 scripts/check_vt_share.py $(BUILD)/rxdsp_lane/4_place.def
	signoff run signoff/rxdsp_lane.toml --early $(BUILD)/rxdsp_lane/4_place.def --out $(CI_SIGNOFF)/ci.rxdsp_lane.early -j $(THREADS)
	$(MAKE) equiv-lane

# views of the placed lane, ideal clocks and estimated wires
$(CI_VIEWS)/rxdsp_lane.lef: $(BUILD)/rxdsp_lane/4_place.odb flow/views.tcl scripts/merge_views.py \
  constraints/rxdsp_lane.func.views.sdc constraints/rxdsp_lane.shift.views.sdc
	mkdir -p $(CI_VIEWS)
	for corner in SS FF TT; do \
	  for mode in func shift; do \
	    $(call stage_env,rxdsp_lane) VIEW_STAGE=4_place VIEWS_DIR=$(CURDIR)/$(CI_VIEWS) CORNER=$$corner MODE=$$mode \
	      SDC_FILE=$(CURDIR)/constraints/rxdsp_lane.$$mode.views.sdc \
	      $(PNR_SHELL) flow/views.tcl > $(CI_VIEWS)/views.$$corner.$$mode.log 2>&1 || exit 1; \
	  done; \
	  python3 scripts/merge_views.py $(CI_VIEWS)/rxdsp_lane.$$corner.func.lib $(CI_VIEWS)/rxdsp_lane.$$corner.shift.lib \
	    -o $(CI_VIEWS)/rxdsp_lane.$$corner.lib || exit 1; \
	done

ci-top: $(CI_VIEWS)/rxdsp_lane.lef
	$(MAKE) BUILD=$(CI_BUILD) LANE_VIEWS=$(CI_VIEWS) rxdsp.synth
	signoff run signoff/rxdsp.toml --early $(CI_BUILD)/rxdsp/synth/synth.v -D lane_views=$(CI_VIEWS) \
	  --out $(CI_SIGNOFF)/ci.rxdsp.early -j $(THREADS)

ci: ci-lane ci-top ci-function
.PHONY: ci ci-function ci-lane ci-top
