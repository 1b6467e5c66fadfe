# Hand-off to chip integration, included by the Makefile: the views of both levels in
# $(BUILD)/handoff, each timing view read back against its netlist, and a manifest
#
#   make handoff          every level to GDS and views, then the hand-off folder
#   make handoff-test     the readback on its bad inputs in tests/cases/handoff, where it must fail

HANDOFF := $(BUILD)/handoff
READBACK := $(BUILD)/readback
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_SOURCES := $(BUILD)/handoff.sources
# The netlist is timed in the place-and-route shell, which wrote the views, and the views
# are loaded in the open timer, as integration reads them.
VIEW_SHELL ?= openroad -no_init -no_splash -threads $(THREADS) -exit

# Largest difference between the worst boundary slack of a view and of its netlist
READBACK_TOLERANCE_PS ?= 5

# files of each level, as the flow leaves them
handoff_inputs = $(BUILD)/$(1)/6_final.gds $(BUILD)/$(1)/6_final.v $(BUILD)/$(1)/6_final.spef \
  $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1).$(corner).lib) \
  $(BUILD)/$(1)/2_floorplan.odb
HANDOFF_SDC := $(filter-out %.flow.sdc,$(foreach level,$(LEVELS),$(call SDC_FILES,$(level))))
AFE_FILES := $(wildcard views/afe/*)

# Each file is copied under its kind, and its source (the build's file, or the repository's)
# is listed for the manifest. ASAP7 has one RC set, so both corners' SPEF are the one extraction.
$(HANDOFF_SOURCES): $(foreach level,$(LEVELS),$(call handoff_inputs,$(level))) $(HANDOFF_SDC) $(AFE_FILES) \
  tests/afe/check_afe_views.sh scripts/gen_afe_views.py
	sh tests/afe/check_afe_views.sh
	rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/gds $(HANDOFF)/lef $(HANDOFF)/lib $(HANDOFF)/verilog $(HANDOFF)/spef \
	  $(HANDOFF)/constraints $(HANDOFF)/pins $(HANDOFF)/afe
	: > $@.new
	copy() { cp "$$1" $(HANDOFF)/"$$2" && echo "$$2 $$3" >> $@.new; }; \
	for level in $(LEVELS); do \
	  copy $(BUILD)/$$level/6_final.gds gds/$$level.gds "$$level/6_final.gds"; \
	  copy $(BUILD)/$$level/6_final.v verilog/$$level.v "$$level/6_final.v"; \
	  copy $(BUILD)/$$level/views/$$level.lef lef/$$level.lef "$$level/views/$$level.lef"; \
	  for corner in $(HANDOFF_CORNERS); do \
	    copy $(BUILD)/$$level/views/$$level.$$corner.lib lib/$$level.$$corner.lib "$$level/views/$$level.$$corner.lib"; \
	    copy $(BUILD)/$$level/6_final.spef spef/$$level.$$corner.spef "$$level/6_final.spef"; \
	  done; \
	  for file in $(BUILD)/$$level/pins/*.txt; do \
	    copy $$file pins/$${file##*/} "$$level/pins/$${file##*/}"; \
	  done; \
	done; \
	for file in $(HANDOFF_SDC); do copy $$file constraints/$${file##*/} "repository $$file"; done; \
	for file in $(AFE_FILES); do copy $$file afe/$${file##*/} "repository $$file"; done
	mv $@.new $@

# Readback of one level at one corner and mode. The netlist session times the level's own
# netlist and parasitics, the partitions in it by their hand-off views; the view session
# times the level's Liberty and LEF views alone in a one-instance netlist, under the same
# port constraints. Netlists, parasitics and views are read from the hand-off folder.
handoff_macro_lefs = $(patsubst $(LANE_VIEWS)/%,$(HANDOFF)/lef/%,$(MACRO_LEFS_$(1)))
handoff_macro_libs = $(patsubst $(LANE_VIEWS)/%.SS.lib,$(HANDOFF)/lib/%.$(2).lib,$(MACRO_LIBS_$(1)))

define readback_rule
$(READBACK)/$(1).$(2).$(3).rpt: $(HANDOFF_SOURCES) constraints/$(1).$(3).views.sdc flow/kit.tcl \
  scripts/readback.sh scripts/readback_views.tcl scripts/readback_views.py
	@mkdir -p $(READBACK)
	NETLIST=$(HANDOFF)/verilog/$(1).v PARASITICS=$(HANDOFF)/spef/$(1).$(2).spef SDC_FILE=constraints/$(1).$(3).views.sdc \
	  MACRO_LEFS="$(call handoff_macro_lefs,$(1))" MACRO_LIBS="$(call handoff_macro_libs,$(1),$(2))" \
	  VIEW_LEF=$(HANDOFF)/lef/$(1).lef VIEW_LIB=$(HANDOFF)/lib/$(1).$(2).lib \
	  NETLIST_SHELL="$(PNR_SHELL)" VIEW_SHELL="$(VIEW_SHELL)" READBACK_TOLERANCE_PS=$(READBACK_TOLERANCE_PS) THREADS=$(THREADS) \
	  sh scripts/readback.sh $(1) $(2) $(3) $(READBACK)/$(1).$(2).$(3)
	cp $(READBACK)/$(1).$(2).$(3).txt $$@
endef
$(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(eval $(call readback_rule,$(level),$(corner),$(mode))))))
READBACK_REPORTS := $(foreach level,$(LEVELS),$(foreach corner,$(HANDOFF_CORNERS),$(foreach mode,$(HANDOFF_MODES),\
  $(READBACK)/$(level).$(corner).$(mode).rpt)))

# manifest: every file with its hash, source and the commit of the checkout
$(HANDOFF)/manifest.csv: $(HANDOFF_SOURCES) $(READBACK_REPORTS) scripts/write_manifest.py
	cat $(READBACK_REPORTS) > $(HANDOFF)/readback.rpt
	python3 scripts/write_manifest.py --root $(HANDOFF) --sources $(HANDOFF_SOURCES) \
	  --source "readback.rpt handoff readback ($(READBACK)/*.rpt)" --commit "$$(git describe --always --dirty)" -o $@

handoff: $(HANDOFF)/manifest.csv

# The readback must pass the views of a small block, and fail a Liberty view of its netlist
# before the last change, one of the wrong corner and a LEF view that lacks a pin.
HANDOFF_CASE := tests/cases/handoff
handoff-test:
	@mkdir -p $(READBACK)/cases
	THREADS=$(THREADS) PNR_SHELL="$(PNR_SHELL)" VIEW_SHELL="$(VIEW_SHELL)" \
	  READBACK_TOLERANCE_PS=$(READBACK_TOLERANCE_PS) sh $(HANDOFF_CASE)/run.sh $(READBACK)/cases

.PHONY: handoff handoff-test
