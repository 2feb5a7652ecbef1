# Limpkin-CHN build

SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

# Design, from its description
DESIGN_JSON ?= design.json
ifeq ($(wildcard $(DESIGN_JSON)),)
ifneq ($(filter-out clean,$(MAKECMDGOALS)),)
$(error $(DESIGN_JSON) is missing)
endif
endif
design_field = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)")).get("$(1)") or ""; print(value if isinstance(value, str) else " ".join(value))')
DESIGN_TOP := $(call design_field,top)
RTL_FILES := $(call design_field,files)
RTL_INCLUDES := $(call design_field,inc)
RTL_DEFINES := $(call design_field,defines)
RTL_HEADERS := $(foreach folder,$(RTL_INCLUDES),$(wildcard $(folder)/*.svh $(folder)/*.vh))

# Layout settings: outline, regions, grid, clock tree and repair margins
FLOW_SETTINGS ?= flow/settings/limpkin.tcl

# Runs
THREADS ?= 8
SEED ?= 1
BUILD_DIR ?= build/limpkin

# Kit
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
corner_libs = $(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
SLOW_LIBS = $(call corner_libs,SS)
FAST_LIBS = $(call corner_libs,FF)
MACROS = fakeregfile_128x64 fakeram7_128x64 fakeram_256x64
MACRO_LIBS = $(foreach macro,$(MACROS),$(LIB_DIR)/$(macro).lib)
MACRO_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Cells kept out of synthesis and layout
# The platform's own list (the smallest drive strengths), flops without a scan twin, the asynchronous flop,
# and in synthesis the scan flops and clock gates, which come only from the scan step and the RTL
DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*
DONT_USE = $(DONT_USE_LAYOUT) SDF* ICG*
# Release 2.0 frees the clock gates in synthesis, where its gating option names the one cell that it infers. The
# gate cells with a 5.9 fF clock pin are kept out of its layout, since every gate's clock pin loads the trunk.
GATED_DONT_USE_LAYOUT = $(DONT_USE_LAYOUT) ICG*DC*
GATED_DONT_USE = $(GATED_DONT_USE_LAYOUT) SDF*

# Options of synthesis for clock gates inferred from the enabled registers; none by default
CLOCK_GATING ?=

# Constraints
# Sign-off, synthesis and the timing views take the functional mode. The layout flow takes a view of both modes,
# with scan_en free, so that its repairs also see the chains' shift paths.
SDC = constraints/func.sdc
LAYOUT_SDC = constraints/layout.sdc
SDC_FILES = $(wildcard constraints/*.sdc)

include tools/tools.mk

export DESIGN_TOP RTL_FILES RTL_INCLUDES RTL_DEFINES FLOW_SETTINGS THREADS BUILD_DIR PLATFORM_DIR
export SLOW_LIBS FAST_LIBS MACRO_LIBS MACRO_LEFS DONT_USE DONT_USE_LAYOUT SDC LAYOUT_SDC CLOCK_GATING
export SYNTH_DIR = $(BUILD_DIR)/synth
export SYNTH_SDC = $(SDC)
export SYNTH_NETLIST = $(BUILD_DIR)/synth.v

.PHONY: synth floorplan grid place cts route eco ci-flow equivalence clean FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/floorplan.odb
grid: $(BUILD_DIR)/grid.odb
place: $(BUILD_DIR)/placed.def
cts: $(BUILD_DIR)/cts.odb
route: $(BUILD_DIR)/routed.def
eco: $(BUILD_DIR)/eco.odb
ci-flow: $(BUILD_DIR)/placed.def
equivalence: $(BUILD_DIR)/equivalence.pass

# Content keys
# A stage runs again only when the content of its inputs or settings changes, whatever the files' dates say.
# Its key file is rewritten only then, and the stage's result depends on the key alone.
define content_key
	@mkdir -p $(@D)/logs
	@new=$@.new.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
		if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "inputs changed: $(@F)"; fi
endef

# Stage timer
TIMEFORMAT = $(@F) took %0R s
export TIMEFORMAT

FLOW_COMMON = flow/setup.tcl flow/checks.tcl $(LAYOUT_HOOKS) $(SDC_FILES) $(FLOW_SETTINGS)

# Abstract whose pin order the settings keep, if any
PIN_REFERENCE := $(shell sed -n 's/^set pin_reference \([^{ ]*\)$$/\1/p' $(FLOW_SETTINGS))
LAYOUT_SETTINGS = $(TOOL_VERSIONS) $(DESIGN_TOP) $(DONT_USE_LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(MACRO_LEFS)

# The stages from synthesis to the final database
# FLOW_STAGES = no leaves them out, so that a later step (views, picture, checks) can run on a database
# that another flow built, such as the functional ECO's, without make rebuilding it by this flow.
FLOW_STAGES ?= yes
ifeq ($(FLOW_STAGES),yes)

# Synthesis
$(BUILD_DIR)/synth.key: FORCE
	$(call content_key,$(RTL_FILES) $(RTL_HEADERS) tools/synth.tcl $(SDC_FILES),$(TOOL_VERSIONS) $(DESIGN_TOP) $(RTL_DEFINES) $(DONT_USE) $(SLOW_LIBS) $(MACRO_LIBS) $(CLOCK_GATING))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.key
	@mkdir -p $(SYNTH_DIR)
	time $(SYNTHESIZE) 2>&1 | tee $(BUILD_DIR)/logs/synth.log

# Floorplan, pins, taps and scan flops
$(BUILD_DIR)/floorplan.key: $(BUILD_DIR)/synth.v FORCE
	$(call content_key,$< $(FLOW_COMMON) flow/regions.tcl flow/floorplan.tcl flow/pins.tcl flow/scan_swap.tcl $(PIN_REFERENCE),$(LAYOUT_SETTINGS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.key
	time $(LAYOUT) flow/floorplan.tcl

# Power grid
$(BUILD_DIR)/grid.key: $(BUILD_DIR)/floorplan.odb FORCE
	$(call content_key,$< $(FLOW_COMMON) flow/power.tcl,$(LAYOUT_SETTINGS))

$(BUILD_DIR)/grid.odb: $(BUILD_DIR)/grid.key
	time $(LAYOUT) flow/power.tcl

# Placement and scan chains
$(BUILD_DIR)/placed.key: $(BUILD_DIR)/grid.odb FORCE
	$(call content_key,$< $(FLOW_COMMON) flow/regions.tcl flow/place.tcl flow/scan_stitch.tcl flow/spares.tcl,$(LAYOUT_SETTINGS))

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/placed.key
	time $(LAYOUT) flow/place.tcl

$(BUILD_DIR)/placed.def $(BUILD_DIR)/placed.v: $(BUILD_DIR)/placed.odb
	@test -f $@

# Clock tree
$(BUILD_DIR)/cts.key: $(BUILD_DIR)/placed.odb FORCE
	$(call content_key,$< $(FLOW_COMMON) flow/clock.tcl flow/clock_trunk.tcl,$(LAYOUT_SETTINGS))

$(BUILD_DIR)/cts.odb: $(BUILD_DIR)/cts.key
	time $(LAYOUT) flow/clock.tcl

# Routing
$(BUILD_DIR)/routed.key: $(BUILD_DIR)/cts.odb FORCE
	$(call content_key,$< $(FLOW_COMMON) flow/route.tcl,$(LAYOUT_SETTINGS))

$(BUILD_DIR)/routed.odb: $(BUILD_DIR)/routed.key
	time $(LAYOUT) flow/route.tcl

$(BUILD_DIR)/routed.def: $(BUILD_DIR)/routed.odb
	@test -f $@

# Change on the routed database, by the edit script in ECO_EDITS
ECO_EDITS ?= eco/hold.tcl
export ECO_EDITS

$(BUILD_DIR)/eco.key: $(BUILD_DIR)/routed.odb FORCE
	@test -f "$(ECO_EDITS)" || { echo "eco: ECO_EDITS names no edit script"; exit 1; }
	$(call content_key,$< $(ECO_EDITS) $(FLOW_COMMON) flow/eco.tcl,$(LAYOUT_SETTINGS))

$(BUILD_DIR)/eco.odb: $(BUILD_DIR)/eco.key
	time $(LAYOUT) flow/eco.tcl

# Equivalence of the placed netlist with the RTL
$(BUILD_DIR)/equivalence.key: $(BUILD_DIR)/placed.odb FORCE
	$(call content_key,$< $(SYNTH_NETLIST) $(RTL_FILES) $(RTL_HEADERS),$(TOOL_VERSIONS))

$(BUILD_DIR)/equivalence.pass: $(BUILD_DIR)/equivalence.key
	@rm -rf $(BUILD_DIR)/equivalence && mkdir -p $(BUILD_DIR)/equivalence/inputs
	$(REFERENCE)
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/inputs/stages
	cp $(BUILD_DIR)/placed_functional.v $(EQUIVALENCE_DIR)/inputs/placed.v
	time $(EQUIVALENCE)
	touch $@

endif

clean:
	rm -rf $(BUILD_DIR)

FORCE:

# ------------------------------------------------------------------------------------------------------------------
# Finishing, hand-off views and the block's own checks
# ------------------------------------------------------------------------------------------------------------------

.PHONY: finish gds views picture signoff-checks ci-checks
.PHONY: check-clock-slew check-slvt check-utilization check-floorplan check-scan-shift check-reset-unknown
.PHONY: check-abstract check-port-skew check-clock-tree report-clock-tree tree-power check-spares

# Spare cells, where the layout settings place them
SPARE_SETTING := $(shell printf 'source {%s}\nputs [expr {[llength $$spare_cells] > 0}]\n' '$(FLOW_SETTINGS)' | tclsh 2>&1)
ifeq ($(filter 0 1,$(SPARE_SETTING)),)
ifneq ($(filter-out clean,$(MAKECMDGOALS)),)
$(error the spare cell settings of $(FLOW_SETTINGS) cannot be read: $(SPARE_SETTING))
endif
endif
SPARES = $(filter 1,$(SPARE_SETTING))

# Open tools
KLAYOUT ?= klayout
ICARUS ?= iverilog
ICARUS_RUN ?= vvp
SOLVER ?= z3 -smt2 -in

# Stage that finishing starts from: routed, or eco after a change on the routed database
FINISH_FROM ?= eco

# Stage whose database the layout checks read
CHECK_STAGE ?= final

VIEW_DIR = $(BUILD_DIR)/views
CHECK_DIR = $(BUILD_DIR)/checks
TYPICAL_LIBS = $(call corner_libs,TT)
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CELL_GDS = $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_MODELS = $(PLATFORM_DIR)/verilog/stdcell
PICTURE_WIDTH = 720

# The memories have no layout, so they are streamed as empty cells under their names
GDS_ALLOW_EMPTY = ^(fakeram|fakeregfile)

export FINISH_FROM VIEW_DIR CHECK_DIR TYPICAL_LIBS CHECK_STAGE MACROS

finish: $(BUILD_DIR)/final.odb
gds: $(BUILD_DIR)/final.gds
picture: $(BUILD_DIR)/layout.png

# Views for the chip: layout, abstract, netlist, timing and parasitics by corner, constraints by mode
VIEW_CORNERS = ss ff
VIEW_MODES = func shift
VIEW_FILES = $(BUILD_DIR)/final.gds $(VIEW_DIR)/$(DESIGN_TOP).lef $(VIEW_DIR)/$(DESIGN_TOP).v \
	$(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib $(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef) \
	$(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode).sdc) $(if $(SPARES),$(VIEW_DIR)/spare_cells.tsv)
views: $(VIEW_FILES)

# Fill, taps kept, final database, DEF and netlist
ifeq ($(FLOW_STAGES),yes)
$(BUILD_DIR)/final.key: $(BUILD_DIR)/$(FINISH_FROM).odb FORCE
	$(call content_key,$< $(BUILD_DIR)/placed.def $(FLOW_COMMON) flow/finish.tcl,$(LAYOUT_SETTINGS) $(FINISH_FROM))

$(BUILD_DIR)/final.odb: $(BUILD_DIR)/final.key
	time $(LAYOUT) flow/finish.tcl

$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v: $(BUILD_DIR)/final.odb
	@test -f $@

# GDS, merged from the cells' layouts with the platform's layer map
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/final.def flow/stream_gds.py
	time $(KLAYOUT) -zz -rd def_file=$< -rd out_file=$@ -rd tech_file=$(PLATFORM_DIR)/KLayout/asap7.lyt \
		-rd lef_files="$(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS)" -rd gds_files="$(CELL_GDS)" \
		-rd allow_empty='$(GDS_ALLOW_EMPTY)' -rd top=$(DESIGN_TOP) -r flow/stream_gds.py 2>&1 | tee $(BUILD_DIR)/logs/gds.log
endif

# Picture of the floorplan
$(BUILD_DIR)/layout.png: $(BUILD_DIR)/final.def flow/picture.py
	@mkdir -p $(BUILD_DIR)/logs
	time $(KLAYOUT) -zz -rd def_file=$< -rd out_file=$@ -rd lef_files="$(CELL_LEFS) $(MACRO_LEFS)" \
		-rd width=$(PICTURE_WIDTH) -r flow/picture.py 2>&1 | tee $(BUILD_DIR)/logs/picture.log
	@test -s $@ || { echo "picture: $@ was not written"; exit 1; }

# Constraints for the timing views, without the input drivers
VIEW_SDC_FILES = $(patsubst constraints/%,$(VIEW_DIR)/constraints/%,$(SDC_FILES))

$(VIEW_DIR)/constraints/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@

# Abstract and netlists
$(VIEW_DIR)/$(DESIGN_TOP).lef: $(BUILD_DIR)/final.odb flow/abstract.tcl flow/setup.tcl
	@mkdir -p $(@D)
	time $(LAYOUT) flow/abstract.tcl

$(VIEW_DIR)/$(DESIGN_TOP).v $(VIEW_DIR)/$(DESIGN_TOP)_physical.v: $(VIEW_DIR)/$(DESIGN_TOP).lef
	@test -f $@

# Constraints of each mode, written out with the budgets of the built tree
$(VIEW_DIR)/$(DESIGN_TOP)_%.sdc: $(BUILD_DIR)/final.odb flow/view_constraints.tcl flow/setup.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	time SDC=constraints/$*.sdc VIEW_MODE=$* $(LAYOUT) flow/view_constraints.tcl

# Timing view and parasitics, one corner a session
$(VIEW_DIR)/$(DESIGN_TOP)_%.lib: $(BUILD_DIR)/final.odb flow/views.tcl flow/checks.tcl $(VIEW_SDC_FILES)
	@mkdir -p $(@D)
	time VIEW_CORNER=$* VIEW_SDC=$(VIEW_DIR)/$(SDC) $(LAYOUT) flow/views.tcl

$(VIEW_DIR)/$(DESIGN_TOP)_%.spef: $(VIEW_DIR)/$(DESIGN_TOP)_%.lib
	@test -f $@

# Committed views
# The abstract and the timing models are kept in views/ and held to the built ones by sign-off.
# After a new final database, build the views, copy them over with this target and commit them.
COMMITTED_VIEWS = $(VIEW_DIR)/$(DESIGN_TOP).lef $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).lib) \
	$(if $(SPARES),$(VIEW_DIR)/spare_cells.tsv)
COMMITTED_VIEW_DIR ?= views

.PHONY: views-commit
views-commit: $(COMMITTED_VIEWS)
	@mkdir -p $(COMMITTED_VIEW_DIR)
	cp $^ $(COMMITTED_VIEW_DIR)/

# List of the spare cells for later metal-only changes: name, master, place, orientation and region
.PHONY: spare-list
spare-list: $(VIEW_DIR)/spare_cells.tsv

# SPARE_USAGE = yes adds each spare's use, area and leakage, for a release that has put spares to use
SPARE_USAGE ?=

$(VIEW_DIR)/spare_cells.tsv: $(BUILD_DIR)/final.odb scripts/spare_list.tcl flow/regions.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	time SPARE_LIST=$@ SPARE_USAGE=$(SPARE_USAGE) $(LAYOUT) scripts/spare_list.tcl

# Port timing of the models beside the flat block, a session for each side and corner
PORT_DIR = $(VIEW_DIR)/ports
port_runs = $(foreach side,flat model file,$(foreach corner,$(VIEW_CORNERS),$(PORT_DIR)/$(side)_$(corner).csv))

# Each session runs afresh every time, on the views that this target has brought up to date.
.PHONY: port-table
port-table: $(VIEW_DIR)/$(DESIGN_TOP).v $(foreach corner,$(VIEW_CORNERS),$(VIEW_DIR)/$(DESIGN_TOP)_$(corner).spef)
	@mkdir -p $(PORT_DIR)
	@rm -f $(port_runs)
	python3 scripts/port_table.py wrapper $< $(DESIGN_TOP) $(PORT_DIR)/wrapper.v
	@for run in $(port_runs); do $(MAKE) --no-print-directory $$run || exit 1; done
	python3 scripts/port_table.py table --corners $(VIEW_CORNERS) --runs $(PORT_DIR) --out $(PORT_DIR)/table.rst
	@cat $(PORT_DIR)/table.rst

$(PORT_DIR)/%.csv: FORCE
	@mkdir -p $(@D)
	time PORT_SIDE=$(word 1,$(subst _, ,$*)) PORT_CORNER=$(word 2,$(subst _, ,$*)) PORT_REPORT=$@ \
		PORT_WRAPPER=$(PORT_DIR)/wrapper.v $(LAYOUT) scripts/port_timing.tcl

# Checks
# Each runs afresh every time. The layout checks read the database of CHECK_STAGE.
CHECK_CORNERS = SS TT FF
CHECK_MODES = func shift
clock_slew_runs = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(CHECK_DIR)/clock_slew_$(corner)_$(mode).pass))
port_skew_runs = $(foreach corner,$(CHECK_CORNERS),$(foreach mode,$(CHECK_MODES),$(CHECK_DIR)/port_skew_$(corner)_$(mode).pass))
SIGNOFF_CHECKS = check-clock-slew check-port-skew check-slvt check-utilization check-floorplan check-scan-shift check-reset-unknown \
	$(if $(ABSTRACT_REFERENCE),check-abstract) $(if $(SPARES),check-spares) $(EXTRA_SIGNOFF_CHECKS)

# Checks that one release adds to its own, such as check-clock-tree; none by default
EXTRA_SIGNOFF_CHECKS ?=

# Abstract that the built one must equal, for a drop-in; none by default
ABSTRACT_REFERENCE ?=
ABSTRACT_TOLERANCE_NM ?= 0

# Clock tree slew, a session for each corner and mode
check-clock-slew:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/clock_slew_*.summary
	@failed=0; for run in $(clock_slew_runs); do $(MAKE) --no-print-directory $$run || failed=1; done; \
		echo "clock slew, worst pin of each corner and mode:"; cat $(CHECK_DIR)/clock_slew_*.summary; \
		test $$failed = 0

$(CHECK_DIR)/clock_slew_%.pass: FORCE
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	@rm -f $@
	time CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_REPORT=$(@:.pass=.rpt) \
		$(LAYOUT) scripts/clock_slew.tcl
	@touch $@

# Clock arrival of the port registers against each clock's mean, a session for each corner and mode
check-port-skew:
	@mkdir -p $(CHECK_DIR)
	@rm -f $(CHECK_DIR)/port_skew_*.summary
	@failed=0; for run in $(port_skew_runs); do $(MAKE) --no-print-directory $$run || failed=1; done; \
		echo "port skew, worst port register of each corner, mode and clock:"; cat $(CHECK_DIR)/port_skew_*.summary; \
		test $$failed = 0

$(CHECK_DIR)/port_skew_%.pass: FORCE
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	@rm -f $@
	time CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_REPORT=$(@:.pass=.rpt) \
		$(LAYOUT) scripts/port_skew.tcl
	@touch $@

# Clock tree insertion, skew and leaf slew at SS in functional mode, against the limits of a designed tree
CLOCK_INSERTION_LIMIT_PS ?= 280
CLOCK_SKEW_LIMIT_PS ?= 20
CLOCK_LEAF_SLEW_LIMIT_PS ?= 55

check-clock-tree:
	@mkdir -p $(CHECK_DIR) $(BUILD_DIR)/logs
	time CHECK_CORNER=SS CHECK_MODE=func CHECK_REPORT=$(CHECK_DIR)/clock_tree_SS.rpt CLOCK_TREE_LIMITS=yes \
		CLOCK_INSERTION_LIMIT_PS=$(CLOCK_INSERTION_LIMIT_PS) CLOCK_SKEW_LIMIT_PS=$(CLOCK_SKEW_LIMIT_PS) \
		CLOCK_LEAF_SLEW_LIMIT_PS=$(CLOCK_LEAF_SLEW_LIMIT_PS) $(LAYOUT) scripts/clock_tree.tcl

# The same figures at FF for the records, without limits
report-clock-tree:
	@mkdir -p $(CHECK_DIR) $(BUILD_DIR)/logs
	time CHECK_CORNER=FF CHECK_MODE=func CHECK_REPORT=$(CHECK_DIR)/clock_tree_FF.rpt CLOCK_TREE_LIMITS=no \
		$(LAYOUT) scripts/clock_tree.tcl

# Power of the clock trees by part from a sign-off run's power folder, and the hold buffers of the layout's stages
TREE_POWER_RUN ?= build/signoff/$(DESIGN_TOP)
HOLD_REPAIR_STAGES = cts routed eco

tree-power:
	@mkdir -p $(CHECK_DIR)
	python3 scripts/tree_power.py $(BUILD_DIR)/final.v $(TREE_POWER_RUN)/power/instances.tsv $(CHECK_DIR)/tree_power.json \
		--logs $(BUILD_DIR)/logs --stages $(HOLD_REPAIR_STAGES) \
		--hold-message '$(HOLD_BUFFER_MESSAGE)' --hold-name '$(HOLD_BUFFER_NAME)'

# Clock gate timing, a session for each corner and mode: each gate's unit and registers, how much earlier its clock
# is than theirs, and its enable's setup and hold slack
GATE_TIMING_CORNERS = SS FF
gate_timing_runs = $(foreach corner,$(GATE_TIMING_CORNERS),$(foreach mode,$(CHECK_MODES),$(CHECK_DIR)/gate_timing_$(corner)_$(mode).tsv))

.PHONY: gate-timing
gate-timing:
	@for run in $(gate_timing_runs); do $(MAKE) --no-print-directory $$run || exit 1; done

$(CHECK_DIR)/gate_timing_%.tsv: FORCE
	@mkdir -p $(@D) $(BUILD_DIR)/logs
	time CHECK_CORNER=$(word 1,$(subst _, ,$*)) CHECK_MODE=$(word 2,$(subst _, ,$*)) CHECK_REPORT=$@ \
		$(LAYOUT) scripts/gate_timing.tcl

check-slvt:
	time CHECK_STAGE=$(CHECK_STAGE) $(LAYOUT) scripts/slvt_share.tcl

check-utilization:
	time CHECK_STAGE=$(CHECK_STAGE) $(LAYOUT) scripts/utilization.tcl

check-floorplan:
	time CHECK_STAGE=$(CHECK_STAGE) $(LAYOUT) scripts/floorplan.tcl

# Spares put to use by a metal-only change, where one is mapped; none by default
SPARE_MAPPING ?=

check-spares:
	time CHECK_STAGE=$(CHECK_STAGE) SPARE_MAPPING=$(SPARE_MAPPING) $(LAYOUT) scripts/spare_check.tcl

check-scan-shift:
	@mkdir -p $(CHECK_DIR)
	time ICARUS=$(ICARUS) ICARUS_RUN=$(ICARUS_RUN) CELL_MODELS=$(CELL_MODELS) NETLIST=$(BUILD_DIR)/$(CHECK_STAGE).v \
		SCAN_CHAINS=$(BUILD_DIR)/scan_chains.txt WORK_DIR=$(CHECK_DIR)/scan_shift scripts/scan_shift.sh

# On the RTL, or where RESET_ON_NETLIST is set on the netlist of CHECK_STAGE, clock gates and all
RESET_ON_NETLIST ?=

check-reset-unknown:
	@mkdir -p $(CHECK_DIR)
ifeq ($(RESET_ON_NETLIST),)
	time SIMULATOR="$(SIMULATE_X)" WORK_DIR=$(CHECK_DIR)/reset_unknown scripts/reset_unknown.sh
else
	time SIMULATOR="$(SIMULATE_GATES)" CELL_MODELS=$(CELL_MODELS) NETLIST=$(BUILD_DIR)/$(CHECK_STAGE).v \
		WORK_DIR=$(CHECK_DIR)/reset_unknown scripts/reset_unknown.sh
endif

# Unknown registers of the reset_both case on the 1.1 RTL and the synthesized netlists of 1.2 and 2.0: a
# four-state run from all unknown (the bench may fail it), the same with the register port alone started at
# random, and random two-state starts of the whole block (runs/reset_trace.rst)
RESET_TRACE_DIR = build/reset_trace
RESET_TRACE_SEEDS = 1 2 3 4 5 6 7 8
RESET_TRACE_PART = u_regs.u_port
RESET_TRACE_PORTS = eq0_i eq0_q eq1_i eq1_q eq2_i eq2_q eq3_i eq3_q
RESET_TRACE_RUNS = $(foreach design,rtl compact gated,$(design).unknown $(design).port1 \
	$(foreach seed,$(RESET_TRACE_SEEDS),$(design).random$(seed)))

trace_design = $(word 1,$(subst ., ,$*))
trace_start = $(word 2,$(subst ., ,$*))
trace_netlist = $(if $(filter compact,$(trace_design)),$(UNGATED_NETLIST),$(GATED_NETLIST))

.PHONY: reset-trace
reset-trace: eco1-cases
	@failed=0; for run in $(RESET_TRACE_RUNS); do \
		$(MAKE) --no-print-directory $(RESET_TRACE_DIR)/$$run/verdict || failed=$$((failed + 1)); done; \
	for run in $(RESET_TRACE_RUNS); do printf '%-18s %s\n' $$run "$$(cat $(RESET_TRACE_DIR)/$$run/verdict 2>/dev/null || echo 'no verdict')"; done \
		| tee $(RESET_TRACE_DIR)/verdicts.txt; \
	echo "reset trace: $$failed of $(words $(RESET_TRACE_RUNS)) runs failed"; test $$failed -eq 0

$(RESET_TRACE_DIR)/%/verdict: FORCE
	@mkdir -p $(RESET_TRACE_DIR)
	time WORK_DIR=$(RESET_TRACE_DIR)/$* RTL_FILES="$(ECO1_RTL_FILES)" RTL_INCLUDES="$(ECO1_RTL_INCLUDES)" \
		$(if $(filter rtl,$(trace_design)),SIMULATOR="$(SIMULATE_X)",SIMULATOR="$(SIMULATE_GATES)" \
		CELL_MODELS=$(CELL_MODELS) NETLIST=$(trace_netlist)) \
		RANDOM_START="$(RANDOM_START)" RANDOM_START_MODULE="$(RANDOM_START_MODULE)" \
		RANDOM_START_SCOPE="$(RANDOM_START_SCOPE)" \
		$(if $(filter unknown,$(trace_start)),START=unknown REQUIRE_PASS=no,START=random:$(subst port,,$(subst random,,$(trace_start)))) \
		$(if $(filter port%,$(trace_start)),PART=$(RESET_TRACE_PART)) \
		scripts/reset_trace.sh 2>&1 | tee $(RESET_TRACE_DIR)/$*.log
	$(if $(filter-out rtl,$(trace_design)),$(if $(filter unknown,$(trace_start)),python3 scripts/reset_trace.py \
		$(trace_netlist) $(RESET_TRACE_DIR)/$*/run.log --ports $(RESET_TRACE_PORTS) \
		--table $(RESET_TRACE_DIR)/$*/cone.tsv | tee $(RESET_TRACE_DIR)/$*/cone.txt))

