# Kiowa-RGBIR build, checks and sign-off

SIGNOFF ?= signoff
PYTHON ?= python3
CONFIG := signoff/kiowa_rgbir.toml
SIGNOFF_CORES ?= 8

include tools/tools.mk
include tools/layout.mk
include tools/checks.mk

# ECO 1 works on copies of the frozen sources under build/eco1/src, patched by eco/*.patch in name order, with
# the test cases generated again by the patched generator
ECO_DIR ?= build/eco1
ECO_SRC := $(ECO_DIR)/src
ECO_CONFIG := signoff/kiowa_rgbir_eco1.toml
ECO_PATCHES := $(sort $(wildcard eco/[123]_*.patch))
ECO_BASE_FILES := $(wildcard rtl/*.sv tb/*.sv model/*.py) tests/cases/gen_cases.py
include tools/eco.mk
include tools/compact.mk

# Revision 3 (kiowa_rgbir_rev3) works the same way on copies under build/rev3/src, patched by ECO 1's patches, then
# those of the forced matrix selection and then those of each row's epsilon in the guided filter. ECO 2, which
# made revision 3 without the last in the derivative's metal, is no longer built: its make includes
# (tools/eco2.mk, tools/eco2_layout.mk) and stage scripts (flow/eco2_*) run at commit 412abd2.
REV3_DIR ?= build/rev3
REV3_SRC := $(REV3_DIR)/src
REV3_CONFIG := signoff/kiowa_rgbir_rev3.toml
REV3_PATCHES := $(ECO_PATCHES) $(sort $(wildcard eco/[456]_*.patch)) $(sort $(wildcard eco/9_*.patch))
include tools/rev3.mk

.PHONY: rev3-sources
rev3-sources: $(REV3_SRC)/patched.txt

$(REV3_SRC)/patched.txt: $(call stamp,$(ECO_BASE_FILES) $(REV3_PATCHES))
	rm -rf $(REV3_SRC)
	mkdir -p $(REV3_SRC)/model $(REV3_SRC)/tests/cases
	cp -r rtl tb $(REV3_SRC)/
	cp model/*.py $(REV3_SRC)/model/
	cp tests/cases/gen_cases.py $(REV3_SRC)/tests/cases/
	for file in $(REV3_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(REV3_SRC) < $$file || exit 1; done
	$(PYTHON) $(REV3_SRC)/tests/cases/gen_cases.py --num-matrices $(NUM_MATRICES) > $(REV3_DIR)/cases.log
	sha256sum $(REV3_PATCHES) > $@

# The 100 MHz speed grade works on copies under build/fast/src, patched by revision 3's patches and then the
# grade's own pipeline patches, in this order
FAST_OWN_PATCHES := $(wildcard eco/7_fast_rtl.patch eco/8_fast_bench.patch eco/8_fast_cases.patch)
FAST_PATCHES := $(REV3_PATCHES) $(FAST_OWN_PATCHES)
include tools/fast.mk

.PHONY: fast-sources
fast-sources: $(FAST_SRC)/patched.txt

$(FAST_SRC)/patched.txt: $(call stamp,$(ECO_BASE_FILES) $(FAST_PATCHES))
	rm -rf $(FAST_SRC)
	mkdir -p $(FAST_SRC)/model $(FAST_SRC)/tests/cases
	cp -r rtl tb $(FAST_SRC)/
	cp model/*.py $(FAST_SRC)/model/
	cp tests/cases/gen_cases.py $(FAST_SRC)/tests/cases/
	for file in $(FAST_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(FAST_SRC) < $$file || exit 1; done
	$(PYTHON) $(FAST_SRC)/tests/cases/gen_cases.py --num-matrices $(NUM_MATRICES) > $(FAST_DIR)/cases.log
	sha256sum $(FAST_PATCHES) > $@

.PHONY: eco-sources
eco-sources: $(ECO_SRC)/patched.txt

$(ECO_SRC)/patched.txt: $(call stamp,$(ECO_BASE_FILES) $(ECO_PATCHES))
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)/model $(ECO_SRC)/tests/cases
	cp -r rtl tb $(ECO_SRC)/
	cp model/*.py $(ECO_SRC)/model/
	cp tests/cases/gen_cases.py $(ECO_SRC)/tests/cases/
	for file in $(ECO_PATCHES); do patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$file || exit 1; done
	$(PYTHON) $(ECO_SRC)/tests/cases/gen_cases.py --num-matrices $(NUM_MATRICES) > $(ECO_DIR)/cases.log
	sha256sum $(ECO_PATCHES) > $@

.PHONY: help ci model-check cases cases-check bench early signoff picture clean

help:
	@echo "make ci          checks run on every landing (bench, synthesis, equivalence, placement, early sign-off)"
	@echo "make signoff     rebuild everything to GDS and run the whole sign-off with the project's own checks"
	@echo "make bench       testbench, mutants and coverage through the sign-off command"
	@echo "make synth       synthesis into build/synth"
	@echo "make layout      floorplan through the trial clock tree into build/layout"
	@echo "make cases       regenerate the test inputs and expected outputs in tests/cases"
	@echo "make handoff     the hand-off sets of revision 2 (the ECO 1 layout, build/handoff), of the compact"
	@echo "                 derivative, of revision 3 and of the speed grade, each with its manifest"
	@echo "make eco-sources the ECO 1 copies of the RTL, bench and cases, patched by eco/*.patch"
	@echo "make eco-layout  ECO 1 on the routed database of release 1.1, into build/eco1/layout"
	@echo "make handoff-1.1 the hand-off set of the frozen layout of release 1.1 in build/handoff_1_1"
	@echo "make compact-trial  the compact derivative through global route, into build/compact/layout"
	@echo "make compact-signoff  the compact derivative to GDS and views, its whole sign-off and own checks"
	@echo "make compact-handoff  the compact derivative's hand-off set in build/handoff_compact"
	@echo "make rev3-signoff     revision 3 on the derivative's outline to GDS and views, whole sign-off, own checks"
	@echo "make rev3-handoff     revision 3's hand-off set in build/handoff_rev3"
	@echo "make fast-trial-place the speed grade's trial: revision 3 synthesized and placed at 10 ns"
	@echo "make fast-signoff     the 100 MHz speed grade to GDS and views, its whole sign-off and own checks"
	@echo "make fast-handoff     the speed grade's hand-off set in build/handoff_fast"
	@echo "make fast-compare     revision 3 and the speed grade side by side on the same inputs"

# Reference model self-test and the floating-point study of the filter
model-check:
	$(PYTHON) model/kiowa_model.py --selftest
	$(PYTHON) model/float_compare.py

# Test inputs, generated by the reference model
cases:
	$(PYTHON) tests/cases/gen_cases.py

cases-check:
	$(PYTHON) tests/cases/gen_cases.py --check

# Testbench on the RTL, with mutants
bench:
	$(SIGNOFF) run $(CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/bench

# Proofs that the sign-off's surviving mutants change no output, each also run on a change that must fail
.PHONY: formal-mutants
formal-mutants:
	$(PYTHON) tests/formal/mutant_equivalence.py
	$(PYTHON) tests/formal/mutant_equivalence.py --selftest-bad

# Revision 3 against the speed grade, side by side on the same inputs: every ISP stream beat one clock later, the
# register port cycle for cycle (tests/fast_compare)
.PHONY: fast-compare
fast-compare: rev3-sources
	GRADE_PATCHES="$(filter %_rtl.patch,$(FAST_OWN_PATCHES))" tests/fast_compare/run.sh

# An out-of-range write to a negatively indexed array in the bench simulator and the four-state simulator; fails
# while the two differ
.PHONY: array-fold
array-fold:
	ARRAY_FOLD_BENCH_SIMULATOR='$(ARRAY_FOLD_BENCH_SIMULATOR)' \
	  ARRAY_FOLD_FOUR_STATE_SIMULATOR='$(ARRAY_FOLD_FOUR_STATE_SIMULATOR)' tests/unit/array_fold/run.sh

# Constraints and taps of the placed design
early: $(LAYOUT_DIR)/6_detail_place.def
	$(SIGNOFF) run $(CONFIG) --early $(LAYOUT_DIR)/6_detail_place.def -j $(SIGNOFF_CORES) --out build/signoff/early

$(LAYOUT_DIR)/6_detail_place.def: $(LAYOUT_DIR)/6_detail_place.odb

# Constraints of the ECO level on its synthesized netlist, which CI does not place
.PHONY: eco-early
eco-early: $(ECO_SYNTH_DIR)/$(TOP).v
	$(SIGNOFF) run $(ECO_CONFIG) --early $(ECO_SYNTH_DIR)/$(TOP).v -j $(SIGNOFF_CORES) --out build/signoff/eco1_early

# Every check that runs on a landing, for the frozen level, then ECO 1, then the compact derivative (its lock, its
# flow through placement with the spares and the floorplan check, the early sign-off on that placement and the
# equivalence of its placed netlist with revision 2's RTL), then revision 3 (its patch check, bench, mutants and
# coverage, its synthesis with the equivalence proof, and the early sign-off on that netlist), then the 100 MHz
# speed grade (its patch check and bench at 10 ns with mutants and coverage, its synthesis with the equivalence
# proof, its flow through placement with the floorplan check, the early sign-off on that placement, and the
# side-by-side comparison with revision 3). Revision 2's bench
# and mutants run once, for both levels that share them. Once the kit views exist, the checks run CI_JOBS at a
# time, in the order their prerequisites allow, with CI_THREADS jobs or threads for each sign-off and synthesis,
# so that three use 12 of the 15 cores (run one after the other with eight, they took 1,426 s); each recipe's
# output is printed whole when it ends.
CI_JOBS ?= 3
CI_THREADS ?= 4
.PHONY: ci-checks
ci: kit
	$(MAKE) -j $(CI_JOBS) --output-sync=target SIGNOFF_CORES=$(CI_THREADS) SYNTH_THREADS=$(CI_THREADS) ci-checks

ci-checks: model-check cases-check kit bench synth equivalence layout-place equivalence-placed early eco-bench \
	eco-early compact-lock compact-place compact-early compact-equivalence rev3-lock rev3-bench rev3-equivalence \
	rev3-place rev3-early rev3-equivalence-placed fast-bench fast-equivalence fast-place fast-early-place fast-compare

# The derivative's design description names revision 2's patched sources
compact-lock: eco-sources

# Everything from a clean checkout to GDS and the hand-off views, for the frozen level, for ECO 1 on its database,
# for the compact derivative with its spares, for revision 3 on the derivative's outline and for the 100 MHz speed
# grade, with the whole sign-off and the project's own checks of each level. The checks run even when a sign-off fails, and any failure fails the
# target. In turn, the levels build and sign off in that order; with make -k -j 2 the derivative builds beside the
# frozen level, and two levels' sign-offs run at once. SIGNOFF_FLAGS goes to each level's whole sign-off
# (--release for the release bars).
SIGNOFF_FLAGS ?=
.PHONY: signoff-frozen signoff-eco1 signoff-compact signoff-rev3 signoff-fast
signoff: signoff-frozen signoff-eco1 signoff-compact signoff-rev3 signoff-fast

signoff-frozen: kit synth layout-place layout-gds views
	status=0; \
	$(SIGNOFF) run $(CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out build/signoff/kiowa_rgbir || status=1; \
	scripts/checks/run_all.sh || status=1; \
	$(MAKE) checks-clock || status=1; \
	exit $$status

signoff-eco1: eco-sources eco-views
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-checks-clock || status=1; \
	exit $$status

signoff-compact: compact-place compact-views
	$(MAKE) compact-signoff

# Revision 3's layout builds from its own synthesis, beside the others
signoff-rev3: rev3-sources rev3-place rev3-views
	$(MAKE) rev3-signoff

# The speed grade's layout builds from its own synthesis, beside the others
signoff-fast: fast-sources fast-place fast-views
	$(MAKE) fast-signoff

clean:
	rm -rf build/*

# The README's picture of the final layout, reduced to 64 colours
picture: $(FINAL_DEF)
	@mkdir -p $(LAYOUT_DIR)/logs
	LAYOUT_PICTURE_STAGE=$(LAYOUT_TOP) QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads 4 -exit flow/picture.tcl \
	  > $(LAYOUT_DIR)/logs/picture_final.log 2>&1
	convert $(LAYOUT_DIR)/$(LAYOUT_TOP).png -colors 64 runs/layout.png

# The aging and clock-net reports of the ECO 1 layout, on its sign-off's parasitics
.PHONY: eco-reports
eco-reports:
	$(MAKE) reports AGING_OUT=build/checks_eco1/aging_report AGING_REPORT=runs/eco1_aging_slack.txt \
	  CLOCK_NETS_OUT=build/checks_eco1/clock_nets_report CLOCK_NETS_REPORT=runs/eco1_clock_nets.txt \
	  CHECK_DEF=$(ECO_LAYOUT_DIR)/$(LAYOUT_TOP).def CHECK_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics \
	  LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_FINAL_STAGE=$(ECO_FINAL_STAGE)

# Picture of the ECO 1 region, new cells highlighted, reduced to 64 colours
.PHONY: eco-picture
eco-picture: $(ECO_LAYOUT_DIR)/$(ECO_FINAL_STAGE).odb
	@mkdir -p $(ECO_DIR)/picture
	QT_QPA_PLATFORM=offscreen ECO_PICTURE_DEF=$(ECO_LAYOUT_DIR)/$(ECO_FINAL_STAGE).def \
	  ECO_PICTURE_CELLS=$(ECO_LAYOUT_DIR)/eco1_edit.cells ECO_PICTURE=$(ECO_DIR)/picture/eco1_region.png \
	  $(OPENROAD) -threads 4 -exit flow/eco1_picture.tcl > $(ECO_DIR)/picture/picture.log 2>&1
	grep '^region' $(ECO_DIR)/picture/picture.log
	convert $(ECO_DIR)/picture/eco1_region.png -resize 50% -colors 64 runs/eco1_region.png

# Hand-off set of revision 2, the ECO 1 layout, with its LEF compared with release 1.1's, then the compact
# derivative's set (make compact-handoff alone). make handoff-1.1 gives the set of the frozen layout.
HANDOFF_DIR ?= build/handoff
HANDOFF_MANIFEST ?= runs/handoff_manifest.txt
SCAN_DESCRIPTION ?= runs/scan_description.rst

.PHONY: handoff handoff-1.1 handoff-set
handoff: eco-views views
	$(MAKE) handoff-set $(ECO_LEVEL)
	cmp $(ECO_FROZEN_VIEWS)/$(LAYOUT_TOP).lef $(ECO_VIEWS_DIR)/$(LAYOUT_TOP).lef
	{ echo "# LEF $(ECO_VIEWS_DIR)/$(LAYOUT_TOP).lef equals release 1.1's $(ECO_FROZEN_VIEWS)/$(LAYOUT_TOP).lef:"; \
	  echo "# sha256 $$(sha256sum < $(ECO_FROZEN_VIEWS)/$(LAYOUT_TOP).lef | cut -c1-64)"; } >> $(HANDOFF_MANIFEST)
	@tail -2 $(HANDOFF_MANIFEST)
	$(MAKE) compact-handoff
	$(MAKE) rev3-handoff
	$(MAKE) fast-handoff

handoff-1.1: views
	$(MAKE) handoff-set HANDOFF_DIR=build/handoff_1_1 HANDOFF_MANIFEST=build/handoff_1_1.manifest.txt \
	  SCAN_DESCRIPTION=build/handoff_1_1.scan_description.rst

# The views, the grade set-up and the scan description of one level, with a manifest. The manifest and the scan
# description are copied to runs/ for the commit.
handoff-set:
	rm -rf $(HANDOFF_DIR)
	mkdir -p $(HANDOFF_DIR)/grade
	cp $(VIEW_FILES) $(HANDOFF_DIR)/
	cp scripts/grade/*.py $(HANDOFF_DIR)/grade/
	{ echo "Grade set-up of the sky130A kit views for the 15-year automotive mission profile. It writes"; \
	  echo "tightened run-time copies of the kit's Liberty and LEF files and changes nothing in the kit."; \
	  echo "Run it with Python 3, the kit and its SRAM macros under PDK_ROOT:"; \
	  echo; \
	  echo "    PDK_ROOT=/path/to/pdk python3 make_kit.py --out kit"; \
	  echo; \
	  echo "The copies land in kit/lib and kit/lef, and kit/kit.json records their sha256 sums."; } \
	  > $(HANDOFF_DIR)/grade/README.txt
	$(PYTHON) scripts/scan_description.py --netlist $(VIEWS_DIR)/$(LAYOUT_TOP).v \
	  --func-sdc $(VIEWS_DIR)/$(LAYOUT_TOP)_func.sdc --shift-sdc $(VIEWS_DIR)/$(LAYOUT_TOP)_shift.sdc \
	  --layout $(LAYOUT_DIR)/$(LAYOUT_FINAL_STAGE).odb \
	  --out $(HANDOFF_DIR)/scan_description.rst --order $(HANDOFF_DIR)/scan_chains.txt
	{ echo "# Generated by make handoff (Makefile); do not edit."; \
	  echo "# commit $(RUN_COMMIT)"; \
	  echo "# layout $(LAYOUT_DIR), final stage $(LAYOUT_FINAL_STAGE); views $(VIEWS_DIR); folder $(HANDOFF_DIR)"; \
	  echo "# file, bytes, sha256, commit, made from"; \
	  cd $(HANDOFF_DIR) && find . -type f ! -name manifest.txt | sed 's|^\./||' | LC_ALL=C sort | \
	  while read file; do \
	    case $$file in \
	      grade/README.txt) source="make handoff" ;; \
	      grade/*) source="scripts/$$file" ;; \
	      scan_*) source="scripts/scan_description.py, $(VIEWS_DIR)/$(LAYOUT_TOP).v" ;; \
	      *) source="$(LAYOUT_DIR)/$(LAYOUT_FINAL_STAGE).odb, views" ;; \
	    esac; \
	    printf '%-28s %10s %s %s %s\n' $$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -c1-64) \
	      $(HEAD_COMMIT) "$$source"; \
	  done; } > $(HANDOFF_DIR)/manifest.txt
	cp $(HANDOFF_DIR)/scan_description.rst $(SCAN_DESCRIPTION)
	cp $(HANDOFF_DIR)/manifest.txt $(HANDOFF_MANIFEST)
	@cat $(HANDOFF_MANIFEST)
