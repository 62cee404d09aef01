# Revision 3 (ECO 2): synthesis of the patched copies with gatesyn and the frozen script, its equivalence proof
# with eqcheck, the bench and the early sign-off

ECO2_SYNTH_DIR = $(ECO2_DIR)/synth
ECO2_RTL_FILES = $(addprefix $(ECO2_SRC)/,$(RTL_FILES))
ECO2_SIGNOFF_DIR ?= build/signoff/kiowa_rgbir_eco2
ECO2_CHECK_DIR ?= build/checks_eco2

.PHONY: eco2-synth eco2-equivalence eco2-bench eco2-early

eco2-synth: $(ECO2_SYNTH_DIR)/$(TOP).v

$(ECO2_RTL_FILES): $(ECO2_SRC)/patched.txt

$(ECO2_SYNTH_DIR)/$(TOP).v: $(KIT_DIR)/kit.json $(call stamp,tools/synth.tcl $(CONSTRAINT_FILES) $(ECO2_RTL_FILES))
	rm -rf $(ECO2_SYNTH_DIR)
	mkdir -p $(ECO2_SYNTH_DIR)
	$(GATESYN) --run-record $(ECO2_SYNTH_DIR)/run.json tools/synth.tcl out $(ECO2_SYNTH_DIR) kit $(KIT_DIR) \
	  matrices $(NUM_MATRICES) threads $(SYNTH_THREADS) rtl "$(ECO2_RTL_FILES)" 2> $(ECO2_SYNTH_DIR)/synth.log
	cat $(ECO2_SYNTH_DIR)/cells_by_unit.rpt

# The synthesized netlist of revision 3 against its RTL
eco2-equivalence: eco2-synth
	$(MAKE) -f tools/tools.mk eqcheck EQCHECK_NETLIST=$(ECO2_SYNTH_DIR)/$(TOP).v EQCHECK_STAGES=$(ECO2_SYNTH_DIR)/stages \
	  EQCHECK_DIR=$(ECO2_DIR)/equivalence \
	  RTL_FILES="$(ECO2_RTL_FILES)"

# Testbench, mutants and coverage of the patched copies
eco2-bench: eco2-sources
	$(SIGNOFF) run $(ECO2_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/eco2_bench

# Constraints on the synthesized netlist
eco2-early: eco2-synth
	$(SIGNOFF) run $(ECO2_CONFIG) --early $(ECO2_SYNTH_DIR)/$(TOP).v -j $(SIGNOFF_CORES) --out build/signoff/eco2_early