# Built abstract against the reference: size, and every pin's direction, use, layers and shapes
check-abstract: $(VIEW_DIR)/$(DESIGN_TOP).lef
	@test -n "$(ABSTRACT_REFERENCE)" || { echo "check-abstract: ABSTRACT_REFERENCE names no abstract"; exit 1; }
	python3 scripts/compare_abstract.py $< $(ABSTRACT_REFERENCE) --tolerance-nm $(ABSTRACT_TOLERANCE_NM)

# All checks on the final layout, each run to its end
signoff-checks: $(BUILD_DIR)/final.odb $(BUILD_DIR)/final.v
	@passed=0; failed=0; failures=; \
	for check in $(SIGNOFF_CHECKS); do \
		echo "=== $$check"; \
		if $(MAKE) --no-print-directory $$check CHECK_STAGE=final; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); failures="$$failures $$check"; fi; \
	done; \
	echo "signoff checks failed:$${failures:- none}"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed = 0

# Floorplan and scan targets on the placed design, with the utilization of the starting placement
PLACED_UTILIZATION ?= 46
PLACED_UTILIZATION_TOLERANCE ?= 3

ci-checks: $(BUILD_DIR)/placed.odb
	time CHECK_STAGE=placed UTILIZATION_TARGET=$(PLACED_UTILIZATION) UTILIZATION_TOLERANCE=$(PLACED_UTILIZATION_TOLERANCE) \
		$(LAYOUT) scripts/floorplan.tcl

