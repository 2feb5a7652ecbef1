# Metal-only change of release 2.2 on release 2.1's final database

# Folders and inputs
# The sources and the synthesis come from source.mk and the Makefile (ECO2_DIR, ECO2_SRC, eco2-synth). Release
# 2.1's build folder (ECO2_BASE) is only read.
ECO2_MAPPING = eco/eco2/mapping.tsv
ECO2_NEW_PREFIX = eco2_
ECO2_TOP_LAYER = M5

# The changed nets are routed on M2 and M3 alone, so that no via of theirs lands on M4 or M5 under
# a net that runs on the frozen layers and makes the router move it
ECO2_ROUTE_TOP_LAYER = M3

# A changed net with wires above ECO2_TOP_LAYER fails the edit; reroute routes it anew on the lower layers for a
# trial, which breaks the frozen layers of sign-off
ECO2_UPPER_WIRES ?= fail

# Layout runs log into the change's folder, with release 2.1's settings and cells
ECO2_LAYOUT = FLOW_SETTINGS=$(BASE_SETTINGS) DONT_USE_LAYOUT="$(GATED_DONT_USE_LAYOUT)" \
	$(LAYOUT:$(BUILD_DIR)/logs/%=$(ECO2_DIR)/logs/%)
ECO2_COMMON = $(filter-out $(FLOW_SETTINGS),$(FLOW_COMMON)) $(BASE_SETTINGS)
ECO2_SETTINGS = $(TOOL_VERSIONS) $(DESIGN_TOP) $(GATED_DONT_USE_LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(MACRO_LEFS)

.PHONY: eco2-edit eco2-route eco2-finish eco2-final eco2-timing eco2-equivalence eco2-views eco2-views-commit

# Release 2.1's final database, which the stages read, is built first by its own make
eco2-edit: base-finish
	@$(MAKE) --no-print-directory $(ECO2_DIR)/edited.odb

eco2-route: base-finish
	@$(MAKE) --no-print-directory $(ECO2_DIR)/routed.odb

eco2-finish: base-finish
	@$(MAKE) --no-print-directory $(ECO2_DIR)/final.odb

eco2-final: base-final
	@$(MAKE) --no-print-directory $(ECO2_DIR)/final.gds

eco2-timing: eco2-final
	@$(MAKE) --no-print-directory $(ECO2_DIR)/timing.rpt
eco2-equivalence: eco2-synth eco2-finish
	@$(MAKE) --no-print-directory $(ECO2_DIR)/equivalence.pass

# The stages are left out of the views submake (FLOW_STAGES = no), which takes the final database as it stands
ifeq ($(FLOW_STAGES)$(filter $(ECO2_DIR),$(BUILD_DIR)),yes)

# Edit: each row of the mapping joins one pin to one net, and the changed nets lose their wires
$(ECO2_DIR)/edited.key: $(ECO2_BASE)/final.odb FORCE
	$(call content_key,$< $(ECO2_MAPPING) $(ECO2_COMMON) $(ECO_HOOKS) flow/eco2_metal.tcl flow/eco2_wires.tcl,$(ECO2_SETTINGS) $(ECO2_NEW_PREFIX) $(ECO2_TOP_LAYER) $(ECO2_ROUTE_TOP_LAYER) $(ECO2_UPPER_WIRES))

$(ECO2_DIR)/edited.odb $(ECO2_DIR)/changed_nets.txt: $(ECO2_DIR)/edited.key
	@rm -f $(ECO2_DIR)/edited.odb $(ECO2_DIR)/changed_nets.txt
	time BUILD_DIR=$(ECO2_BASE) ECO_DIR=$(ECO2_DIR) ECO_MAPPING=$(ECO2_MAPPING) ECO_NEW_PREFIX=$(ECO2_NEW_PREFIX) \
		ECO_TOP_LAYER=$(ECO2_TOP_LAYER) ECO_ROUTE_TOP_LAYER=$(ECO2_ROUTE_TOP_LAYER) ECO_UPPER_WIRES=$(ECO2_UPPER_WIRES) \
		ECO_HOOKS=$(ECO_HOOKS) \
		$(ECO2_LAYOUT) flow/eco2_metal.tcl

# Detailed routing of the changed nets, held to the layers up to ECO2_TOP_LAYER
$(ECO2_DIR)/routed.key: $(ECO2_DIR)/edited.odb FORCE
	$(call content_key,$< $(ECO2_DIR)/changed_nets.txt $(ECO2_COMMON) flow/eco2_route.tcl flow/eco2_wires.tcl,$(ECO2_SETTINGS) $(ECO2_TOP_LAYER))

$(ECO2_DIR)/routed.odb $(ECO2_DIR)/rerouted_nets.txt: $(ECO2_DIR)/routed.key
	@rm -f $(ECO2_DIR)/routed.odb $(ECO2_DIR)/rerouted_nets.txt
	time BUILD_DIR=$(ECO2_DIR) ECO_TOP_LAYER=$(ECO2_TOP_LAYER) $(ECO2_LAYOUT) flow/eco2_route.tcl

# Final database, DEF and netlist by the finishing script, which checks fill and taps against 2.1's placed DEF
$(ECO2_DIR)/final.key: $(ECO2_DIR)/routed.odb FORCE
	$(call content_key,$< $(ECO2_BASE)/placed.def $(ECO2_COMMON) flow/finish.tcl,$(ECO2_SETTINGS))

$(ECO2_DIR)/final.odb: $(ECO2_DIR)/final.key
	cp $(ECO2_BASE)/placed.def $(ECO2_DIR)/placed.def
	time BUILD_DIR=$(ECO2_DIR) FINISH_FROM=routed $(ECO2_LAYOUT) flow/finish.tcl

$(ECO2_DIR)/final.def $(ECO2_DIR)/final.v: $(ECO2_DIR)/final.odb
	@test -f $@

$(ECO2_DIR)/final.gds: $(ECO2_DIR)/final.def flow/stream_gds.py
	time $(KLAYOUT) -zz -rd def_file=$< -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS)" \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd top=$(DESIGN_TOP) -r flow/stream_gds.py 2>&1 | tee $(ECO2_DIR)/logs/gds.log

