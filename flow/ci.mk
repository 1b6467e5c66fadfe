# Continuous integration, the README's test command, included at the end of the Makefile:
# the function checks of both levels, the lane through placement with its checks and its
# equivalence to the RTL, and the top synthesized on views of the placed lane with its
# early sign-off.

CI_BUILD := $(BUILD)/ci
CI_VIEWS := $(CI_BUILD)/lane_views
CI_SIGNOFF := $(BUILD)/signoff

# Each level's mutant check is its longest path: a bench build of about five minutes, mostly
# one C++ file, then the mutant runs and the proofs of the survivor. It runs apart from the
# bench and coverage checks and starts at once, and the two mutant runs share the 15 cores
# of the mutant phase, the top's with the longer survivor proof taking more. Bench and
# coverage have minutes of slack and run under nice, because four more bench builds would
# otherwise slow the mutant builds. The sign-off command books four cores for every bench
# build, so five is the least that builds both benches of a run at once. The layout part
# ends before the mutant phase begins. The lane's layout is the same at 2 threads as at 8.
CI_JOBS ?= 9
CI_TOP_MUTANT_CORES ?= 9
CI_LANE_MUTANT_CORES ?= 6
CI_BENCH_CORES ?= 5
CI_LAYOUT_THREADS ?= 2
CI_EARLY_CORES ?= 4
CI_NICE ?= 10

# Every check runs, even after another has failed, and make exits non-zero if any failed.
ci:
	$(MAKE) -j $(CI_JOBS) --keep-going --output-sync=target THREADS=$(CI_LAYOUT_THREADS) \
	  ci-mutants-top ci-mutants-lane ci-lane ci-top ci-bench

ci-bench:
	nice -n $(CI_NICE) $(MAKE) ci-function-top ci-function-lane lane-tests

# Line and branch coverage counts from RTL freeze on.
ci-function: ci-function-top ci-function-lane ci-mutants-top ci-mutants-lane lane-tests

ci-function-top:
	signoff run signoff/rxdsp.toml --only lock,design,bench,coverage --out $(CI_SIGNOFF)/ci.rxdsp.function -j $(CI_BENCH_CORES)

# The lane's faults take half a minute (the unit benches); the top's rebuild the bench for each
# of 13 entries, about 45 minutes, and are left to sign-off.
ci-function-lane:
	signoff run signoff/rxdsp_lane.toml --only lock,design,bench,coverage,faults --out $(CI_SIGNOFF)/ci.rxdsp_lane.function -j $(CI_BENCH_CORES)

ci-mutants-top:
	signoff run signoff/rxdsp.toml --only mutants --out $(CI_SIGNOFF)/ci.rxdsp.mutants -j $(CI_TOP_MUTANT_CORES)

ci-mutants-lane:
	signoff run signoff/rxdsp_lane.toml --only mutants --out $(CI_SIGNOFF)/ci.rxdsp_lane.mutants -j $(CI_LANE_MUTANT_CORES)

# placed lane
ci-lane: rxdsp_lane.check ci-lane-placed ci-lane-vt ci-lane-early equiv-lane

ci-lane-placed: $(BUILD)/rxdsp_lane/4_place.def
	DEF_FILE=$< MACRO_LEFS="" $(PNR_SHELL) scripts/check_placed.tcl

ci-lane-vt: $(BUILD)/rxdsp_lane/4_place.def
	python3 scripts/check_vt_share.py $<

ci-lane-early: $(BUILD)/rxdsp_lane/4_place.def
	signoff run signoff/rxdsp_lane.toml --early $< --out $(CI_SIGNOFF)/ci.rxdsp_lane.early -j $(CI_EARLY_CORES)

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

# top on the lane's views
ci-top: $(CI_VIEWS)/rxdsp_lane.lef
	$(MAKE) BUILD=$(CI_BUILD) LANE_VIEWS=$(CI_VIEWS) rxdsp.synth
	signoff run signoff/rxdsp.toml --early $(CI_BUILD)/rxdsp/synth/synth.v -D lane_views=$(CI_VIEWS) \
	  --out $(CI_SIGNOFF)/ci.rxdsp.early -j $(CI_EARLY_CORES)

.PHONY: ci ci-bench ci-function ci-function-top ci-function-lane ci-mutants-top ci-mutants-lane ci-lane ci-lane-placed ci-lane-vt ci-lane-early ci-top
