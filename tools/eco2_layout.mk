# Not included by the Makefile since revision 3 is laid out anew (tools/rev3.mk); these rules run at commit
# 412abd2.
# Revision 3 (ECO 2) in metal alone: the cone against the compact derivative's final netlist, its mapping with
# gatesyn onto the spare kinds, the assignment to spares, and the rewire, route, splice and finish stages with
# laypnr on the derivative's routed database

ECO2_PATCH_DIR = $(ECO2_DIR)/patch
ECO2_MAP_DIR = $(ECO2_DIR)/map
ECO2_LAYOUT_DIR = $(ECO2_DIR)/layout
ECO2_START_STAGE ?= 11_finish
ECO2_FINAL_STAGE = eco2_finish
ECO2_SPARES = $(COMPACT_LAYOUT_DIR)/spares.txt
ECO2_START_DEF = $(COMPACT_LAYOUT_DIR)/$(LAYOUT_TOP).def
ECO2_CPUS ?= 8-11
ECO2_LEVEL = LAYOUT_DIR=$(ECO2_LAYOUT_DIR) LAYOUT_LEVEL_SETTINGS=flow/compact/settings.tcl
ECO2_LAYOUT_STAMPS = $(call stamp,flow/compact/settings.tcl $(LAYOUT_HOOKS)) $(LAYOUT_INPUT_STAMPS)

# The stages run beside the derivative's own layout, on CPUs of their own
$(ECO2_LAYOUT_DIR)/%: LAYOUT_CPUS = $(ECO2_CPUS)

.PHONY: eco2-patch eco2-map eco2-assign eco2-layout

# Cones of the changed register inputs against the derivative's final netlist, with the spares left out
eco2-patch: $(ECO2_PATCH_DIR)/patch.json

$(ECO2_PATCH_DIR)/patch.json: $(ECO2_SYNTH_DIR)/$(TOP).v $(COMPACT_VIEWS_DIR)/$(LAYOUT_TOP).v $(ECO2_START_DEF) \
		$(call stamp,flow/eco_cones.py)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco_cones.py --layout $(COMPACT_VIEWS_DIR)/$(LAYOUT_TOP).v --synth $(ECO2_SYNTH_DIR)/$(TOP).v \
	  --liberty $(KIT_LIBS) --prefix eco2_ --spares 'spare_*' --rectify --substitute --rare 8 --equivalents --frozen-def $(ECO2_START_DEF) \
	  --out $@ \
	  > $(ECO2_PATCH_DIR)/cones.log || { cat $(ECO2_PATCH_DIR)/cones.log; exit 1; }
	head -1 $(ECO2_PATCH_DIR)/cones.log

# The cone's gates as a module, mapped onto the spare kinds with their areas weighted by scarcity
eco2-map: $(ECO2_MAP_DIR)/cone_mapped.v

$(ECO2_MAP_DIR)/cone.v: $(ECO2_PATCH_DIR)/patch.json $(ECO2_SPARES) $(call stamp,flow/eco2_module.py)
	@mkdir -p $(@D)
	$(PYTHON) flow/eco2_module.py $< --liberty $(KIT_LIBS) --verilog $@ --ports $(ECO2_MAP_DIR)/ports.json \
	  --spares $(ECO2_SPARES) --weighted $(ECO2_MAP_DIR)/weighted.lib --kinds $(ECO2_MAP_DIR)/kinds.txt

$(ECO2_MAP_DIR)/cone_mapped.v: $(ECO2_MAP_DIR)/cone.v $(KIT_DIR)/kit.json $(call stamp,tools/eco2_map.tcl)
	$(GATESYN) --run-record $(ECO2_MAP_DIR)/run.json tools/eco2_map.tcl out $(ECO2_MAP_DIR) kit $(KIT_DIR) \
	  module $< liberty $(ECO2_MAP_DIR)/weighted.lib cells "$$(cat $(ECO2_MAP_DIR)/kinds.txt)" \
	  > $(ECO2_MAP_DIR)/map.log 2>&1 || { tail -20 $(ECO2_MAP_DIR)/map.log; exit 1; }
	grep sky130 $(ECO2_MAP_DIR)/cell_usage.rpt

# Spares by distance, flops first, on the start database's placement
eco2-assign: $(ECO2_MAP_DIR)/assign.tcl

$(ECO2_MAP_DIR)/assign.tcl: $(ECO2_MAP_DIR)/cone_mapped.v $(ECO2_START_DEF) $(call stamp,flow/eco2_assign.py)
	$(PYTHON) flow/eco2_assign.py $(ECO2_PATCH_DIR)/patch.json $(ECO2_MAP_DIR)/ports.json $< $(ECO2_SPARES) \
	  $(ECO2_START_DEF) --lef $(KIT_DIR)/lef/sky130_fd_sc_hd.lef --liberty $(KIT_LIBS) --out $@ \
	  --report $(ECO2_MAP_DIR)/assign.rpt

