# Functional ECO 1 on the routed 1.0 database

# Folders and inputs
# The sources come from source.mk (ECO1_DIR, ECO1_SRC, ECO1_RTL_PATCH, eco1-source). The 1.0 build folder
# is only read.
ECO1_BASE ?= $(BUILD_DIR)
ECO1_DESIGN = eco/eco1/design.json
ECO1_PREFIX = eco1

# Sources of the patched copy, from the released design's lists
ECO1_RTL_FILES = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_FILES))
ECO1_RTL_INCLUDES = $(patsubst rtl%,$(ECO1_SRC)/rtl%,$(RTL_INCLUDES))
ECO1_RTL_HEADERS = $(patsubst rtl/%,$(ECO1_SRC)/rtl/%,$(RTL_HEADERS))

# Layout runs log into the ECO folder
ECO1_LAYOUT = $(LAYOUT:$(BUILD_DIR)/logs/%=$(ECO1_DIR)/logs/%)

.PHONY: eco1-design eco1-synth eco1-patch eco1-edit eco1-route eco1-hold eco1-margin eco1-final eco1-timing eco1-equivalence

eco1-synth: $(ECO1_DIR)/synth.v
eco1-patch: $(ECO1_DIR)/patch.json
eco1-edit: $(ECO1_DIR)/edited.odb
eco1-route: $(ECO1_DIR)/routed.odb
eco1-hold: $(ECO1_DIR)/eco.odb
eco1-margin: $(ECO1_DIR)/margin.odb
eco1-final: $(ECO1_DIR)/final.gds
eco1-timing: $(ECO1_DIR)/timing.rpt
eco1-equivalence: $(ECO1_DIR)/equivalence.pass

# Source lists of the patched design's description, renewed from design.json
eco1-design:
	python3 scripts/eco_design.py --write $(DESIGN_JSON) $(ECO1_SRC) $(ECO1_DESIGN)

# Synthesis of the patched copy, with the script and settings of 1.0
$(ECO1_DIR)/synth.key: $(ECO1_DIR)/source.stamp FORCE
	@python3 scripts/eco_design.py $(DESIGN_JSON) $(ECO1_SRC) $(ECO1_DESIGN)
	$(call content_key,$(ECO1_RTL_FILES) $(ECO1_RTL_HEADERS) tools/synth.tcl $(SDC_FILES),$(TOOL_VERSIONS) $(DESIGN_TOP) $(RTL_DEFINES) $(DONT_USE) $(SLOW_LIBS) $(MACRO_LIBS))

$(ECO1_DIR)/synth.v: $(ECO1_DIR)/synth.key
	@mkdir -p $(ECO1_DIR)/synth
	time RTL_FILES="$(ECO1_RTL_FILES)" RTL_INCLUDES="$(ECO1_RTL_INCLUDES)" SYNTH_DIR=$(ECO1_DIR)/synth \
		SYNTH_NETLIST=$@ $(SYNTHESIZE) 2>&1 | tee $(ECO1_DIR)/logs/synth.log

# Patch: cones of the changed endpoints, from the two synthesized netlists
$(ECO1_DIR)/patch.key: $(ECO1_DIR)/synth.v $(ECO1_BASE)/synth.v $(ECO1_BASE)/final.v FORCE
	$(call content_key,$(ECO1_DIR)/synth.v $(ECO1_BASE)/synth.v $(ECO1_BASE)/final.v $(ECO1_RTL_PATCH) scripts/eco_patch.py,$(ECO1_PREFIX) $(SOLVER) $(SLOW_LIBS) $(MACRO_LIBS))

$(ECO1_DIR)/patch.json $(ECO1_DIR)/patch.tcl: $(ECO1_DIR)/patch.key
	time python3 scripts/eco_patch.py --before $(ECO1_BASE)/synth.v --after $(ECO1_DIR)/synth.v \
		--rtl-before rtl --rtl-after $(ECO1_SRC)/rtl \
		--routed $(ECO1_BASE)/final.v --lib $(SLOW_LIBS) --macro-lib $(MACRO_LIBS) --prefix $(ECO1_PREFIX) --solver "$(SOLVER)" \
		--json $(ECO1_DIR)/patch.json --tcl $(ECO1_DIR)/patch.tcl 2>&1 | tee $(ECO1_DIR)/logs/patch.log

