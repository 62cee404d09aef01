# Revision 3 kiowa_rgbir_rev3: the patched copies synthesized with gatesyn and the frozen script, proved equal to
# their RTL with eqcheck, and laid out with laypnr by the compact derivative's stages and settings (spares, gate
# split, clock ECO, antenna check) with a tree stage and settings of its own (flow/rev3), in folders of its own

REV3_SYNTH_DIR = $(REV3_DIR)/synth
REV3_LAYOUT_DIR = $(REV3_DIR)/layout
REV3_VIEWS_DIR = $(REV3_DIR)/views
REV3_RTL_FILES = $(addprefix $(REV3_SRC)/,$(RTL_FILES))
REV3_SIGNOFF_DIR ?= build/signoff/kiowa_rgbir_rev3
REV3_CHECK_DIR ?= build/checks_rev3
REV3_CPUS ?= 8-11

# The derivative's stages and settings, with revision 3's own settings read last
REV3_SETTINGS = LAYOUT_LEVEL_SETTINGS=flow/rev3/settings.tcl \
	LAYOUT_EXTRA_INPUTS="flow/compact/settings.tcl flow/clock_layer_diodes.tcl flow/fast/spare_leaves.tcl"
REV3_LEVEL = LAYOUT_DIR=$(REV3_LAYOUT_DIR) LAYOUT_NETLIST=$(REV3_SYNTH_DIR)/$(TOP).v $(REV3_SETTINGS) \
	LAYOUT_LEVEL_SCRIPTS="flow/rev3 flow/compact" LAYOUT_CPUS=$(REV3_CPUS) VIEWS_DIR=$(REV3_VIEWS_DIR) \
	CHECK_SPEF_DIR=$(REV3_SIGNOFF_DIR)/parasitics

# The derivative's stages that read extra scripts, and revision 3's placement and tree stages
$(REV3_LAYOUT_DIR)/6_detail_place.odb: $(call stamp,flow/compact/spares.tcl flow/spare_sites.py flow/port_buffers.tcl)
$(REV3_LAYOUT_DIR)/7_trial_cts.odb: $(call stamp,flow/7_trial_cts.tcl flow/fast/spare_leaves.tcl flow/rev3/leaf_hook.tcl \
	flow/rev3/macro_detour.tcl)
$(REV3_LAYOUT_DIR)/10_detail_route.odb: $(call stamp,flow/compact/extract_drawn.tcl flow/compact/antenna_check.tcl)

.PHONY: rev3-synth rev3-equivalence rev3-bench rev3-lock rev3-place rev3-early rev3-equivalence-placed rev3-trial \
	rev3-route rev3-gds rev3-views rev3-signoff rev3-checks rev3-checks-clock rev3-check-floorplan rev3-picture \
	rev3-reports rev3-handoff

rev3-synth: $(REV3_SYNTH_DIR)/$(TOP).v

$(REV3_RTL_FILES): $(REV3_SRC)/patched.txt

$(REV3_SYNTH_DIR)/$(TOP).v: $(KIT_DIR)/kit.json $(call stamp,tools/synth.tcl $(CONSTRAINT_FILES) $(REV3_RTL_FILES))
	rm -rf $(REV3_SYNTH_DIR)
	mkdir -p $(REV3_SYNTH_DIR)
	$(GATESYN) --run-record $(REV3_SYNTH_DIR)/run.json tools/synth.tcl out $(REV3_SYNTH_DIR) kit $(KIT_DIR) \
	  matrices $(NUM_MATRICES) threads $(SYNTH_THREADS) rtl "$(REV3_RTL_FILES)" 2> $(REV3_SYNTH_DIR)/synth.log
	cat $(REV3_SYNTH_DIR)/cells_by_unit.rpt

# The synthesized netlist against its RTL
rev3-equivalence: rev3-synth
	$(MAKE) -f tools/tools.mk eqcheck EQCHECK_NETLIST=$(REV3_SYNTH_DIR)/$(TOP).v EQCHECK_STAGES=$(REV3_SYNTH_DIR)/stages \
	  EQCHECK_DIR=$(REV3_DIR)/equivalence RTL_FILES="$(REV3_RTL_FILES)"

