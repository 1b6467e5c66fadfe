# Scan shift through every chain of the routed levels, in the gate-level simulator of the
# tool settings; reports go to build/scan.
#
#   make scan-shift         lane, then the top with its four lanes
#   make scan-shift-tests   bad inputs in tests/cases/scan, where the run must fail

SCAN_LEVELS ?= rxdsp_lane rxdsp
SCAN_CASES := tests/cases/scan
SCAN_ENV = BUILD=$(BUILD) SCAN_SIM='$(GATE_SIM)'

.PHONY: scan-shift scan-shift-tests $(foreach level,$(SCAN_LEVELS),scan-shift-$(level))
scan-shift: $(foreach level,$(SCAN_LEVELS),scan-shift-$(level))

# The netlists and chain lists come from the flow and are not made here: the run fails
# where they are missing.
$(foreach level,$(SCAN_LEVELS),scan-shift-$(level)): scan-shift-%:
	$(SCAN_ENV) sh scripts/scan_shift.sh $*

# A chain list with the lengths of chains 5 and 7 moved, and the lane with the outputs of
# chains 3 and 4 swapped. Each case must fail on exactly its two chains.
# The chain list is the routed lane's build/rxdsp_lane/scan_chains.txt with chain 5 two
# flops longer and chain 7 two shorter, and is renewed so whenever the chains change.
SCAN_FAILING_lengths := 5 7
SCAN_FAILING_swap := 3 4
scan-shift-tests:
	@mkdir -p $(BUILD)/scan; status=0; \
	for case in lengths swap; do \
	  out=$(BUILD)/scan/case_$$case; \
	  if [ $$case = lengths ]; then \
	    expected="$(SCAN_FAILING_lengths)"; \
	    $(SCAN_ENV) SCAN_OUT=$$out sh scripts/scan_shift.sh rxdsp_lane $(SCAN_CASES)/rxdsp_lane_lengths.txt > $$out.log 2>&1; \
	  else \
	    expected="$(SCAN_FAILING_swap)"; \
	    $(SCAN_ENV) SCAN_OUT=$$out SCAN_EDIT=$(SCAN_CASES)/swap_scan_out.sed sh scripts/scan_shift.sh rxdsp_lane > $$out.log 2>&1; \
	  fi; \
	  result=$$?; \
	  failing=$$(sed -n 's/^chain *\([0-9]*\):.*, [1-9][0-9]* wrong$$/\1/p' $$out/scan_shift.log 2>/dev/null | xargs); \
	  if [ $$result -eq 0 ]; then \
	    echo "scan shift passed its bad input $$case"; status=1; \
	  elif ! grep -q '^scan shift FAILED' $$out/scan_shift.log 2>/dev/null; then \
	    echo "scan shift could not run on $$case, see $$out.log"; status=1; \
	  elif [ "$$failing" != "$$expected" ]; then \
	    echo "scan shift failed its bad input $$case on chains $$failing, not $$expected"; status=1; \
	  else \
	    echo "scan shift failed its bad input $$case on chains $$failing, as it must"; \
	  fi; \
	done; exit $$status