# Worst slack before and after in each mode at both corners, the new paths, and the figures of the change
ECO2_TIMING_RUNS = $(foreach side,before after,$(foreach mode,func shift,$(ECO2_DIR)/timing/$(side)_$(mode).txt))
ECO2_PATH_RUNS = $(foreach mode,func shift,$(ECO2_DIR)/timing/paths_$(mode).txt)

$(ECO2_DIR)/timing.key: $(ECO2_DIR)/final.odb FORCE
	$(call content_key,$< $(ECO2_BASE)/final.odb $(ECO2_DIR)/final.def $(ECO2_BASE)/final.def $(ECO2_DIR)/joins.tsv flow/eco_timing.tcl flow/eco2_paths.tcl scripts/eco_figures.py $(ECO2_COMMON),$(ECO2_SETTINGS))

$(ECO2_DIR)/timing/before_%.txt: $(ECO2_DIR)/timing.key
	@mkdir -p $(@D)
	time BUILD_DIR=$(ECO2_BASE) LAYOUT_SDC=constraints/$*.sdc TIMING_LABEL=before TIMING_REPORT=$@ \
		$(ECO2_LAYOUT) flow/eco_timing.tcl

$(ECO2_DIR)/timing/after_%.txt: $(ECO2_DIR)/timing.key
	@mkdir -p $(@D)
	time BUILD_DIR=$(ECO2_DIR) LAYOUT_SDC=constraints/$*.sdc TIMING_LABEL=after TIMING_REPORT=$@ \
		$(ECO2_LAYOUT) flow/eco_timing.tcl

$(ECO2_DIR)/timing/paths_%.txt: $(ECO2_DIR)/timing.key
	@mkdir -p $(@D)
	time BUILD_DIR=$(ECO2_DIR) LAYOUT_SDC=constraints/$*.sdc ECO_JOINS=$(ECO2_DIR)/joins.tsv TIMING_REPORT=$@ \
		$(ECO2_LAYOUT) flow/eco2_paths.tcl

$(ECO2_DIR)/timing.rpt: $(ECO2_TIMING_RUNS) $(ECO2_PATH_RUNS)
	{ echo "side mode corner setup_ps hold_ps"; cat $(ECO2_TIMING_RUNS); } | column -t > $@.new
	{ echo; echo "New paths, setup at the slow corner and hold at the fast one"; \
		{ echo "mode pin net setup_ps setup_end hold_ps hold_end"; cat $(ECO2_PATH_RUNS); } | column -t; echo; } >> $@.new
	python3 scripts/eco_figures.py $(ECO2_BASE)/final.def $(ECO2_DIR)/final.def >> $@.new
	mv $@.new $@
	@cat $@

# Equivalence of the finished netlist with the synthesis of the 2.2 source, in the real folder with its inputs one
# below
$(ECO2_DIR)/equivalence.key: $(ECO2_DIR)/final.v FORCE
	$(call content_key,$(ECO2_DIR)/final.v $(ECO2_DIR)/synth.v scripts/drop_ports.py,$(TOOL_VERSIONS))

$(ECO2_DIR)/equivalence.pass: $(ECO2_DIR)/equivalence.key
	@rm -f $@
	rm -rf $(ECO2_DIR)/equivalence && mkdir -p $(ECO2_DIR)/equivalence/inputs
	python3 scripts/drop_ports.py $(ECO2_DIR)/synth.v $(ECO2_DIR)/equivalence/inputs/golden.v scan_out
	python3 scripts/drop_ports.py $(ECO2_DIR)/final.v $(ECO2_DIR)/equivalence/inputs/final.v scan_out
	time $(call eco_equivalence,"$$(realpath $(ECO2_DIR))/equivalence") 2>&1 | tee $(ECO2_DIR)/logs/equivalence.log
	touch $@

endif

# Hand-off views, picture and spare list of the change's database, which the submake takes as it stands
eco2-views: eco2-final eco2-source
	$(ECO2_SUBMAKE) FLOW_STAGES=no SPARE_USAGE=yes views picture

eco2-views-commit: eco2-views
	$(ECO2_SUBMAKE) FLOW_STAGES=no SPARE_USAGE=yes views-commit
	cp $(ECO2_DIR)/layout.png doc/layout_eco2.png
