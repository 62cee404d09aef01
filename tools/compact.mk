# The compact derivative kiowa_rgbir_compact: revision 2 (the ECO 1 synthesis of the patched RTL) laid out again
# with laypnr on its own outline, through the frozen level's rules with its own settings, floorplan stage and
# folders, then its equivalence proof, early and whole sign-off, own checks, reports and hand-off set

COMPACT_DIR ?= build/compact
COMPACT_LAYOUT_DIR = $(COMPACT_DIR)/layout
COMPACT_VIEWS_DIR = $(COMPACT_DIR)/views
COMPACT_CONFIG := signoff/kiowa_rgbir_compact.toml
COMPACT_SIGNOFF_DIR ?= build/signoff/kiowa_rgbir_compact
COMPACT_CHECK_DIR ?= build/checks_compact
COMPACT_CPUS ?= 4-7

COMPACT_LEVEL = LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_NETLIST=$(ECO_SYNTH_DIR)/$(TOP).v \
	LAYOUT_LEVEL_SETTINGS=flow/compact/settings.tcl LAYOUT_LEVEL_SCRIPTS=flow/compact LAYOUT_CPUS=$(COMPACT_CPUS) \
	VIEWS_DIR=$(COMPACT_VIEWS_DIR) CHECK_SPEF_DIR=$(COMPACT_SIGNOFF_DIR)/parasitics

# The detailed placement adds the spare cells, the trial tree stage runs the frozen one without them and splits wide
# gate copies, and the detailed route stage runs the open tool's antenna check
$(COMPACT_LAYOUT_DIR)/6_detail_place.odb: $(call stamp,flow/compact/spares.tcl flow/spare_sites.py)
$(COMPACT_LAYOUT_DIR)/7_trial_cts.odb: $(call stamp,flow/7_trial_cts.tcl flow/compact/spare_clock.tcl flow/compact/gate_split.tcl)
$(COMPACT_LAYOUT_DIR)/10_detail_route.odb: $(call stamp,flow/compact/extract_drawn.tcl flow/compact/antenna_check.tcl)

.PHONY: compact-lock compact-place compact-trial compact-route compact-gds compact-views compact-early compact-equivalence \
	compact-signoff compact-checks compact-checks-clock compact-check-floorplan compact-picture compact-reports \
	compact-handoff

# The derivative's locked limits and pending rows against the lock, with its design description; where no lock
# folder stands beside the checkout the lock is not applicable, and the design check keeps the run judging
compact-lock:
	$(SIGNOFF) run $(COMPACT_CONFIG) --only lock,design -j 1 --out build/signoff/compact_lock

# Through detailed placement, held to the floorplan and scan targets at 60% and 1.6:1
compact-place: eco-synth
	$(MAKE) $(COMPACT_LEVEL) layout-check

# The trial: the clock tree and global route, where the floorplan is judged before detailed routing
compact-trial: compact-place
	$(MAKE) $(COMPACT_LEVEL) $(COMPACT_LAYOUT_DIR)/9_global_route.odb

compact-route: eco-synth
	$(MAKE) $(COMPACT_LEVEL) layout-route

compact-gds: eco-synth
	$(MAKE) $(COMPACT_LEVEL) layout-gds

compact-views: eco-synth
	$(MAKE) $(COMPACT_LEVEL) views

# Constraints and taps of the placed design
compact-early: compact-place
	$(MAKE) $(COMPACT_LEVEL) $(COMPACT_LAYOUT_DIR)/6_detail_place.def
	$(SIGNOFF) run $(COMPACT_CONFIG) --early $(COMPACT_LAYOUT_DIR)/6_detail_place.def -j $(SIGNOFF_CORES) \
	  --out build/signoff/compact_early

# The placed netlist with scan against the patched RTL
compact-equivalence: compact-place eco-sources
	$(MAKE) -f tools/tools.mk eqcheck EQCHECK_NETLIST=$(COMPACT_LAYOUT_DIR)/6_detail_place.v EQCHECK_STAGES= \
	  EQCHECK_SCAN=1 EQCHECK_DIR=$(COMPACT_DIR)/equivalence RTL_FILES="$(ECO_RTL_FILES)"