# Power analysis for clock gating, outside CI, on four threads
# The shares come from a gate-level workload run of a gated netlist, and the power from a sign-off run of a
# laid-out database.
GATED_NETLIST ?= $(GATED_DIR)/synth.v
UNGATED_NETLIST ?= build/compact/synth.v
POWER_NETLIST ?= build/compact/final.v
POWER_RUN ?= build/signoff/limpkin_compact
GATING_DIR ?= build/gating
CLOCK_SLEW_NS ?= 0.020

.PHONY: enable-share gating-analysis
enable-share:
	@mkdir -p $(GATING_DIR)
	time SIMULATOR="$(SIMULATE_GATES)" CELL_MODELS=$(CELL_MODELS) NETLIST=$(GATED_NETLIST) \
		WORK_DIR=$(GATING_DIR)/enable TABLE=$(GATING_DIR)/enable.tsv scripts/enable_share.sh

gating-analysis: enable-share
	python3 scripts/power_breakdown.py $(POWER_NETLIST) $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/report.json \
		signoff/limpkin.limits.toml $(GATING_DIR)/power.json
	LIB_DIR=$(LIB_DIR) WORK_DIR=$(GATING_DIR)/cells CLOCK_SLEW_NS=$(CLOCK_SLEW_NS) sta -no_splash -exit scripts/gate_cells.tcl
	python3 scripts/gating_estimate.py $(GATED_NETLIST) $(UNGATED_NETLIST) $(GATING_DIR)/enable.tsv \
		$(GATING_DIR)/cells/gate_cells.tsv $(GATING_DIR)/power.json $(POWER_NETLIST) $(POWER_RUN)/power/instances.tsv \
		$(GATING_DIR)/estimate.json $(GATING_DIR)/gates.tsv

