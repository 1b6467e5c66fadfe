# Tool commands for each step, included by the Makefile

SYNTH_TOOL ?= gatesyn
PNR_TOOL   ?= laypnr
SIM_TOOL   ?= poppy
EQUIV_TOOL ?= eqcheck

THREADS ?= 4

KIT      ?= /opt/orfs/flow/platforms/asap7
KIT_NLDM := $(KIT)/lib/NLDM
KIT_LIB  ?= build/kit/lib

# kit Liberty, unpacked run-time copies
KIT_VTS    := LVT RVT SLVT
KIT_GROUPS := INVBUF_%_220122 SIMPLE_%_211120 AO_%_211120 OA_%_211120
kit_logic_libs = $(foreach vt,$(KIT_VTS),$(foreach group,$(KIT_GROUPS), \
  $(KIT_LIB)/asap7sc7p5t_$(subst %,$(vt)_$(1)_nldm,$(group)).lib))
kit_seq_libs = $(foreach vt,LVT RVT,$(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

KIT_LIBS_SS := $(call kit_logic_libs,SS) $(call kit_seq_libs,SS) $(KIT_LIB)/fakeram7_256x32.lib
KIT_LIBS_TT := $(call kit_logic_libs,TT) $(call kit_seq_libs,TT) $(KIT_LIB)/fakeram7_256x32.lib
KIT_LIBS_FF := $(call kit_logic_libs,FF) $(call kit_seq_libs,FF) $(KIT_LIB)/fakeram7_256x32.lib

$(KIT_LIB)/%.lib: $(KIT_NLDM)/%.lib.gz
	@mkdir -p $(@D)
	gunzip -c $< > $@

$(KIT_LIB)/%.lib: $(KIT_NLDM)/%.lib
	@mkdir -p $(@D)
	cp $< $@

kit-libs: $(KIT_LIBS_SS) $(KIT_LIBS_TT) $(KIT_LIBS_FF)
.PHONY: kit-libs

# synthesis: $(SYNTH) with DESIGN, RTL_FILES, SDC_FILE and NETLIST set, or
#   $(call synthesize,TOP,OUT_DIR,SDC,FILES[,BLOCKS,BLOCK_LIBS,BLOCK_LEFS,KEEP])
SYNTH_SCRIPT := tools/synth.tcl
SYNTH = KIT='$(KIT)' KIT_LIB='$(KIT_LIB)' THREADS='$(THREADS)' $(SYNTH_TOOL) $(SYNTH_SCRIPT)
synthesize = mkdir -p $(2) && \
  SYNTH_TOP='$(1)' SYNTH_OUT='$(2)' SYNTH_SDC='$(3)' SYNTH_FILES='$(4)' \
  SYNTH_BLOCKS='$(5)' SYNTH_BLOCK_LIBS='$(6)' SYNTH_BLOCK_LEFS='$(7)' SYNTH_KEEP='$(8)' \
  $(SYNTH) > $(2)/synth.log 2>&1

# place and route: one Tcl script per stage, OpenROAD commands
PNR_SHELL = $(PNR_TOOL) -no_init -no_splash -threads $(THREADS) -exit
PNR = $(PNR_SHELL)
OPENROAD_EXE ?= $(shell command -v $(PNR_TOOL))

# simulation, four-state: $(SIM) -f FILE_LIST --top TB --seed N [+PLUSARGS]
SIM = $(SIM_TOOL) sim
SIM_VERILATE = $(SIM_TOOL) verilate

# options of $(SIM) that start every instance of one module from random two-state values,
# with @SEED@ and @MODULE@ filled in by the caller
SIM_RANDOM_START = --two-state=random:@SEED@ --two-state-module @MODULE@

# gate-level simulation of a netlist from X, with the kit's cell models on -v lines:
#   $(GATE_SIM) -f FILE_LIST --top TB --seed N
# No delays are annotated, so the models' specify blocks are left out.
GATE_SIM_THREADS ?= 4
GATE_SIM = $(SIM) -nospecify --threads $(GATE_SIM_THREADS) --build-threads $(GATE_SIM_THREADS)

# equivalence: a reference from the RTL, then a job file
#   $(EQUIV_REFERENCE) --top TOP -o REF.v [--remove-port PORT] RTL_FILES
#   $(EQUIV) JOB.yaml
EQUIV_REFERENCE = $(SYNTH_TOOL) ref --threads $(THREADS)
EQUIV = $(EQUIV_TOOL) --config

# equivalence of a placed or routed netlist against the RTL, in WORK_DIR:
#   $(call equivalence,TOP,NETLIST,STAGES_DIR,RTL_FILES,CLOCKS,WORK_DIR)
# The checker refuses a path through a symbolic link and inputs in its own folder, so it
# runs in the real folder with its inputs in in/ and the libraries by their real paths.
# The scan outputs, which the RTL ties low, are taken off both sides, and scan_en is held
# at 0 (tools/equiv.yaml.in). With several clocks control_rule is off, so glitches and
# crossings are not judged here.
EQUIV_THREADS ?= $(THREADS)
EQUIV_BUDGET_S ?= 1800
EQUIV_LIBS = $(KIT_LIBS_SS) $(KIT_NLDM)/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
equivalence = set -e; \
  work=$$(mkdir -p $(6) && cd $(6) && pwd -P); rm -rf $$work/in; mkdir -p $$work/in; \
  $(EQUIV_REFERENCE) --top $(1) -o $$work/in/ref.v --findings $$work/in/findings.txt --remove-port scan_out \
    $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) $(4) > $$work/reference.log 2>&1; \
  python3 scripts/strip_ports.py $(2) --top $(1) --port scan_out -o $$work/in/net.v; \
  cp -r $(3) $$work/in/stages; \
  libs=$$(for lib in $(EQUIV_LIBS); do printf "'%s', " "$$(readlink -e $$lib)"; done); \
  sed -e 's|@TOP@|$(1)|g' -e 's|@CLOCKS@|$(subst $(space),$(comma) ,$(strip $(5)))|' -e "s|@LIBERTY@|$${libs%, }|" \
    -e 's|@THREADS@|$(EQUIV_THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' tools/equiv.yaml.in > $$work/job.yaml; \
  cd $$work; status=0; $(EQUIV) job.yaml > equiv.out 2>&1 || status=$$?; \
  grep -h 'Verdict' equiv.out || true; exit $$status
comma := ,
space := $(subst ,, )