# Testbench, mutants and coverage of the patched copies
rev3-bench: rev3-sources
	$(SIGNOFF) run $(REV3_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/rev3_bench

# The locked limits that the level includes, and its design description; where no lock folder stands beside the
# checkout the lock is not applicable, and the design check keeps the run judging
rev3-lock: rev3-sources
	$(SIGNOFF) run $(REV3_CONFIG) --only lock,design -j 1 --out build/signoff/rev3_lock

# Through detailed placement with the spares, held to the floorplan and scan targets
rev3-place: rev3-synth
	$(MAKE) $(REV3_LEVEL) layout-check

# Constraints and taps of the placed design
rev3-early: rev3-place
	$(MAKE) $(REV3_LEVEL) $(REV3_LAYOUT_DIR)/6_detail_place.def
	$(SIGNOFF) run $(REV3_CONFIG) --early $(REV3_LAYOUT_DIR)/6_detail_place.def -j $(SIGNOFF_CORES) \
	  --out build/signoff/rev3_early

# The placed netlist with scan against the patched RTL
rev3-equivalence-placed: rev3-place rev3-sources
	$(MAKE) -f tools/tools.mk eqcheck EQCHECK_NETLIST=$(REV3_LAYOUT_DIR)/6_detail_place.v EQCHECK_STAGES= \
	  EQCHECK_SCAN=1 EQCHECK_DIR=$(REV3_DIR)/equivalence_placed RTL_FILES="$(REV3_RTL_FILES)"

# The clock tree and global route, where the layout is judged before detailed routing
rev3-trial: rev3-place
	$(MAKE) $(REV3_LEVEL) $(REV3_LAYOUT_DIR)/9_global_route.odb

rev3-route: rev3-synth
	$(MAKE) $(REV3_LEVEL) layout-route

rev3-gds: rev3-synth
	$(MAKE) $(REV3_LEVEL) layout-gds

rev3-views: rev3-synth
	$(MAKE) $(REV3_LEVEL) views

# The whole sign-off of the layout and the project's own checks on it; the checks run even when the sign-off
# fails, and any failure fails the target
rev3-signoff: rev3-sources rev3-views
	status=0; \
	$(SIGNOFF) run $(REV3_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(REV3_SIGNOFF_DIR) || status=1; \
	$(MAKE) rev3-checks || status=1; \
	$(MAKE) rev3-checks-clock || status=1; \
	$(MAKE) rev3-check-floorplan || status=1; \
	exit $$status

rev3-checks:
	CHECK_OUT=$(REV3_CHECK_DIR) CHECK_DESIGN=eco/kiowa_rgbir_rev3.json \
	  CHECK_NETLIST=$(REV3_VIEWS_DIR)/$(LAYOUT_TOP).v CHECK_DEF=$(REV3_LAYOUT_DIR)/$(LAYOUT_TOP).def \
	  CHECK_SPEF_DIR=$(REV3_SIGNOFF_DIR)/parasitics $(REV3_SETTINGS) \
	  LAYOUT_DIR=$(REV3_LAYOUT_DIR) scripts/checks/run_all.sh

rev3-checks-clock:
	@mkdir -p $(REV3_CHECK_DIR)
	LAYOUT_DIR=$(REV3_LAYOUT_DIR) $(REV3_SETTINGS) \
	  CLOCK_REPORT_STAGE=$(LAYOUT_FINAL_STAGE) CLOCK_REPORT_SINKS='u_guided_filter.epsilon*' \
	  CLOCK_REPORT_SPEF=$(REV3_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	  taskset -c $(REV3_CPUS) $(LAYPNR) -exit scripts/clock_report.tcl > $(REV3_CHECK_DIR)/clock_report.log 2>&1; \
	  status=$$?; grep -E '^(parasitics|pix_clk|cfg_clk|FAIL)|clock report|stages to' $(REV3_CHECK_DIR)/clock_report.log; \
	  exit $$status

rev3-check-floorplan:
	@mkdir -p $(REV3_CHECK_DIR)
	LAYOUT_DIR=$(REV3_LAYOUT_DIR) $(REV3_SETTINGS) CHECK_STAGE=$(LAYOUT_FINAL_STAGE) \
	  CHECK_SYNTH_CELL_AREA=$$(sed -n 's/^synthesized cells \([0-9.]*\) um2.*/\1/p' $(REV3_LAYOUT_DIR)/logs/1_floorplan.log) \
	  taskset -c $(REV3_CPUS) $(LAYPNR) -exit scripts/check_floorplan.tcl > $(REV3_CHECK_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|     )|floorplan check' $(REV3_CHECK_DIR)/check_floorplan.log; exit $$status

# The layout picture, reduced to 64 colours
rev3-picture: rev3-gds
	LAYOUT_DIR=$(REV3_LAYOUT_DIR) $(REV3_SETTINGS) LAYOUT_PICTURE_STAGE=$(LAYOUT_TOP) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -exit flow/picture.tcl > $(REV3_LAYOUT_DIR)/logs/picture_final.log 2>&1
	convert $(REV3_LAYOUT_DIR)/$(LAYOUT_TOP).png -colors 64 runs/rev3_layout.png

# The aging and clock-net reports, on the sign-off's parasitics
rev3-reports:
	$(MAKE) reports AGING_OUT=$(REV3_CHECK_DIR)/aging_report AGING_REPORT=runs/rev3_aging_slack.txt \
	  CLOCK_NETS_OUT=$(REV3_CHECK_DIR)/clock_nets_report CLOCK_NETS_REPORT=runs/rev3_clock_nets.txt \
	  CHECK_DEF=$(REV3_LAYOUT_DIR)/$(LAYOUT_TOP).def CHECK_SPEF_DIR=$(REV3_SIGNOFF_DIR)/parasitics \
	  LAYOUT_DIR=$(REV3_LAYOUT_DIR) $(REV3_SETTINGS)

# Hand-off set, with its manifest and scan description
rev3-handoff: rev3-views
	$(MAKE) handoff-set $(REV3_LEVEL) HANDOFF_DIR=build/handoff_rev3 \
	  HANDOFF_MANIFEST=runs/rev3_handoff_manifest.txt SCAN_DESCRIPTION=runs/rev3_scan_description.rst