# Protocol models, outside CI, on four threads so that the recorded figures repeat
.PHONY: model
model:
	$(MAKE) -C model/murphi THREADS=4 BUILD_DIR=$(abspath $(BUILD_DIR))/model/murphi

# Unit benches
UNIT_BENCHES = $(sort $(wildcard tests/unit/run_*.sh))

.PHONY: unit
unit:
	@for bench in $(UNIT_BENCHES); do echo "=== $$bench"; bash $$bench || exit 1; done

# Sign-off runs, each into its own folder
SIGNOFF = signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS)
SIGNOFF_ECO1 = signoff run signoff/$(DESIGN_TOP)_eco1.toml -j $(THREADS)

.PHONY: ci signoff signoff-run
ci:
	python3 -m pytest -q model/tests
	python3 model/coefficients.py --check
	$(MAKE) unit
	$(SIGNOFF) --only lock,design,bench,coverage --out build/signoff-ci
	$(MAKE) ci-flow
	$(MAKE) ci-checks
	$(MAKE) equivalence
	$(SIGNOFF) --early $(BUILD_DIR)/placed.def --out build/signoff-early
	$(MAKE) eco1-cases
	$(MAKE) compact-place
	$(MAKE) compact-ci-checks
	$(MAKE) compact-equivalence
	$(MAKE) eco2-cases
	$(SIGNOFF_ECO2) --only lock,design,bench,mutants,coverage --out build/signoff-ci-eco2
	$(MAKE) base-place
	$(MAKE) base-ci-checks
	$(MAKE) base-equivalence
	$(MAKE) eco2-scope
	$(MAKE) eco2-scope-equivalence
	$(MAKE) eco2-finish
	$(MAKE) eco2-equivalence

