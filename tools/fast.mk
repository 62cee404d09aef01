# The 100 MHz speed grade kiowa_rgbir_fast: revision 3 with the grade's pipeline patches, synthesized with gatesyn
# at 10 ns, proved equal to its RTL with eqcheck, and laid out with laypnr through the derivative's stages (spares,
# gate split, clock ECO, antenna check) with the grade's settings, folders and constraints. The trial synthesizes
# and places revision 3 unchanged at 10 ns.

FAST_DIR ?= build/fast
FAST_SRC := $(FAST_DIR)/src
FAST_CONFIG := signoff/kiowa_rgbir_fast.toml
FAST_SYNTH_DIR = $(FAST_DIR)/synth
FAST_LAYOUT_DIR = $(FAST_DIR)/layout
FAST_VIEWS_DIR = $(FAST_DIR)/views
FAST_RTL_FILES = $(addprefix $(FAST_SRC)/,$(RTL_FILES))
FAST_SDC := constraints/fast/func.sdc
FAST_CONSTRAINT_FILES := $(wildcard constraints/fast/*.sdc constraints/fast/*.tcl)
FAST_SIGNOFF_DIR ?= build/signoff/kiowa_rgbir_fast
FAST_CHECK_DIR ?= build/checks_fast
FAST_CPUS ?= 4-7
FAST_TRIAL_DIR ?= $(FAST_DIR)/trial
# The grade's synthesis aims at 90% of the period and leaves the rest to layout (the trial aims at the whole); the
# grade's plan gives the reason
FAST_SYNTH_AIM ?= 0.9

# The grade's layout reads its own settings (which source the derivative's), stage scripts from flow/fast before
# flow/compact, and the grade's constraints
FAST_LEVEL_COMMON = LAYOUT_LEVEL_SETTINGS=flow/fast/settings.tcl LAYOUT_LEVEL_SCRIPTS="flow/fast flow/compact" \
	LAYOUT_EXTRA_INPUTS="flow/compact/settings.tcl flow/clock_layer_diodes.tcl $(FAST_CONSTRAINT_FILES) $(CONSTRAINT_FILES)" \
	LAYOUT_SDC=$(FAST_SDC) LAYOUT_CPUS=$(FAST_CPUS)
FAST_LEVEL = $(FAST_LEVEL_COMMON) LAYOUT_DIR=$(FAST_LAYOUT_DIR) LAYOUT_NETLIST=$(FAST_SYNTH_DIR)/$(TOP).v \
	VIEWS_DIR=$(FAST_VIEWS_DIR) CHECK_SPEF_DIR=$(FAST_SIGNOFF_DIR)/parasitics
FAST_TRIAL_LEVEL = $(FAST_LEVEL_COMMON) LAYOUT_DIR=$(FAST_TRIAL_DIR)/layout \
	LAYOUT_NETLIST=$(FAST_TRIAL_DIR)/synth/$(TOP).v

# The stages that the derivative's make include stamps with extra scripts, at the grade's folders
define fast_stage_stamps
$(1)/6_detail_place.odb: $$(call stamp,flow/compact/spares.tcl flow/spare_sites.py flow/fast/spare_buffers.tcl \
	flow/port_buffers.tcl)
$(1)/7_trial_cts.odb: $$(call stamp,flow/7_trial_cts.tcl flow/fast/spare_leaves.tcl flow/fast/cfg_root.tcl)
$(1)/9_global_route.odb: $$(call stamp,flow/fast/spare_buffers.tcl)
$(1)/10_detail_route.odb: $$(call stamp,flow/compact/extract_drawn.tcl flow/compact/antenna_check.tcl flow/fast/clock_pad.tcl)
endef
$(eval $(call fast_stage_stamps,$(FAST_LAYOUT_DIR)))
$(eval $(call fast_stage_stamps,$(FAST_TRIAL_DIR)/layout))

.PHONY: fast-trial-synth fast-trial-place fast-synth fast-equivalence fast-bench fast-early fast-lock fast-place \
	fast-early-place fast-equivalence-placed fast-trial fast-route fast-gds fast-views fast-signoff fast-checks \
	fast-checks-clock fast-check-floorplan fast-picture fast-reports fast-handoff fast-clock-stages

# Synthesis of one RTL file list at 10 ns into a folder, aimed at a share of the period ($(3); empty for the whole)
define fast_synthesize
	rm -rf $(1)
	mkdir -p $(1)
	$(GATESYN) --run-record $(1)/run.json tools/synth.tcl out $(1) kit $(KIT_DIR) sdc $(FAST_SDC) sdc_dirs constraints \
	  $(if $(3),aim $(3)) matrices $(NUM_MATRICES) threads $(SYNTH_THREADS) rtl "$(2)" 2> $(1)/synth.log
	cat $(1)/cells_by_unit.rpt
endef

# The trial: revision 3 unchanged, synthesized and placed at 10 ns
fast-trial-synth: $(FAST_TRIAL_DIR)/synth/$(TOP).v

$(FAST_TRIAL_DIR)/synth/$(TOP).v: $(KIT_DIR)/kit.json \
		$(call stamp,tools/synth.tcl $(CONSTRAINT_FILES) $(FAST_CONSTRAINT_FILES) $(REV3_RTL_FILES))
	$(call fast_synthesize,$(FAST_TRIAL_DIR)/synth,$(REV3_RTL_FILES))

fast-trial-place: fast-trial-synth
	$(MAKE) $(FAST_TRIAL_LEVEL) layout-check

# The grade's RTL and its synthesis
$(FAST_RTL_FILES): $(FAST_SRC)/patched.txt

fast-synth: $(FAST_SYNTH_DIR)/$(TOP).v

$(FAST_SYNTH_DIR)/$(TOP).v: $(KIT_DIR)/kit.json \
		$(call stamp,tools/synth.tcl $(CONSTRAINT_FILES) $(FAST_CONSTRAINT_FILES) $(FAST_RTL_FILES)) \
		$(FAST_DIR)/synth_aim_$(FAST_SYNTH_AIM)
	$(call fast_synthesize,$(FAST_SYNTH_DIR),$(FAST_RTL_FILES),$(FAST_SYNTH_AIM))

# The aim is part of the synthesis's input: a marker file names it, and another aim replaces the marker
$(FAST_DIR)/synth_aim_%:
	@mkdir -p $(@D)
	rm -f $(FAST_DIR)/synth_aim_*
	touch $@

# The synthesized netlist of the grade against its RTL
fast-equivalence: fast-synth
	$(MAKE) -f tools/tools.mk eqcheck EQCHECK_NETLIST=$(FAST_SYNTH_DIR)/$(TOP).v EQCHECK_STAGES=$(FAST_SYNTH_DIR)/stages \
	  EQCHECK_DIR=$(FAST_DIR)/equivalence RTL_FILES="$(FAST_RTL_FILES)"

# Revision 3's bench at 10 ns on the grade's RTL, with mutants and coverage; the bench reads the grade's cases,
# revision 3's with its own
fast-bench: fast-sources rev3-sources
	$(SIGNOFF) run $(FAST_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/fast_bench

# Constraints on the synthesized netlist
fast-early: fast-synth
	$(SIGNOFF) run $(FAST_CONFIG) --early $(FAST_SYNTH_DIR)/$(TOP).v -j $(SIGNOFF_CORES) --out build/signoff/fast_early

fast-lock: fast-sources
	$(SIGNOFF) run $(FAST_CONFIG) --only lock,design -j 1 --out build/signoff/fast_lock

# Through detailed placement with the spares, held to the floorplan check
fast-place: fast-synth
	$(MAKE) $(FAST_LEVEL) layout-check

# Constraints and taps of the placed design
fast-early-place: fast-place
	$(MAKE) $(FAST_LEVEL) $(FAST_LAYOUT_DIR)/6_detail_place.def
	$(SIGNOFF) run $(FAST_CONFIG) --early $(FAST_LAYOUT_DIR)/6_detail_place.def -j $(SIGNOFF_CORES) \
	  --out build/signoff/fast_early_place

# The placed netlist with scan against the grade's RTL
fast-equivalence-placed: fast-place fast-sources
	$(MAKE) -f tools/tools.mk eqcheck EQCHECK_NETLIST=$(FAST_LAYOUT_DIR)/6_detail_place.v EQCHECK_STAGES= \
	  EQCHECK_SCAN=1 EQCHECK_DIR=$(FAST_DIR)/equivalence_placed RTL_FILES="$(FAST_RTL_FILES)"

# The clock tree and global route, where the layout is judged before detailed routing
fast-trial: fast-place
	$(MAKE) $(FAST_LEVEL) $(FAST_LAYOUT_DIR)/9_global_route.odb

fast-route: fast-synth
	$(MAKE) $(FAST_LEVEL) layout-route

fast-gds: fast-synth
	$(MAKE) $(FAST_LEVEL) layout-gds

fast-views: fast-synth
	$(MAKE) $(FAST_LEVEL) VIEW_CONSTRAINTS=constraints/fast views

# The grade's views, whole sign-off and own checks come from the frozen rules, pointed at its folders and
# constraints
FAST_CHECK_ENV = CHECK_OUT=$(FAST_CHECK_DIR) CHECK_DESIGN=eco/kiowa_rgbir_fast.json CHECK_SDC_DIR=constraints/fast \
	CHECK_NETLIST=$(FAST_VIEWS_DIR)/$(LAYOUT_TOP).v CHECK_DEF=$(FAST_LAYOUT_DIR)/$(LAYOUT_TOP).def \
	CHECK_SPEF_DIR=$(FAST_SIGNOFF_DIR)/parasitics LAYOUT_LEVEL_SETTINGS=flow/fast/settings.tcl \
	LAYOUT_DIR=$(FAST_LAYOUT_DIR) LAYOUT_SDC=$(FAST_SDC)

# The whole sign-off of the grade's layout and the project's own checks on it; the checks run even when the
# sign-off fails, and any failure fails the target
fast-signoff: fast-sources fast-views
	status=0; \
	$(SIGNOFF) run $(FAST_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(FAST_SIGNOFF_DIR) || status=1; \
	$(MAKE) fast-checks || status=1; \
	$(MAKE) fast-checks-clock || status=1; \
	$(MAKE) fast-check-floorplan || status=1; \
	$(MAKE) fast-check-spares || status=1; \
	exit $$status

# Every logic driver of the routed layout within the weaker _1 driver's slew reach of a spare buffer (the grade's
# plan, section Spares: and2_1, 138 um)
FAST_SPARE_LIMIT ?= 138
fast-check-spares:
	@mkdir -p $(FAST_CHECK_DIR)
	$(PYTHON) scripts/checks/spare_reach.py --def $(FAST_LAYOUT_DIR)/$(LAYOUT_TOP).def --lef $(LAYOUT_LEFS) \
	  --limit $(FAST_SPARE_LIMIT) > $(FAST_CHECK_DIR)/spare_reach.log 2>&1; status=$$?; \
	  cat $(FAST_CHECK_DIR)/spare_reach.log; exit $$status

fast-checks:
	$(FAST_CHECK_ENV) scripts/checks/run_all.sh

fast-checks-clock:
	@mkdir -p $(FAST_CHECK_DIR)
	$(FAST_CHECK_ENV) CLOCK_REPORT_STAGE=$(LAYOUT_FINAL_STAGE) CLOCK_REPORT_SINKS='spare_*_ff_*' \
	  CLOCK_REPORT_SPEF=$(FAST_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	  taskset -c $(FAST_CPUS) $(LAYPNR) -exit scripts/clock_report.tcl > $(FAST_CHECK_DIR)/clock_report.log 2>&1; \
	  status=$$?; grep -E '^(parasitics|pix_clk|cfg_clk|FAIL)|clock report|stages to' $(FAST_CHECK_DIR)/clock_report.log; \
	  exit $$status

fast-check-floorplan:
	@mkdir -p $(FAST_CHECK_DIR)
	$(FAST_CHECK_ENV) CHECK_STAGE=$(LAYOUT_FINAL_STAGE) \
	  CHECK_SYNTH_CELL_AREA=$$(sed -n 's/^synthesized cells \([0-9.]*\) um2.*/\1/p' $(FAST_LAYOUT_DIR)/logs/1_floorplan.log) \
	  taskset -c $(FAST_CPUS) $(LAYPNR) -exit scripts/check_floorplan.tcl > $(FAST_CHECK_DIR)/check_floorplan.log 2>&1; \
	  status=$$?; grep -E '^(PASS|FAIL|     )|floorplan check' $(FAST_CHECK_DIR)/check_floorplan.log; exit $$status

# The grade's layout picture, reduced to 64 colours; it is the README's picture, as the newest level
fast-picture: fast-gds
	$(FAST_CHECK_ENV) LAYOUT_PICTURE_STAGE=$(LAYOUT_TOP) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -exit flow/picture.tcl > $(FAST_LAYOUT_DIR)/logs/picture_final.log 2>&1
	convert $(FAST_LAYOUT_DIR)/$(LAYOUT_TOP).png -colors 64 runs/fast_layout.png

# The aging and clock-net reports of the grade, on its sign-off's parasitics
fast-reports:
	$(MAKE) reports AGING_OUT=$(FAST_CHECK_DIR)/aging_report AGING_REPORT=runs/fast_aging_slack.txt \
	  CLOCK_NETS_OUT=$(FAST_CHECK_DIR)/clock_nets_report CLOCK_NETS_REPORT=runs/fast_clock_nets.txt \
	  $(FAST_CHECK_ENV)

# Hand-off set of the grade, with its manifest and scan description
fast-handoff: fast-views
	$(MAKE) handoff-set $(FAST_LEVEL) HANDOFF_DIR=build/handoff_fast \
	  HANDOFF_MANIFEST=runs/fast_handoff_manifest.txt SCAN_DESCRIPTION=runs/fast_scan_description.rst

# Every pix_clk sink's arrival split by clock-tree stage on the sign-off's slow-corner parasitics of the final
# layout, and its summary (the grade's plan, section Clock tree)
fast-clock-stages:
	@mkdir -p $(FAST_CHECK_DIR)
	$(FAST_CHECK_ENV) CLOCK_REPORT_STAGE=$(LAYOUT_FINAL_STAGE) \
	  CLOCK_REPORT_SPEF=$(FAST_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef CLOCK_STAGES_OUT=$(FAST_CHECK_DIR)/clock_stages \
	  taskset -c $(FAST_CPUS) $(LAYPNR) -exit scripts/clock_stages.tcl > $(FAST_CHECK_DIR)/clock_stages.log 2>&1 \
	  || { tail -5 $(FAST_CHECK_DIR)/clock_stages.log; exit 1; }
	$(PYTHON) scripts/clock_stages.py $(FAST_CHECK_DIR)/clock_stages --csv $(FAST_CHECK_DIR)/clock_stages/stages.csv \
	  > $(FAST_CHECK_DIR)/clock_stages.txt
	head -12 $(FAST_CHECK_DIR)/clock_stages.txt
