# ECO 1 of kiowa_rgbir: synthesis of the patched RTL, the cone patch, the edit and route stages on the routed
# database of release 1.1, then the GDS, views, sign-off and own checks of the ECO layout

ECO_FROZEN_LAYOUT ?= build/layout
ECO_FROZEN_VIEWS ?= build/views
ECO_START_STAGE ?= 11_finish
ECO_SYNTH_DIR = $(ECO_DIR)/synth
ECO_LAYOUT_DIR = $(ECO_DIR)/layout
ECO_VIEWS_DIR = $(ECO_DIR)/views
ECO_FINAL_STAGE = eco1_finish
ECO_RTL_FILES = $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_SIGNOFF_DIR ?= build/signoff/kiowa_rgbir_eco1
ECO_CHECK_DIR ?= build/checks_eco1
ECO_HOOKS ?= tools/eco_hooks.tcl
export ECO_HOOKS

.PHONY: eco-synth eco-patch eco-layout eco-gds eco-views eco-bench eco-signoff eco-checks eco-checks-clock

# Synthesis of the patched copies with the frozen script
eco-synth: $(ECO_SYNTH_DIR)/$(TOP).v

# The patched copies come from eco-sources; synthesis is redone only when their content changes
$(ECO_RTL_FILES): $(ECO_SRC)/patched.txt

$(ECO_SYNTH_DIR)/$(TOP).v: $(KIT_DIR)/kit.json $(call stamp,tools/synth.tcl $(CONSTRAINT_FILES) $(ECO_RTL_FILES))
	rm -rf $(ECO_SYNTH_DIR)
	mkdir -p $(ECO_SYNTH_DIR)
	$(GATESYN) --run-record $(ECO_SYNTH_DIR)/run.json tools/synth.tcl out $(ECO_SYNTH_DIR) kit $(KIT_DIR) \
	  matrices $(NUM_MATRICES) threads $(SYNTH_THREADS) rtl "$(ECO_RTL_FILES)" 2> $(ECO_SYNTH_DIR)/synth.log
	cat $(ECO_SYNTH_DIR)/cells_by_unit.rpt

# Cones of the changed register inputs against the netlist of the frozen layout
eco-patch: $(ECO_DIR)/patch/patch.json

$(ECO_DIR)/patch/patch.json: $(ECO_SYNTH_DIR)/$(TOP).v $(ECO_FROZEN_VIEWS)/$(LAYOUT_TOP).v \
		$(call stamp,flow/eco_cones.py)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_cones.py --layout $(ECO_FROZEN_VIEWS)/$(LAYOUT_TOP).v --synth $(ECO_SYNTH_DIR)/$(TOP).v \
	  --liberty $(KIT_LIBS) --out $@ > $(ECO_DIR)/patch/cones.log || { cat $(ECO_DIR)/patch/cones.log; exit 1; }
	head -1 $(ECO_DIR)/patch/cones.log

# Edit and route stages; the start database and its parasitics are the frozen layout's
eco-layout: $(ECO_LAYOUT_DIR)/$(ECO_FINAL_STAGE).odb

$(ECO_LAYOUT_DIR)/eco1_edit.odb: $(ECO_DIR)/patch/patch.json $(ECO_FROZEN_LAYOUT)/$(ECO_START_STAGE).odb \
		$(ECO_FROZEN_VIEWS)/$(LAYOUT_TOP)_slow.spef $(call stamp,flow/eco1_edit.tcl $(LAYOUT_HOOKS) $(ECO_HOOKS)) \
		$(LAYOUT_INPUT_STAMPS)
	@mkdir -p $(ECO_LAYOUT_DIR)/logs
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) ECO_PATCH=$(ECO_DIR)/patch/patch.tcl \
	  ECO_START_DB=$(ECO_FROZEN_LAYOUT)/$(ECO_START_STAGE).odb ECO_START_SPEF=$(ECO_FROZEN_VIEWS)/$(LAYOUT_TOP)_slow.spef \
	  $(LAYOUT_RUN) flow/eco1_edit.tcl > $(ECO_LAYOUT_DIR)/logs/eco1_edit.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/eco1_edit.log; exit 1; }
	grep -E '^(eco |clock_leaf|leaf net)' $(ECO_LAYOUT_DIR)/logs/eco1_edit.log