# Everything from a clean checkout to GDS: release 1.0, the change of release 1.1 on its database, the compact
# derivative of 1.1 (release 1.2), its clock-gated drop-in (release 2.0), the same netlist with a designed clock tree
# and spare cells (release 2.1) and the metal-only change of release 2.2 on 2.1's database, then the sign-off command
# and the own checks on all six. The builds run first; then two streams of three releases each run side by side, on
# half the threads each, since one sign-off at a time leaves most cores idle in its longer steps. Every part runs to
# its end, and the target fails if one failed.
SIGNOFF_STREAM_THREADS ?= $(shell echo $$(( $(THREADS) / 2 > 0 ? $(THREADS) / 2 : 1 )))

signoff: $(BUILD_DIR)/final.gds eco1-final eco1-timing eco1-views compact-final compact-views gated-final gated-views \
		base-final base-views eco2-scope eco2-scope-equivalence eco2-final eco2-timing eco2-equivalence eco2-views \
		eco1-cases eco2-cases eco2-chains
	@rm -f build/signoff-streams.failed
	$(MAKE) -j2 --output-sync=line THREADS=$(SIGNOFF_STREAM_THREADS) signoff-stream-1 signoff-stream-2
	@failed="$$(cat build/signoff-streams.failed 2>/dev/null)"; \
	echo "make signoff failed:$${failed:- none}"; \
	test -z "$$failed"

