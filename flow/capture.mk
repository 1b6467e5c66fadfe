# Scan capture timing of the routed levels, the top flat across its four partitions, at
# SS and FF. Reports go to build/checks/capture, and any miss fails the target.
#
#   make capture-timing     each level and corner
#   make capture-tests      the bad input in tests/cases/capture, where the check must fail
#
# The constraints stand in constraints/capture, outside the constraint files that the
# layout's stages hash, so that they rebuild nothing.

CAPTURE := $(BUILD)/checks/capture
CAPTURE_LEVELS ?= rxdsp_lane rxdsp
CAPTURE_CORNERS ?= SS FF
CAPTURE_THREADS ?= 4
CAPTURE_CASE := tests/cases/capture

# One session by level, corner, report, partition netlist and parasitics (without their
# extension) and constraints. The routed netlists come from the flow and are not made
# here: the check fails where they are missing.
capture_session = LEVEL=$(1) CORNER=$(2) MODE=capture REPORT=$(3) \
  PARTITION_NETLIST=$(4).v PARTITION_PARASITICS=$(4).spef \
  TOP_NETLIST=$(BUILD)/rxdsp/6_final.v TOP_PARASITICS=$(BUILD)/rxdsp/6_final.spef \
  SDC_FILE=$(5) TPRAM_VIEWS=$(abspath views/tpram_64x64) \
  $(PNR_SHELL) scripts/capture_timing.tcl > "$$(echo $(3) | sed 's/rpt$$/log/')" 2>&1

capture-timing capture-tests: THREADS = $(CAPTURE_THREADS)

capture-timing:
	@mkdir -p $(CAPTURE); status=0; \
	for level in $(CAPTURE_LEVELS); do for corner in $(CAPTURE_CORNERS); do \
	  report=$(CAPTURE)/$$level.$$corner.rpt; \
	  if $(call capture_session,$$level,$$corner,$$report,$(BUILD)/rxdsp_lane/6_final,constraints/capture/$$level.sdc); then \
	    echo "capture: $$level $$corner passed"; \
	  else \
	    echo "capture: $$level $$corner FAILED, see $$report and its log"; status=1; \
	  fi; \
	done; done; exit $$status

# a lane whose lane tree lies 12 buffers behind its core tree, so that the crossing into
# the lane side's synchronizer misses hold
capture-tests:
	@mkdir -p $(CAPTURE)/cases; \
	report=$(CAPTURE)/cases/tree_skew.rpt; \
	if $(call capture_session,rxdsp_lane,SS,$$report,$(CAPTURE_CASE)/rxdsp_lane/bad,$(CAPTURE_CASE)/capture.sdc); then \
	  echo "capture passed its bad input"; exit 1; \
	elif grep -q '^Error' $(CAPTURE)/cases/tree_skew.log || ! grep -q '^hold .* [1-9][0-9]*$$' $$report; then \
	  echo "capture could not run on its bad input, see $(CAPTURE)/cases/tree_skew.log"; exit 1; \
	else \
	  echo "capture failed its bad input, as it must"; \
	fi

.PHONY: capture-timing capture-tests
