# Not included by the Makefile since revision 3 is laid out anew (tools/rev3.mk); these rules run at commit
# 412abd2.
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

# The ECO layout's GDS, views, whole sign-off and own checks come from the frozen rules, pointed at its folders;
# the stages that make it are in tools/eco2_layout.mk
include tools/eco2_layout.mk

ECO2_VIEWS_DIR = $(ECO2_DIR)/views
ECO2_VIEW_LEVEL = LAYOUT_DIR=$(ECO2_LAYOUT_DIR) LAYOUT_FINAL_STAGE=$(ECO2_FINAL_STAGE) VIEWS_DIR=$(ECO2_VIEWS_DIR) \
	CHECK_SPEF_DIR=$(ECO2_SIGNOFF_DIR)/parasitics LAYOUT_LEVEL_SETTINGS=flow/compact/settings.tcl

.PHONY: eco2-gds eco2-views eco2-signoff eco2-checks eco2-checks-clock eco2-check-floorplan eco2-check-chains

# The GDS and views need the finished layout, not the count of its changed nets, which the sign-off target runs
# among its checks, so that a count that fails still leaves the layout to be judged
eco2-gds: $(ECO2_LAYOUT_DIR)/$(ECO2_FINAL_STAGE).odb
	$(MAKE) $(ECO2_VIEW_LEVEL) layout-gds

eco2-views: eco2-gds
	$(MAKE) $(ECO2_VIEW_LEVEL) views

# The whole sign-off of the ECO layout and the project's own checks on it; the checks run even when the sign-off
# fails, and any failure fails the target
eco2-signoff: eco2-sources eco2-views
	status=0; \
	$(SIGNOFF) run $(ECO2_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(ECO2_SIGNOFF_DIR) || status=1; \
	$(MAKE) eco2-layout || status=1; \
	$(MAKE) eco2-checks || status=1; \
	$(MAKE) eco2-checks-clock || status=1; \
	$(MAKE) eco2-check-floorplan || status=1; \
	$(MAKE) eco2-check-chains || status=1; \
	exit $$status

eco2-checks:
	CHECK_OUT=$(ECO2_CHECK_DIR) CHECK_DESIGN=eco/kiowa_rgbir_eco2.json \
	  CHECK_NETLIST=$(ECO2_VIEWS_DIR)/$(LAYOUT_TOP).v CHECK_DEF=$(ECO2_LAYOUT_DIR)/$(LAYOUT_TOP).def \
	  CHECK_SPEF_DIR=$(ECO2_SIGNOFF_DIR)/parasitics LAYOUT_LEVEL_SETTINGS=flow/compact/settings.tcl \
	  LAYOUT_DIR=$(ECO2_LAYOUT_DIR) scripts/checks/run_all.sh

eco2-checks-clock:
	@mkdir -p $(ECO2_CHECK_DIR)
	LAYOUT_DIR=$(ECO2_LAYOUT_DIR) LAYOUT_LEVEL_SETTINGS=flow/compact/settings.tcl \
	  CLOCK_REPORT_STAGE=$(ECO2_FINAL_STAGE) CLOCK_REPORT_SINKS='spare_*_ff_*' \
	  CLOCK_REPORT_SPEF=$(ECO2_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	  taskset -c $(COMPACT_CPUS) $(LAYPNR) -exit scripts/clock_report.tcl > $(ECO2_CHECK_DIR)/clock_report.log 2>&1; \
	  status=$$?; grep -E '^(parasitics|pix_clk|cfg_clk|FAIL)|clock report|stages to' $(ECO2_CHECK_DIR)/clock_report.log; \
	  exit $$status

eco2-check-floorplan:
	@mkdir -p $(ECO2_CHECK_DIR)
	LAYOUT_DIR=$(ECO2_LAYOUT_DIR) LAYOUT_LEVEL_SETTINGS=flow/compact/settings.tcl CHECK_STAGE=$(ECO2_FINAL_STAGE) \
	  CHECK_SYNTH_CELL_AREA=$$(sed -n 's/^synthesized cells \([0-9.]*\) um2.*/\1/p' $(COMPACT_LAYOUT_DIR)/logs/1_floorplan.log) \
	  taskset -c $(COMPACT_CPUS) $(LAYPNR) -exit scripts/check_floorplan.tcl > $(ECO2_CHECK_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|     )|floorplan check' $(ECO2_CHECK_DIR)/check_floorplan.log; exit $$status

# The scan flush's chain lengths equal the derivative's, and every spare flop that the ECO uses is on a chain
eco2-check-chains:
	@test -f $(COMPACT_CHECK_DIR)/scan_shift.log || { echo "chains: no scan flush of the derivative"; exit 1; }
	@test -f $(ECO2_CHECK_DIR)/scan_shift.log || { echo "chains: no scan flush of the ECO layout"; exit 1; }
	@test -f $(ECO2_LAYOUT_DIR)/eco2_rewire.spares || { echo "chains: no list of used spares"; exit 1; }
	$(PYTHON) scripts/check_chains.py --derivative $(COMPACT_CHECK_DIR)/scan_shift.log \
	  --eco $(ECO2_CHECK_DIR)/scan_shift.log --netlist $(ECO2_VIEWS_DIR)/$(LAYOUT_TOP).v \
	  --used $(ECO2_LAYOUT_DIR)/eco2_rewire.spares