# Releases 1.0, 1.1 and 1.2 in one stream, 2.0, 2.1 and 2.2 in the other
signoff_stream_1 = signoff-run signoff-checks signoff-run-eco1 signoff-checks-eco1 signoff-run-compact signoff-checks-compact
signoff_stream_2 = signoff-run-gated signoff-checks-gated signoff-run-base signoff-checks-base signoff-run-eco2 \
	signoff-checks-eco2

signoff_stream = @for step in $(1); do $(MAKE) $$step || echo " $$step" >> build/signoff-streams.failed; done

.PHONY: signoff-stream-1 signoff-stream-2
signoff-stream-1:
	$(call signoff_stream,$(signoff_stream_1))

signoff-stream-2:
	$(call signoff_stream,$(signoff_stream_2))

# SIGNOFF_FLAGS takes --record to renew runs/signoff.csv, or --release for the release bars
SIGNOFF_FLAGS ?=

signoff-run:
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_TOP)

signoff-run-eco1: eco1-cases eco1-timing
	python3 scripts/eco_except.py $(ECO1_DIR)/removed_cells.txt signoff/$(DESIGN_TOP)_eco1.toml --check
	$(SIGNOFF_ECO1) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_TOP)_eco1

# The removed cells of the change, written into the release 1.1 configuration's frozen exceptions
.PHONY: eco1-except
eco1-except: eco1-timing
	python3 scripts/eco_except.py $(ECO1_DIR)/removed_cells.txt signoff/$(DESIGN_TOP)_eco1.toml

# Release 1.1: hand-off views, picture and own checks on the change's database, with the patched copy's RTL
# for the checks that read it
ECO1_SUBMAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO1_DIR) ECO1_BASE=$(BUILD_DIR) FLOW_STAGES=no \
	RTL_FILES="$(ECO1_RTL_FILES)" RTL_INCLUDES="$(ECO1_RTL_INCLUDES)"

.PHONY: signoff-run-eco1 signoff-checks-eco1 eco1-views eco1-views-commit
eco1-views: eco1-final eco1-source
	$(ECO1_SUBMAKE) views picture

eco1-views-commit: eco1-views
	$(ECO1_SUBMAKE) views-commit
	cp $(ECO1_DIR)/layout.png doc/layout.png

signoff-checks-eco1: eco1-final eco1-source
	$(ECO1_SUBMAKE) signoff-checks

# ------------------------------------------------------------------------------------------------------------------
# Functional ECOs on the routed database
# ------------------------------------------------------------------------------------------------------------------

include eco/eco1/source.mk
include eco/eco2/source.mk
include eco/eco1.mk

# ------------------------------------------------------------------------------------------------------------------
# Compact derivative of release 1.1 (release 1.2)
# ------------------------------------------------------------------------------------------------------------------