# Rewire, estimate, route, splice and finish, then the nets whose wiring changed against the start DEF
eco2-layout: $(ECO2_LAYOUT_DIR)/$(ECO2_FINAL_STAGE).count.rpt

$(ECO2_LAYOUT_DIR)/eco2_rewire.odb: $(ECO2_MAP_DIR)/assign.tcl $(COMPACT_LAYOUT_DIR)/$(ECO2_START_STAGE).odb \
		$(call stamp,flow/eco2_rewire.tcl) $(ECO2_LAYOUT_STAMPS)
	@mkdir -p $(ECO2_LAYOUT_DIR)/logs
	$(ECO2_LEVEL) ECO2_START_DB=$(COMPACT_LAYOUT_DIR)/$(ECO2_START_STAGE).odb ECO2_ASSIGN=$(ECO2_MAP_DIR)/assign.tcl \
	  $(LAYOUT_RUN) flow/eco2_rewire.tcl > $(ECO2_LAYOUT_DIR)/logs/eco2_rewire.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT_DIR)/logs/eco2_rewire.log; exit 1; }
	grep -E '^eco2 ' $(ECO2_LAYOUT_DIR)/logs/eco2_rewire.log

# Slack and slew of the rewired database on wires estimated from placement, before the route
$(ECO2_LAYOUT_DIR)/eco2_estimate.slew.rpt: $(ECO2_LAYOUT_DIR)/eco2_rewire.odb $(call stamp,flow/eco2_estimate.tcl) \
		$(ECO2_LAYOUT_STAMPS)
	$(ECO2_LEVEL) $(LAYOUT_RUN) flow/eco2_estimate.tcl > $(ECO2_LAYOUT_DIR)/logs/eco2_estimate.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT_DIR)/logs/eco2_estimate.log; exit 1; }
	grep -E '^eco2 estimate' $(ECO2_LAYOUT_DIR)/logs/eco2_estimate.log

$(ECO2_LAYOUT_DIR)/eco2_route.def: $(ECO2_LAYOUT_DIR)/eco2_rewire.odb $(ECO2_LAYOUT_DIR)/eco2_estimate.slew.rpt \
		$(call stamp,flow/eco2_route.tcl $(ECO_HOOKS)) $(ECO2_LAYOUT_STAMPS)
	$(ECO2_LEVEL) $(LAYOUT_RUN) flow/eco2_route.tcl > $(ECO2_LAYOUT_DIR)/logs/eco2_route.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT_DIR)/logs/eco2_route.log; exit 1; }
	grep -E '^eco2 route' $(ECO2_LAYOUT_DIR)/logs/eco2_route.log

$(ECO2_LAYOUT_DIR)/eco2_spliced.def: $(ECO2_LAYOUT_DIR)/eco2_route.def $(call stamp,flow/eco_splice.py)
	$(PYTHON) flow/eco_splice.py $(ECO2_LAYOUT_DIR)/eco2_rewire.def $< $(ECO2_LAYOUT_DIR)/eco2_route.nets $@

$(ECO2_LAYOUT_DIR)/$(ECO2_FINAL_STAGE).odb: $(ECO2_LAYOUT_DIR)/eco2_spliced.def $(call stamp,flow/eco2_finish.tcl) \
		$(ECO2_LAYOUT_STAMPS)
	$(ECO2_LEVEL) $(LAYOUT_RUN) flow/eco2_finish.tcl > $(ECO2_LAYOUT_DIR)/logs/eco2_finish.log 2>&1 \
	  || { tail -20 $(ECO2_LAYOUT_DIR)/logs/eco2_finish.log; exit 1; }
	grep -E '^route end' $(ECO2_LAYOUT_DIR)/logs/eco2_finish.log

$(ECO2_LAYOUT_DIR)/$(ECO2_FINAL_STAGE).count.rpt: $(ECO2_LAYOUT_DIR)/$(ECO2_FINAL_STAGE).odb $(ECO2_START_DEF) \
		$(call stamp,flow/eco2_count.py)
	$(PYTHON) flow/eco2_count.py $(ECO2_START_DEF) $(ECO2_LAYOUT_DIR)/$(ECO2_FINAL_STAGE).def \
	  $(ECO2_LAYOUT_DIR)/eco2_rewire.nets --lef $(KIT_DIR)/lef/sky130_fd_sc_hd__nom.tlef --frozen via3 met4 via4 met5 \
	  --report $@.new
	mv $@.new $@