# Edit of the routed database: new cells and flops, reconnected endpoints, swept logic, scan, clocks, repair
$(ECO1_DIR)/edited.key: $(ECO1_DIR)/patch.json $(ECO1_BASE)/final.odb FORCE
	$(call content_key,$(ECO1_DIR)/patch.tcl $(ECO1_BASE)/final.odb $(ECO1_BASE)/scan_chains.txt $(FLOW_COMMON) flow/eco_edit.tcl,$(LAYOUT_SETTINGS))

$(ECO1_DIR)/edited.odb $(ECO1_DIR)/scan_chains.txt: $(ECO1_DIR)/edited.key
	time ECO_DIR=$(ECO1_DIR) ECO_BASE=$(ECO1_BASE) $(ECO1_LAYOUT) flow/eco_edit.tcl

# Detailed routing of the touched nets
$(ECO1_DIR)/routed.key: $(ECO1_DIR)/edited.odb FORCE
	$(call content_key,$< $(FLOW_COMMON) flow/eco_route.tcl,$(LAYOUT_SETTINGS))

$(ECO1_DIR)/routed.odb: $(ECO1_DIR)/routed.key
	time BUILD_DIR=$(ECO1_DIR) $(ECO1_LAYOUT) flow/eco_route.tcl

# Hold repair of the change's paths on the extracted wires, by the change script of 1.0 with its own edits
# Sign-off read the new paths up to 7 ps below the layout's extraction, so the margin is twice that of 1.0.
ECO1_HOLD_MARGIN = 20

$(ECO1_DIR)/eco.key: $(ECO1_DIR)/routed.odb FORCE
	$(call content_key,$< $(ECO1_DIR)/touched_nets.txt eco/eco1/hold.tcl $(FLOW_COMMON) flow/eco.tcl,$(LAYOUT_SETTINGS) $(ECO1_HOLD_MARGIN))

$(ECO1_DIR)/eco.odb: $(ECO1_DIR)/eco.key
	time BUILD_DIR=$(ECO1_DIR) ECO_EDITS=eco/eco1/hold.tcl ECO_HOLD_MARGIN=$(ECO1_HOLD_MARGIN) $(ECO1_LAYOUT) flow/eco.tcl

# Margins of 1.0 on the paths that the change perturbed: threshold swaps for setup in each mode against the
# budget of the 1.0 database, then hold repair on every net and routing of the new cells.
# The swaps leave out the slow corner of functional mode. There the layout reads the change's own record engine
# paths 5 ps below the worst of 1.0, where sign-off reads them above it.
# The hold margin is the layout's fast-corner slack (12.595 ps) of the path that sign-off rates as the worst of 1.0.
ECO1_SWAP_FUNC_CORNERS = fast
ECO1_SWAP_SHIFT_CORNERS = slow fast
ECO1_MARGIN_HOLD = 12.6

$(ECO1_DIR)/margin.key: $(ECO1_DIR)/eco.odb $(ECO1_BASE)/final.odb FORCE
	$(call content_key,$< $(ECO1_BASE)/final.odb $(FLOW_COMMON) flow/eco_budget.tcl flow/eco_swap.tcl flow/eco_margin.tcl,$(LAYOUT_SETTINGS) $(ECO1_SWAP_FUNC_CORNERS) / $(ECO1_SWAP_SHIFT_CORNERS) $(ECO1_MARGIN_HOLD))

$(ECO1_DIR)/budget_%.txt: $(ECO1_DIR)/margin.key
	time BUILD_DIR=$(ECO1_BASE) LAYOUT_SDC=constraints/$*.sdc ECO_BUDGET=$@ $(ECO1_LAYOUT) flow/eco_budget.tcl

$(ECO1_DIR)/swap_func.odb: $(ECO1_DIR)/margin.key $(ECO1_DIR)/budget_func.txt
	time BUILD_DIR=$(ECO1_DIR) LAYOUT_SDC=constraints/func.sdc ECO_BUDGET=$(ECO1_DIR)/budget_func.txt \
		ECO_SWAP_FROM=eco ECO_SWAP_TO=swap_func ECO_SWAP_CORNERS="$(ECO1_SWAP_FUNC_CORNERS)" $(ECO1_LAYOUT) flow/eco_swap.tcl

$(ECO1_DIR)/swap_shift.odb: $(ECO1_DIR)/swap_func.odb $(ECO1_DIR)/budget_shift.txt
	time BUILD_DIR=$(ECO1_DIR) LAYOUT_SDC=constraints/shift.sdc ECO_BUDGET=$(ECO1_DIR)/budget_shift.txt \
		ECO_SWAP_FROM=swap_func ECO_SWAP_TO=swap_shift ECO_SWAP_CORNERS="$(ECO1_SWAP_SHIFT_CORNERS)" $(ECO1_LAYOUT) flow/eco_swap.tcl