# The 1.1 source as the change's copy holds it, synthesized afresh with the 1.0 settings and laid out by the same
# flow from settings of its own, into build/compact. Its own checks add the starting utilization of 60%.
COMPACT_DIR = build/compact
COMPACT_SETTINGS = flow/settings/limpkin_compact.tcl
COMPACT_SUBMAKE = $(MAKE) --no-print-directory BUILD_DIR=$(COMPACT_DIR) FLOW_SETTINGS=$(COMPACT_SETTINGS) \
	RTL_FILES="$(ECO1_RTL_FILES)" RTL_INCLUDES="$(ECO1_RTL_INCLUDES)" PLACED_UTILIZATION=60 PLACED_UTILIZATION_TOLERANCE=1 \
	COMMITTED_VIEW_DIR=views/compact
SIGNOFF_COMPACT = signoff run signoff/$(DESIGN_TOP)_compact.toml -j $(THREADS)

.PHONY: compact-place compact-route compact-final compact-views compact-views-commit compact-ci-checks
.PHONY: compact-equivalence signoff-run-compact signoff-checks-compact
compact-place: eco1-source
	$(COMPACT_SUBMAKE) place

compact-route: eco1-source
	$(COMPACT_SUBMAKE) route

compact-final: eco1-source
	$(COMPACT_SUBMAKE) gds

compact-views: eco1-source
	$(COMPACT_SUBMAKE) views picture

compact-views-commit: compact-views
	$(COMPACT_SUBMAKE) views-commit
	cp $(COMPACT_DIR)/layout.png doc/layout_compact.png

compact-ci-checks: eco1-source
	$(COMPACT_SUBMAKE) ci-checks

compact-equivalence: eco1-source
	$(COMPACT_SUBMAKE) equivalence

signoff-run-compact: compact-final compact-views eco1-cases
	$(SIGNOFF_COMPACT) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_TOP)_compact

signoff-checks-compact: compact-final
	$(COMPACT_SUBMAKE) signoff-checks ci-checks

# ------------------------------------------------------------------------------------------------------------------
# Release 2.0: release 1.1 with clock gating, a drop-in for the compact derivative
# ------------------------------------------------------------------------------------------------------------------

# The 1.1 source as the change's copy holds it, synthesized with clock gates inferred from its enabled registers,
# and laid out by the same flow into build/gated in the outline and on the pins of the derivative.
GATED_DIR = build/gated
GATED_SETTINGS = flow/settings/limpkin_gated.tcl
GATED_PLACED_UTILIZATION ?= 57
GATED_SUBMAKE = $(MAKE) --no-print-directory BUILD_DIR=$(GATED_DIR) FLOW_SETTINGS=$(GATED_SETTINGS) \
	RTL_FILES="$(ECO1_RTL_FILES)" RTL_INCLUDES="$(ECO1_RTL_INCLUDES)" DONT_USE="$(GATED_DONT_USE)" \
	DONT_USE_LAYOUT="$(GATED_DONT_USE_LAYOUT)" \
	CLOCK_GATING="$(GATED_CLOCK_GATING)" PLACED_UTILIZATION=$(GATED_PLACED_UTILIZATION) PLACED_UTILIZATION_TOLERANCE=1 \
	COMMITTED_VIEW_DIR=views/gated ABSTRACT_REFERENCE=views/compact/limpkin.lef RESET_ON_NETLIST=yes
SIGNOFF_GATED = signoff run signoff/$(DESIGN_TOP)_gated.toml -j $(THREADS)

.PHONY: gated-synth gated-place gated-route gated-final gated-views gated-views-commit gated-ci-checks
.PHONY: gated-equivalence gated-gate-timing signoff-run-gated signoff-checks-gated
gated-synth: eco1-source
	$(GATED_SUBMAKE) synth

gated-place: eco1-source
	$(GATED_SUBMAKE) place

gated-route: eco1-source
	$(GATED_SUBMAKE) route

gated-final: eco1-source
	$(GATED_SUBMAKE) gds

gated-views: eco1-source
	$(GATED_SUBMAKE) views picture

gated-views-commit: gated-views
	$(GATED_SUBMAKE) views-commit
	cp $(GATED_DIR)/layout.png doc/layout_gated.png

gated-gate-timing: gated-final
	$(GATED_SUBMAKE) gate-timing

gated-ci-checks: eco1-source
	$(GATED_SUBMAKE) ci-checks

gated-equivalence: eco1-source
	$(GATED_SUBMAKE) equivalence

signoff-run-gated: gated-final gated-views eco1-cases
	$(SIGNOFF_GATED) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_TOP)_gated

signoff-checks-gated: gated-final
	$(GATED_SUBMAKE) signoff-checks ci-checks

# ------------------------------------------------------------------------------------------------------------------
# Release 2.1: release 2.0's netlist with a designed clock tree and spare cells, a drop-in for 1.2 and 2.0
# ------------------------------------------------------------------------------------------------------------------

# The netlist of 2.0, synthesized again into build/base by the same settings, laid out from settings of its own.
BASE_DIR = build/base
BASE_SETTINGS = flow/settings/limpkin_base.tcl
BASE_SUBMAKE = $(MAKE) --no-print-directory BUILD_DIR=$(BASE_DIR) FLOW_SETTINGS=$(BASE_SETTINGS) \
	RTL_FILES="$(ECO1_RTL_FILES)" RTL_INCLUDES="$(ECO1_RTL_INCLUDES)" DONT_USE="$(GATED_DONT_USE)" \
	DONT_USE_LAYOUT="$(GATED_DONT_USE_LAYOUT)" \
	CLOCK_GATING="$(GATED_CLOCK_GATING)" PLACED_UTILIZATION=$(GATED_PLACED_UTILIZATION) PLACED_UTILIZATION_TOLERANCE=1 \
	COMMITTED_VIEW_DIR=views/base ABSTRACT_REFERENCE=views/compact/limpkin.lef RESET_ON_NETLIST=yes \
	EXTRA_SIGNOFF_CHECKS=check-clock-tree
SIGNOFF_BASE = signoff run signoff/$(DESIGN_TOP)_base.toml -j $(THREADS)

.PHONY: base-synth base-place base-cts base-route base-final base-finish base-views base-views-commit base-ci-checks
.PHONY: base-equivalence base-gate-timing base-port-table base-tree-figures signoff-run-base signoff-checks-base
base-synth: eco1-source
	$(BASE_SUBMAKE) synth

base-place: eco1-source
	$(BASE_SUBMAKE) place