$(ECO_LAYOUT_DIR)/eco1_route.def: $(ECO_LAYOUT_DIR)/eco1_edit.odb \
		$(call stamp,flow/eco1_route.tcl $(LAYOUT_HOOKS)) $(LAYOUT_INPUT_STAMPS)
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(LAYOUT_RUN) flow/eco1_route.tcl > $(ECO_LAYOUT_DIR)/logs/eco1_route.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/eco1_route.log; exit 1; }
	grep -E '^(eco route|route try|antenna diode)' $(ECO_LAYOUT_DIR)/logs/eco1_route.log

$(ECO_LAYOUT_DIR)/eco1_spliced.def: $(ECO_LAYOUT_DIR)/eco1_route.def $(call stamp,flow/eco_splice.py)
	$(PYTHON) flow/eco_splice.py $(ECO_LAYOUT_DIR)/eco1_edit.def $< $(ECO_LAYOUT_DIR)/eco1_route.nets $@

$(ECO_LAYOUT_DIR)/$(ECO_FINAL_STAGE).odb: $(ECO_LAYOUT_DIR)/eco1_spliced.def \
		$(call stamp,flow/eco1_finish.tcl $(LAYOUT_HOOKS)) $(LAYOUT_INPUT_STAMPS)
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) $(LAYOUT_RUN) flow/eco1_finish.tcl > $(ECO_LAYOUT_DIR)/logs/eco1_finish.log 2>&1 \
	  || { tail -20 $(ECO_LAYOUT_DIR)/logs/eco1_finish.log; exit 1; }
	grep -E '^route end' $(ECO_LAYOUT_DIR)/logs/eco1_finish.log

# The final DEF, GDS and views of the ECO layout come from the frozen rules, pointed at the ECO's folders
ECO_LEVEL = LAYOUT_DIR=$(ECO_LAYOUT_DIR) LAYOUT_FINAL_STAGE=$(ECO_FINAL_STAGE) VIEWS_DIR=$(ECO_VIEWS_DIR) \
	CHECK_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics

eco-gds: $(ECO_LAYOUT_DIR)/$(ECO_FINAL_STAGE).odb
	$(MAKE) $(ECO_LEVEL) layout-gds

eco-views: eco-gds
	$(MAKE) $(ECO_LEVEL) views

# Testbench, mutants and coverage of the patched copies
eco-bench: eco-sources
	$(SIGNOFF) run $(ECO_CONFIG) --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/eco1_bench

# The whole sign-off of the ECO layout and the project's own checks on it
eco-signoff: eco-sources eco-views
	status=0; \
	$(SIGNOFF) run $(ECO_CONFIG) $(SIGNOFF_FLAGS) -j $(SIGNOFF_CORES) --out $(ECO_SIGNOFF_DIR) || status=1; \
	$(MAKE) eco-checks || status=1; \
	$(MAKE) eco-checks-clock || status=1; \
	exit $$status

eco-checks:
	CHECK_OUT=$(ECO_CHECK_DIR) CHECK_DESIGN=eco/kiowa_rgbir_eco1.json CHECK_NETLIST=$(ECO_VIEWS_DIR)/$(LAYOUT_TOP).v \
	  CHECK_DEF=$(ECO_LAYOUT_DIR)/$(LAYOUT_TOP).def CHECK_SPEF_DIR=$(ECO_SIGNOFF_DIR)/parasitics scripts/checks/run_all.sh

eco-checks-clock:
	@mkdir -p $(ECO_CHECK_DIR)
	LAYOUT_DIR=$(ECO_LAYOUT_DIR) CLOCK_REPORT_STAGE=$(ECO_FINAL_STAGE) CLOCK_REPORT_SINKS='u_csr.dropped_count*' \
	  CLOCK_REPORT_SPEF=$(ECO_SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef \
	  $(LAYOUT_RUN) scripts/clock_report.tcl > $(ECO_CHECK_DIR)/clock_report.log 2>&1; \
	  status=$$?; grep -E '^(parasitics|pix_clk|cfg_clk|FAIL)|clock report|stages to u_csr' $(ECO_CHECK_DIR)/clock_report.log; exit $$status