$(ECO1_DIR)/margin.odb: $(ECO1_DIR)/swap_shift.odb
	time BUILD_DIR=$(ECO1_DIR) ECO_MARGIN_FROM=swap_shift ECO_HOLD_MARGIN=$(ECO1_MARGIN_HOLD) $(ECO1_LAYOUT) flow/eco_margin.tcl

# Fill, taps and final database, DEF and netlist, by the finishing script of 1.0
# It checks the taps against the placed DEF of 1.0, which is copied into the ECO folder for it.
$(ECO1_DIR)/final.key: $(ECO1_DIR)/margin.odb FORCE
	$(call content_key,$< $(ECO1_BASE)/placed.def $(FLOW_COMMON) flow/finish.tcl,$(LAYOUT_SETTINGS))

$(ECO1_DIR)/final.odb: $(ECO1_DIR)/final.key
	cp $(ECO1_BASE)/placed.def $(ECO1_DIR)/placed.def
	time BUILD_DIR=$(ECO1_DIR) FINISH_FROM=margin $(ECO1_LAYOUT) flow/finish.tcl

$(ECO1_DIR)/final.def $(ECO1_DIR)/final.v: $(ECO1_DIR)/final.odb
	@test -f $@

$(ECO1_DIR)/final.gds: $(ECO1_DIR)/final.def flow/stream_gds.py
	time $(KLAYOUT) -zz -rd def_file=$< -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS)" \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd top=$(DESIGN_TOP) -r flow/stream_gds.py 2>&1 | tee $(ECO1_DIR)/logs/gds.log

# Worst slack before and after the change, in each mode at both corners, and the figures of the change
ECO1_TIMING_RUNS = $(foreach side,before after,$(foreach mode,func shift,$(ECO1_DIR)/timing/$(side)_$(mode).txt))

$(ECO1_DIR)/timing.key: $(ECO1_DIR)/final.odb FORCE
	$(call content_key,$< $(ECO1_BASE)/final.odb $(ECO1_DIR)/final.def $(ECO1_BASE)/final.def flow/eco_timing.tcl scripts/eco_figures.py $(FLOW_COMMON),$(LAYOUT_SETTINGS))

$(ECO1_DIR)/timing/%.txt: $(ECO1_DIR)/timing.key
	@mkdir -p $(@D)
	time BUILD_DIR=$(if $(filter before_%,$*),$(ECO1_BASE),$(ECO1_DIR)) LAYOUT_SDC=constraints/$(word 2,$(subst _, ,$*)).sdc \
		TIMING_LABEL=$(word 1,$(subst _, ,$*)) TIMING_REPORT=$@ $(ECO1_LAYOUT) flow/eco_timing.tcl

$(ECO1_DIR)/timing.rpt: $(ECO1_TIMING_RUNS)
	{ echo "side mode corner setup_ps hold_ps"; cat $(ECO1_TIMING_RUNS); } | column -t > $@.new
	python3 scripts/eco_figures.py $(ECO1_BASE)/final.def $(ECO1_DIR)/final.def --removed $(ECO1_DIR)/removed_cells.txt >> $@.new
	mv $@.new $@
	@cat $@

# Equivalence of the finished netlist with the patched synthesis, in the real folder with its inputs one below
$(ECO1_DIR)/equivalence.key: $(ECO1_DIR)/final.v $(ECO1_DIR)/synth.v FORCE
	$(call content_key,$(ECO1_DIR)/final.v $(ECO1_DIR)/synth.v scripts/drop_ports.py,$(TOOL_VERSIONS))

$(ECO1_DIR)/equivalence.pass: $(ECO1_DIR)/equivalence.key
	@rm -f $@
	rm -rf $(ECO1_DIR)/equivalence && mkdir -p $(ECO1_DIR)/equivalence/inputs
	python3 scripts/drop_ports.py $(ECO1_DIR)/synth.v $(ECO1_DIR)/equivalence/inputs/golden.v scan_out
	python3 scripts/drop_ports.py $(ECO1_DIR)/final.v $(ECO1_DIR)/equivalence/inputs/final.v scan_out
	time $(call eco_equivalence,"$$(realpath $(ECO1_DIR))/equivalence") 2>&1 | tee $(ECO1_DIR)/logs/equivalence.log
	touch $@
