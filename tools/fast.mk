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

# The grade's layout reads its own settings (which source the derivative's), stage scripts from flow/fast before
# flow/compact, and the grade's constraints
FAST_LEVEL_COMMON = LAYOUT_LEVEL_SETTINGS=flow/fast/settings.tcl LAYOUT_LEVEL_SCRIPTS="flow/fast flow/compact" \
	LAYOUT_EXTRA_INPUTS="flow/compact/settings.tcl $(FAST_CONSTRAINT_FILES) $(CONSTRAINT_FILES)" \
	LAYOUT_SDC=$(FAST_SDC) LAYOUT_CPUS=$(FAST_CPUS)
FAST_LEVEL = $(FAST_LEVEL_COMMON) LAYOUT_DIR=$(FAST_LAYOUT_DIR) LAYOUT_NETLIST=$(FAST_SYNTH_DIR)/$(TOP).v \
	VIEWS_DIR=$(FAST_VIEWS_DIR) CHECK_SPEF_DIR=$(FAST_SIGNOFF_DIR)/parasitics
FAST_TRIAL_LEVEL = $(FAST_LEVEL_COMMON) LAYOUT_DIR=$(FAST_TRIAL_DIR)/layout \
	LAYOUT_NETLIST=$(FAST_TRIAL_DIR)/synth/$(TOP).v

# The stages that the derivative's make include stamps with extra scripts, at the grade's folders
define fast_stage_stamps
$(1)/6_detail_place.odb: $$(call stamp,flow/compact/spares.tcl flow/spare_sites.py)
$(1)/7_trial_cts.odb: $$(call stamp,flow/7_trial_cts.tcl flow/compact/spare_clock.tcl flow/compact/gate_split.tcl)
$(1)/10_detail_route.odb: $$(call stamp,flow/compact/extract_drawn.tcl flow/compact/antenna_check.tcl)
endef
$(eval $(call fast_stage_stamps,$(FAST_LAYOUT_DIR)))
$(eval $(call fast_stage_stamps,$(FAST_TRIAL_DIR)/layout))

.PHONY: fast-trial-synth fast-trial-place fast-synth fast-equivalence fast-bench fast-early fast-lock fast-place \
	fast-early-place fast-equivalence-placed fast-trial fast-route fast-gds fast-views fast-signoff fast-checks \
	fast-checks-clock fast-check-floorplan fast-picture fast-reports fast-handoff

# Synthesis of one RTL file list at 10 ns into a folder
define fast_synthesize
	rm -rf $(1)
	mkdir -p $(1)
	$(GATESYN) --run-record $(1)/run.json tools/synth.tcl out $(1) kit $(KIT_DIR) sdc $(FAST_SDC) sdc_dirs constraints \
	  matrices $(NUM_MATRICES) threads $(SYNTH_THREADS) rtl "$(2)" 2> $(1)/synth.log
	cat $(1)/cells_by_unit.rpt
endef

# The trial: revision 3 unchanged, synthesized and placed at 10 ns
fast-trial-synth: $(FAST_TRIAL_DIR)/synth/$(TOP).v

$(FAST_TRIAL_DIR)/synth/$(TOP).v: $(KIT_DIR)/kit.json \
		$(call stamp,tools/synth.tcl $(CONSTRAINT_FILES) $(FAST_CONSTRAINT_FILES) $(ECO2_RTL_FILES))
	$(call fast_synthesize,$(FAST_TRIAL_DIR)/synth,$(ECO2_RTL_FILES))

fast-trial-place: fast-trial-synth
	$(MAKE) $(FAST_TRIAL_LEVEL) layout-check

# The grade's RTL and its synthesis
$(FAST_RTL_FILES): $(FAST_SRC)/patched.txt

fast-synth: $(FAST_SYNTH_DIR)/$(TOP).v

$(FAST_SYNTH_DIR)/$(TOP).v: $(KIT_DIR)/kit.json \
		$(call stamp,tools/synth.tcl $(CONSTRAINT_FILES) $(FAST_CONSTRAINT_FILES) $(FAST_RTL_FILES))
	$(call fast_synthesize,$(FAST_SYNTH_DIR),$(FAST_RTL_FILES))

# The synthesized netlist of the grade against its RTL
fast-equivalence: fast-synth
	$(MAKE) -f tools/tools.mk eqcheck EQCHECK_NETLIST=$(FAST_SYNTH_DIR)/$(TOP).v EQCHECK_STAGES=$(FAST_SYNTH_DIR)/stages \
	  EQCHECK_DIR=$(FAST_DIR)/equivalence RTL_FILES="$(FAST_RTL_FILES)"

# Revision 3's bench at 10 ns on the grade's RTL, with mutants and coverage
fast-bench: fast-sources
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
