# Layout of kiowa_rgbir through placement and the trial clock tree, with laypnr

LAYPNR ?= laypnr
OPENROAD ?= openroad
LAYOUT_DIR ?= build/layout
LAYOUT_NETLIST ?= build/synth/kiowa_rgbir.v
LAYOUT_SDC ?= constraints/func.sdc
LAYOUT_KIT ?= build/kit
LAYOUT_CPUS ?= 0-3
LAYOUT_THREADS ?= 4

# A derived level names its own settings file, read after flow/settings.tcl, and folders whose stage scripts
# take the place of those of the same name under flow/, the first folder that holds one winning. The frozen level
# names neither. LAYOUT_EXTRA_INPUTS are further files that the level's settings read, stamped with them.
LAYOUT_LEVEL_SETTINGS ?=
LAYOUT_LEVEL_SCRIPTS ?=
LAYOUT_EXTRA_INPUTS ?=
stage_script = $(firstword $(foreach folder,$(LAYOUT_LEVEL_SCRIPTS),$(wildcard $(folder)/$(1).tcl)) flow/$(1).tcl)

# Stages read the previous stage's database; settings come from flow/settings.tcl and these
export LAYOUT_DIR LAYOUT_NETLIST LAYOUT_SDC LAYOUT_KIT LAYOUT_LEVEL_SETTINGS
LAYOUT_RUN = taskset -c $(LAYOUT_CPUS) $(LAYPNR) -exit
LAYOUT_INPUTS := flow/settings.tcl $(LAYOUT_LEVEL_SETTINGS) $(LAYOUT_EXTRA_INPUTS) $(LAYOUT_SDC) $(wildcard constraints/*.tcl)
LAYOUT_INPUT_STAMPS := $(call stamp,$(LAYOUT_INPUTS))

.PHONY: layout layout-place layout-check layout-clock layout-picture layout-clean

layout: layout-place layout-clock layout-picture

# Through detailed placement, held to the floorplan and scan targets
layout-place: layout-check

layout-check: $(LAYOUT_DIR)/6_detail_place.odb
	$(LAYOUT_RUN) scripts/check_floorplan.tcl > $(LAYOUT_DIR)/logs/check_floorplan.log 2>&1; \
		status=$$?; grep -E '^(PASS|FAIL|     )|floorplan check' $(LAYOUT_DIR)/logs/check_floorplan.log; exit $$status

# Trial tree, held to the insertion and skew limits
layout-clock: $(LAYOUT_DIR)/7_trial_cts.odb
	$(LAYOUT_RUN) scripts/clock_report.tcl > $(LAYOUT_DIR)/logs/clock_report.log 2>&1; \
		status=$$?; grep -E '^(pix_clk|cfg_clk|FAIL|  )|clock report' $(LAYOUT_DIR)/logs/clock_report.log; exit $$status

# The picture draws with the GUI of the open tool, from DEF
layout-picture: $(LAYOUT_DIR)/7_trial_cts.png

$(LAYOUT_DIR)/7_trial_cts.png: $(LAYOUT_DIR)/7_trial_cts.odb $(call stamp,flow/picture.tcl)
	QT_QPA_PLATFORM=offscreen taskset -c $(LAYOUT_CPUS) $(OPENROAD) -threads $(LAYOUT_THREADS) -exit \
		flow/picture.tcl > $(LAYOUT_DIR)/logs/picture.log 2>&1

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_NETLIST)
$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/1_floorplan.odb
$(LAYOUT_DIR)/3_scan_swap.odb: $(LAYOUT_DIR)/2_pdn.odb
$(LAYOUT_DIR)/4_place.odb: $(LAYOUT_DIR)/3_scan_swap.odb
$(LAYOUT_DIR)/5_scan_stitch.odb: $(LAYOUT_DIR)/4_place.odb
$(LAYOUT_DIR)/6_detail_place.odb: $(LAYOUT_DIR)/5_scan_stitch.odb
$(LAYOUT_DIR)/7_trial_cts.odb: $(LAYOUT_DIR)/6_detail_place.odb

.SECONDEXPANSION:
$(LAYOUT_DIR)/%.odb: $$(call stamp,$$(call stage_script,$$*)) $(LAYOUT_INPUT_STAMPS)
	@mkdir -p $(LAYOUT_DIR)/logs
	$(LAYOUT_RUN) $(call stage_script,$*) > $(LAYOUT_DIR)/logs/$*.log 2>&1 || (tail -20 $(LAYOUT_DIR)/logs/$*.log; exit 1)
	@grep -E 'worst slack|tns|scan flops|chain [0-9]|clock gates|^(die|synthesized|strips|channels)' \
		$(LAYOUT_DIR)/logs/$*.log || true

layout-clean:
	rm -rf $(LAYOUT_DIR)

# ---------------------------------------------------------------------------------------------------------
# Final clock tree, routing, the final DEF and GDS, and the hand-off views

KLAYOUT ?= klayout
LAYOUT_TECH ?= $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
LAYOUT_PDK_REF ?= $(PDK_ROOT)/sky130A/libs.ref
LAYOUT_FINAL_STAGE ?= 11_finish
LAYOUT_TOP ?= kiowa_rgbir
VIEWS_DIR ?= build/views
LAYOUT_HOOKS ?= tools/layout_hooks.tcl
export VIEWS_DIR LAYOUT_HOOKS

LAYOUT_LEFS = $(LAYOUT_KIT)/lef/sky130_fd_sc_hd__nom.tlef $(LAYOUT_KIT)/lef/sky130_fd_sc_hd.lef \
              $(LAYOUT_KIT)/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef
LAYOUT_CELL_GDS = $(LAYOUT_PDK_REF)/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds \
                  $(LAYOUT_PDK_REF)/sky130_sram_macros/gds/sky130_sram_2kbyte_1rw1r_32x512_8.gds
FINAL_DEF = $(LAYOUT_DIR)/$(LAYOUT_TOP).def
FINAL_GDS = $(LAYOUT_DIR)/$(LAYOUT_TOP).gds
VIEW_CORNERS = slow typical fast
VIEW_MODES = func shift

.PHONY: layout-route layout-final layout-gds layout-eco views

layout-route: $(LAYOUT_DIR)/11_finish.odb
layout-final: $(FINAL_DEF)
layout-gds: $(FINAL_GDS)
layout-eco: $(LAYOUT_DIR)/12_eco.odb

$(LAYOUT_DIR)/8_cts.odb: $(LAYOUT_DIR)/7_trial_cts.odb $(call stamp,$(LAYOUT_HOOKS))
$(LAYOUT_DIR)/9_global_route.odb: $(LAYOUT_DIR)/8_cts.odb $(call stamp,$(LAYOUT_HOOKS))
$(LAYOUT_DIR)/10_detail_route.odb: $(LAYOUT_DIR)/9_global_route.odb $(call stamp,$(LAYOUT_HOOKS))
$(LAYOUT_DIR)/11_finish.odb: $(LAYOUT_DIR)/11_widened.def
$(LAYOUT_DIR)/12_eco.odb: $(LAYOUT_DIR)/11_finish.odb $(call stamp,$(LAYOUT_HOOKS))

# Three passes over the clock nets above the leaves, each drawing at full width what the router narrowed,
# then the nets still below met4 routed again with diodes in place of the router's antenna cure
WIDEN_PASSES = 1 2 3
$(LAYOUT_DIR)/11_widened.def: $(LAYOUT_DIR)/10_detail_route.odb \
		$(call stamp,flow/11_widen.tcl flow/widen_trunk.py flow/11_clock_layers.tcl $(LAYOUT_HOOKS)) \
		$(LAYOUT_INPUT_STAMPS)
	cp $(LAYOUT_DIR)/10_detail_route.def $(LAYOUT_DIR)/11_widen_0.def
	for pass in $(WIDEN_PASSES); do \
	  WIDEN_PASS=$$pass $(LAYOUT_RUN) flow/11_widen.tcl > $(LAYOUT_DIR)/logs/11_widen_$$pass.log 2>&1 \
	    || { tail -20 $(LAYOUT_DIR)/logs/11_widen_$$pass.log; exit 1; }; \
	  grep '^widened' $(LAYOUT_DIR)/logs/11_widen_$$pass.log; \
	done
	WIDEN_LAST_PASS=$(lastword $(WIDEN_PASSES)) $(LAYOUT_RUN) flow/11_clock_layers.tcl \
	  > $(LAYOUT_DIR)/logs/11_clock_layers.log 2>&1 || { tail -20 $(LAYOUT_DIR)/logs/11_clock_layers.log; exit 1; }
	grep -E '^(tapered|routed again|route try|antenna diode|route end)' $(LAYOUT_DIR)/logs/11_clock_layers.log
	cp $(LAYOUT_DIR)/11_clock_layers.def $@

# The last stage's DEF is the final layout; with LAYOUT_FINAL_STAGE=12_eco, the ECO's
$(FINAL_DEF): $(LAYOUT_DIR)/$(LAYOUT_FINAL_STAGE).odb
	cp $(LAYOUT_DIR)/$(LAYOUT_FINAL_STAGE).def $@

$(FINAL_GDS): $(FINAL_DEF) $(call stamp,flow/gds.py)
	taskset -c $(LAYOUT_CPUS) $(KLAYOUT) -zz -r flow/gds.py -rd def_file=$< -rd gds_file=$@ -rd tech_file=$(LAYOUT_TECH) \
		-rd lef_files="$(LAYOUT_LEFS)" -rd cell_gds="$(LAYOUT_CELL_GDS)" > $(LAYOUT_DIR)/logs/gds.log 2>&1 \
		|| (tail -20 $(LAYOUT_DIR)/logs/gds.log; exit 1)
	@grep '^gds:' $(LAYOUT_DIR)/logs/gds.log

# Hand-off views, each Liberty and SPEF in a session of one corner, from constraints without the
# driving cells, which a timing model would count into every arc
VIEW_FILES = $(VIEWS_DIR)/$(LAYOUT_TOP).gds $(VIEWS_DIR)/$(LAYOUT_TOP).lef $(VIEWS_DIR)/$(LAYOUT_TOP).v \
	$(VIEWS_DIR)/$(LAYOUT_TOP)_pg.v \
	$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(LAYOUT_TOP)_$(mode).sdc) \
	$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(LAYOUT_TOP)_$(corner).lib $(VIEWS_DIR)/$(LAYOUT_TOP)_$(corner).spef)

views: $(VIEW_FILES)

$(VIEWS_DIR)/constraints/func.sdc: $(call stamp,$(LAYOUT_SDC) $(wildcard constraints/*.sdc constraints/*.tcl constraints/*/*.sdc constraints/*/*.tcl))
	@mkdir -p $(VIEWS_DIR)/constraints $(VIEWS_DIR)/logs
	for file in constraints/*.sdc constraints/*.tcl constraints/*/*.sdc constraints/*/*.tcl; do \
		mkdir -p $(VIEWS_DIR)/$$(dirname $$file); \
		sed '/set_driving_cell/d' $$file > $(VIEWS_DIR)/$$file; \
	done

$(VIEWS_DIR)/$(LAYOUT_TOP).gds: $(FINAL_GDS)
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/$(LAYOUT_TOP).lef $(VIEWS_DIR)/$(LAYOUT_TOP).v $(VIEWS_DIR)/$(LAYOUT_TOP)_pg.v &: \
		$(LAYOUT_DIR)/$(LAYOUT_FINAL_STAGE).odb $(call stamp,flow/views_block.tcl)
	@mkdir -p $(VIEWS_DIR)/logs
	LAYOUT_FINAL_STAGE=$(LAYOUT_FINAL_STAGE) $(LAYOUT_RUN) flow/views_block.tcl > $(VIEWS_DIR)/logs/block.log 2>&1 \
		|| (tail -20 $(VIEWS_DIR)/logs/block.log; exit 1)

$(VIEWS_DIR)/$(LAYOUT_TOP)_%.sdc: $(LAYOUT_DIR)/$(LAYOUT_FINAL_STAGE).odb $(call stamp,flow/views_mode.tcl) \
		$(LAYOUT_INPUT_STAMPS)
	@mkdir -p $(VIEWS_DIR)/logs
	LAYOUT_FINAL_STAGE=$(LAYOUT_FINAL_STAGE) VIEW_MODE=$* $(LAYOUT_RUN) flow/views_mode.tcl \
		> $(VIEWS_DIR)/logs/$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/$*.log; exit 1)

$(VIEWS_DIR)/$(LAYOUT_TOP)_%.lib $(VIEWS_DIR)/$(LAYOUT_TOP)_%.spef &: $(LAYOUT_DIR)/$(LAYOUT_FINAL_STAGE).odb \
		$(call stamp,flow/views_corner.tcl) $(VIEWS_DIR)/constraints/func.sdc
	LAYOUT_FINAL_STAGE=$(LAYOUT_FINAL_STAGE) VIEW_CORNER=$* $(LAYOUT_RUN) flow/views_corner.tcl \
		> $(VIEWS_DIR)/logs/$*.log 2>&1 || (tail -20 $(VIEWS_DIR)/logs/$*.log; exit 1)