base-cts: eco1-source
	$(BASE_SUBMAKE) cts

base-route: eco1-source
	$(BASE_SUBMAKE) route

base-final: eco1-source
	$(BASE_SUBMAKE) gds

# The final database without its GDS, which release 2.2's change reads
base-finish: eco1-source
	$(BASE_SUBMAKE) finish

base-views: eco1-source
	$(BASE_SUBMAKE) views picture

base-views-commit: base-views
	$(BASE_SUBMAKE) views-commit
	cp $(BASE_DIR)/layout.png doc/layout_base.png

base-gate-timing: base-final
	$(BASE_SUBMAKE) gate-timing

base-port-table: base-views
	$(BASE_SUBMAKE) port-table

base-tree-figures: base-final
	$(BASE_SUBMAKE) report-clock-tree tree-power TREE_POWER_RUN=build/signoff/$(DESIGN_TOP)_base

base-ci-checks: eco1-source
	$(BASE_SUBMAKE) ci-checks

base-equivalence: eco1-source
	$(BASE_SUBMAKE) equivalence

signoff-run-base: base-final base-views eco1-cases
	$(SIGNOFF_BASE) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_TOP)_base

signoff-checks-base: base-final
	$(BASE_SUBMAKE) signoff-checks ci-checks

# ------------------------------------------------------------------------------------------------------------------
# Release 2.2: record commands bounded, made on release 2.1's routed database with its spare cells and metal alone
# ------------------------------------------------------------------------------------------------------------------

# The 2.2 source synthesized with the settings of 2.0 and 2.1 into build/eco2 (files.synth of sign-off), and the
# metal-only change on 2.1's final database by the stages of eco/eco2.mk.
ECO2_RTL_FILES = $(patsubst rtl/%,$(ECO2_SRC)/rtl/%,$(RTL_FILES))
ECO2_RTL_INCLUDES = $(patsubst rtl%,$(ECO2_SRC)/rtl%,$(RTL_INCLUDES))
ECO2_BASE = $(BASE_DIR)
ECO2_SUBMAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO2_DIR) FLOW_SETTINGS=$(BASE_SETTINGS) \
	RTL_FILES="$(ECO2_RTL_FILES)" RTL_INCLUDES="$(ECO2_RTL_INCLUDES)" DONT_USE="$(GATED_DONT_USE)" \
	DONT_USE_LAYOUT="$(GATED_DONT_USE_LAYOUT)" \
	CLOCK_GATING="$(GATED_CLOCK_GATING)" PLACED_UTILIZATION=$(GATED_PLACED_UTILIZATION) PLACED_UTILIZATION_TOLERANCE=1 \
	COMMITTED_VIEW_DIR=views/eco2 ABSTRACT_REFERENCE=views/compact/limpkin.lef RESET_ON_NETLIST=yes \
	EXTRA_SIGNOFF_CHECKS=check-clock-tree SPARE_MAPPING=eco/eco2/mapping.tsv
SIGNOFF_ECO2 = signoff run signoff/$(DESIGN_TOP)_eco2.toml -j $(THREADS)

.PHONY: eco2-synth
eco2-synth: eco2-source
	$(ECO2_SUBMAKE) synth

# Scope of the change: 2.2's synthesis against 2.1's register by register, and the hand mapping onto 2.1's spares
# checked net by net and register by register on random patterns (runs/eco2.rst, section Scope)
.PHONY: eco2-scope
eco2-scope: eco2-synth base-finish
	@$(MAKE) --no-print-directory $(ECO2_DIR)/scope.txt

$(ECO2_DIR)/scope.key: FORCE
	$(call content_key,$(ECO2_DIR)/synth.v $(ECO2_BASE)/synth.v $(ECO2_BASE)/final.v $(ECO2_BASE)/final.def \
		eco/eco2/mapping.tsv scripts/eco2_scope.py scripts/eco_patch.py,$(SLOW_LIBS) $(MACRO_LIBS))

$(ECO2_DIR)/scope.txt: $(ECO2_DIR)/scope.key
	time python3 scripts/eco2_scope.py --base-synth $(ECO2_BASE)/synth.v --synth $(ECO2_DIR)/synth.v \
		--base-final $(ECO2_BASE)/final.v --base-def $(ECO2_BASE)/final.def \
		--timing build/signoff/$(DESIGN_TOP)_base/timing/func/SS/sta.tsv --mapping eco/eco2/mapping.tsv \
		--lib $(SLOW_LIBS) --macro-lib $(MACRO_LIBS) --write-mapped $(ECO2_DIR)/mapped.v > $@.new
	mv $@.new $@
	@cat $@

# Equivalence of 2.1's final netlist with the mapping applied and 2.2's synthesis, before any layout
.PHONY: eco2-scope-equivalence
eco2-scope-equivalence: $(ECO2_DIR)/scope_equivalence.pass

$(ECO2_DIR)/scope_equivalence.pass: $(ECO2_DIR)/scope.txt
	@rm -f $@
	rm -rf $(ECO2_DIR)/scope_equivalence && mkdir -p $(ECO2_DIR)/scope_equivalence/inputs
	python3 scripts/drop_ports.py $(ECO2_DIR)/synth.v $(ECO2_DIR)/scope_equivalence/inputs/golden.v scan_out
	python3 scripts/drop_ports.py $(ECO2_DIR)/mapped.v $(ECO2_DIR)/scope_equivalence/inputs/final.v scan_out
	time $(call eco_equivalence,"$$(realpath $(ECO2_DIR))/scope_equivalence") 2>&1 | tee $(ECO2_DIR)/logs/scope_equivalence.log
	touch $@

# Sign-off and the own checks of 2.2; the chains are 2.1's
.PHONY: eco2-chains
eco2-chains: $(ECO2_DIR)/scan_chains.txt

$(ECO2_DIR)/scan_chains.txt: $(ECO2_BASE)/scan_chains.txt
	cp $< $@

.PHONY: signoff-run-eco2 signoff-checks-eco2
signoff-run-eco2: eco2-final eco2-views eco2-cases
	$(SIGNOFF_ECO2) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_TOP)_eco2

signoff-checks-eco2: eco2-final eco2-source $(ECO2_DIR)/scan_chains.txt
	$(ECO2_SUBMAKE) FLOW_STAGES=no signoff-checks

include eco/eco2.mk
