# Tool commands, synthesis and equivalence of kiowa_rgbir

GATESYN ?= gatesyn
EQCHECK ?= eqcheck
LAYPNR ?= laypnr
POPPY ?= poppy
PYTHON ?= python3

# Content stamps. A stage depends on the stamps of its sources, and a stamp is written again only when its
# source's content changes, so that a fresh checkout or a touched file redoes no stage whose sources are the
# same. The stamp rule runs on every call and leaves the stamp's date alone when nothing changed. Each call writes
# a temporary of its own, since makes that run side by side may refresh the same stamp.
STAMP_DIR ?= build/stamps
stamp = $(patsubst %,$(STAMP_DIR)/%.sha256,$(1))
$(STAMP_DIR)/%.sha256: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< > $@.$$$$.new && if cmp -s $@.$$$$.new $@; then rm -f $@.$$$$.new; else mv -f $@.$$$$.new $@; fi
.PRECIOUS: $(STAMP_DIR)/%.sha256
.PHONY: FORCE
FORCE:

TOP := kiowa_rgbir
SYNTH_THREADS ?= 8
NUM_MATRICES ?= 10
MATRIX_COUNTS ?= 4 8 12
KIT_DIR ?= build/kit
SYNTH_DIR ?= build/synth
EQCHECK_DIR ?= $(SYNTH_DIR)/eqcheck
EQCHECK_WALL ?= 3600
LAYOUT_DIR ?= build/layout

# Another netlist, such as one with scan from the layout: EQCHECK_NETLIST=... EQCHECK_STAGES= EQCHECK_SCAN=1
EQCHECK_NETLIST ?= $(SYNTH_DIR)/$(TOP).v
EQCHECK_STAGES ?= $(SYNTH_DIR)/stages
EQCHECK_SCAN ?= 0

RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
CONSTRAINT_FILES := $(wildcard constraints/*.sdc constraints/*.tcl)
KIT_LIBS = $(KIT_DIR)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
           $(KIT_DIR)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
SYNTH_INPUTS = $(KIT_DIR)/kit.json $(call stamp,tools/synth.tcl $(RTL_FILES) $(CONSTRAINT_FILES) design.json)

.PHONY: kit synth synth-sweep eqcheck

# Kit views; the set-up script rewrites them only when their sources change
kit: $(KIT_DIR)/kit.json

$(KIT_DIR)/kit.json: tools-always
	$(PYTHON) scripts/grade/make_kit.py --out $(KIT_DIR)

.PHONY: tools-always
tools-always:

# Synthesis: netlist, stages for equivalence, cell counts by unit and the slow-corner paths
define synthesize
	rm -rf $(1)
	mkdir -p $(1)
	$(GATESYN) --run-record $(1)/run.json tools/synth.tcl out $(1) kit $(KIT_DIR) matrices $(2) \
	  threads $(SYNTH_THREADS) rtl "$(RTL_FILES)" 2> $(1)/synth.log
	-grep -h 'FLOW-04[0-6]' $(1)/synth.log
	cat $(1)/cells_by_unit.rpt
endef

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(SYNTH_INPUTS)
	$(call synthesize,$(SYNTH_DIR),$(NUM_MATRICES))

# Area against the stored-matrix count
synth-sweep: $(foreach count,$(MATRIX_COUNTS),build/synth_matrices_$(count)/$(TOP).v)
	@for count in $(MATRIX_COUNTS); do \
	  printf 'NUM_MATRICES %-3s ' $$count; grep '^total' build/synth_matrices_$$count/cells_by_unit.rpt; \
	done

build/synth_matrices_%/$(TOP).v: $(SYNTH_INPUTS)
	$(call synthesize,build/synth_matrices_$*,$*)

# Equivalence of a netlist with the RTL; only exit 0 passes
eqcheck: $(EQCHECK_NETLIST)
	rm -rf $(EQCHECK_DIR)
	mkdir -p $(EQCHECK_DIR)/in
	$(GATESYN) ref --top $(TOP) -G NUM_MATRICES=$(NUM_MATRICES) $(addprefix --lib ,$(KIT_LIBS)) \
	  $(if $(filter 1,$(EQCHECK_SCAN)),--remove-port scan_out) \
	  --findings $(EQCHECK_DIR)/in/ref.found -o $(EQCHECK_DIR)/in/ref.v $(RTL_FILES) 2> $(EQCHECK_DIR)/ref.log
	$(PYTHON) tools/eqcheck_job.py --dir $(EQCHECK_DIR) --netlist $(EQCHECK_NETLIST) --kit $(KIT_DIR) \
	  $(if $(EQCHECK_STAGES),--stages $(EQCHECK_STAGES)) $(if $(filter 1,$(EQCHECK_SCAN)),--scan) \
	  --wall $(EQCHECK_WALL) --threads $(SYNTH_THREADS)
	cd $$(realpath $(EQCHECK_DIR)) && $(EQCHECK) --config job.yaml

# Equivalence of the placed netlist with scan (the last netlist of the landing flow) with the RTL
.PHONY: equivalence equivalence-placed
equivalence: eqcheck

equivalence-placed: $(LAYOUT_DIR)/6_detail_place.odb
	$(MAKE) -f tools/tools.mk eqcheck EQCHECK_NETLIST=$(LAYOUT_DIR)/6_detail_place.v EQCHECK_STAGES= \
	  EQCHECK_SCAN=1 EQCHECK_DIR=build/layout_equivalence

# Simulators of the array-index unit test, each with {filelist}, {top} and {work}: the sign-off's bench
# simulator and the four-state simulator
ARRAY_FOLD_BENCH_SIMULATOR ?= verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --Mdir {work}/obj \
  -o array_fold --top-module {top} -f {filelist} && {work}/obj/array_fold
ARRAY_FOLD_FOUR_STATE_SIMULATOR ?= $(POPPY) sim -f {filelist} --top {top} --threads 1