# The whole sign-off of the derivative's layout and the project's own checks on it; the checks run even when the
# sign-off fails, and any failure fails the target
compact-signoff: eco-sources compact-views
	status=0; \
	$(SIGNOFF) run $(COMPACT_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(COMPACT_SIGNOFF_DIR) || status=1; \
	$(MAKE) compact-checks || status=1; \
	$(MAKE) compact-checks-clock || status=1; \
	$(MAKE) compact-check-floorplan || status=1; \
	exit $$status

compact-checks:
	CHECK_OUT=$(COMPACT_CHECK_DIR) CHECK_DESIGN=eco/kiowa_rgbir_eco1.json \
	  CHECK_NETLIST=$(COMPACT_VIEWS_DIR)/$(LAYOUT_TOP).v CHECK_DEF=$(COMPACT_LAYOUT_DIR)/$(LAYOUT_TOP).def \
	  CHECK_SPEF_DIR=$(COMPACT_SIGNOFF_DIR)/parasitics LAYOUT_LEVEL_SETTINGS=flow/compact/settings.tcl \
	  LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) scripts/checks/run_all.sh

compact-checks-clock:
	@mkdir -p $(COMPACT_CHECK_DIR)
	LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_LEVEL_SETTINGS=flow/compact/settings.tcl \
	  CLOCK_REPORT_STAGE=$(LAYOUT_FINAL_STAGE) CLOCK_REPORT_SINKS='u_csr.dropped_count*' \
	  CLOCK_REPORT_SPEF=$(COMPACT_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	  taskset -c $(COMPACT_CPUS) $(LAYPNR) -exit scripts/clock_report.tcl > $(COMPACT_CHECK_DIR)/clock_report.log 2>&1; \
	  status=$$?; grep -E '^(parasitics|pix_clk|cfg_clk|FAIL)|clock report|stages to u_csr' $(COMPACT_CHECK_DIR)/clock_report.log; \
	  exit $$status

# The floorplan check on the final layout
compact-check-floorplan:
	@mkdir -p $(COMPACT_CHECK_DIR)
	LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_LEVEL_SETTINGS=flow/compact/settings.tcl CHECK_STAGE=$(LAYOUT_FINAL_STAGE) \
	  CHECK_SYNTH_CELL_AREA=$$(sed -n 's/^synthesized cells \([0-9.]*\) um2.*/\1/p' $(COMPACT_LAYOUT_DIR)/logs/1_floorplan.log) \
	  taskset -c $(COMPACT_CPUS) $(LAYPNR) -exit scripts/check_floorplan.tcl > $(COMPACT_CHECK_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|     )|floorplan check' $(COMPACT_CHECK_DIR)/check_floorplan.log; exit $$status

# The derivative's layout picture beside the others, reduced to 64 colours
compact-picture: compact-gds
	LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_LEVEL_SETTINGS=flow/compact/settings.tcl LAYOUT_PICTURE_STAGE=$(LAYOUT_TOP) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -exit flow/picture.tcl > $(COMPACT_LAYOUT_DIR)/logs/picture_final.log 2>&1
	convert $(COMPACT_LAYOUT_DIR)/$(LAYOUT_TOP).png -colors 64 runs/compact_layout.png

# The aging and clock-net reports of the derivative, on its sign-off's parasitics
compact-reports:
	$(MAKE) reports AGING_OUT=$(COMPACT_CHECK_DIR)/aging_report AGING_REPORT=runs/compact_aging_slack.txt \
	  CLOCK_NETS_OUT=$(COMPACT_CHECK_DIR)/clock_nets_report CLOCK_NETS_REPORT=runs/compact_clock_nets.txt \
	  CHECK_DEF=$(COMPACT_LAYOUT_DIR)/$(LAYOUT_TOP).def CHECK_SPEF_DIR=$(COMPACT_SIGNOFF_DIR)/parasitics \
	  LAYOUT_DIR=$(COMPACT_LAYOUT_DIR) LAYOUT_LEVEL_SETTINGS=flow/compact/settings.tcl

# Hand-off set of the derivative, with its manifest and scan description
compact-handoff: compact-views
	$(MAKE) handoff-set $(COMPACT_LEVEL) HANDOFF_DIR=build/handoff_compact \
	  HANDOFF_MANIFEST=runs/compact_handoff_manifest.txt SCAN_DESCRIPTION=runs/compact_scan_description.rst
