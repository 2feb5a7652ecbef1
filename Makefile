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

# Testbench, cases and model
# model/, tb/ and tests/ hold the frozen files of release 1.0, which sign-off's lock holds to their locked copies.
# This release's model, testbench, case generator and unit benches are those files with the patches in patches/
# applied, in a copy under build/src beside the RTL, and its cases are generated into that copy.
SRC_DIR = build/src
SOURCE_PATCHES = patches/model.patch patches/bench.patch
BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(run.split("=", 1)[1] for run in json.load(open("$(DESIGN_JSON)"))["bench"]["plusargs"]))')

# Layout settings: outline, regions, grid, clock tree, spare cells and repair margins
FLOW_SETTINGS ?= flow/settings/limpkin_base.tcl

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
# The platform's own list (the smallest drive strengths), flops without a scan twin, the asynchronous flop, and the
# gate cells with a 5.9 fF clock pin, since every gate's clock pin loads the trunk. Synthesis also leaves out the scan
# flops, which come only from the scan step; its gating options name the one clock gate cell that it infers.
DONT_USE_LAYOUT = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN* ICG*DC*
DONT_USE = $(DONT_USE_LAYOUT) SDF*

# Options of synthesis for clock gates inferred from the enabled registers (tools/tools.mk)
CLOCK_GATING ?= $(CLOCK_GATING_OPTIONS)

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

# Copy of the sources with the patches applied exactly, and the cases generated into it. A hunk that does not
# apply without fuzz stops the build. Cases generated before are kept, because the cases have their own key.
SOURCE_INPUTS = $(SOURCE_PATCHES) \
	$(sort $(shell find rtl sim tb tests model -type f -not -path 'tests/cases/*/*' -not -path '*/__pycache__/*' -not -name '*.pyc'))
BENCH_CASES = $(foreach run,$(BENCH_RUNS),$(SRC_DIR)/tests/cases/$(run)/info.txt)

.PHONY: source cases
source: $(SRC_DIR)/source.stamp
cases: $(BENCH_CASES)

$(SRC_DIR)/source.key: FORCE
	$(call content_key,$(SOURCE_INPUTS),)

$(SRC_DIR)/source.stamp: $(SRC_DIR)/source.key
	rm -rf $@ build/cases.kept
	if [ -d $(SRC_DIR)/tests/cases ]; then mv $(SRC_DIR)/tests/cases build/cases.kept; fi
	rm -rf $(SRC_DIR)/rtl $(SRC_DIR)/sim $(SRC_DIR)/tb $(SRC_DIR)/tests $(SRC_DIR)/model
	cp -r rtl sim tb tests model $(SRC_DIR)/
	find $(SRC_DIR)/tests/cases -mindepth 1 -maxdepth 1 -type d -exec rm -rf {} +
	find $(SRC_DIR) -name __pycache__ -type d -prune -exec rm -rf {} +
	for patch in $(SOURCE_PATCHES); do \
		patch -d $(SRC_DIR) -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch < $$patch \
			|| { echo "source: $$patch does not apply"; exit 1; }; \
	done
	if [ -d build/cases.kept ]; then \
		find build/cases.kept -mindepth 1 -maxdepth 1 -type d -exec mv -t $(SRC_DIR)/tests/cases {} +; \
		rm -rf build/cases.kept; fi
	touch $@

# The cases' key is the copy's generator and model, read once the copy is up to date.
$(SRC_DIR)/cases.key: $(SRC_DIR)/source.stamp FORCE
	$(call content_key,$(sort $(wildcard $(SRC_DIR)/tests/*.py $(SRC_DIR)/model/limpkin_model/*.py)),$(BENCH_RUNS))

$(BENCH_CASES) &: $(SRC_DIR)/cases.key
	time python3 $(SRC_DIR)/tests/gen_cases.py $(BENCH_RUNS)
	touch $(BENCH_CASES)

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
# The session reads the mode's own file in place of the layout constraints.
$(VIEW_DIR)/$(DESIGN_TOP)_%.sdc: $(BUILD_DIR)/final.odb flow/view_constraints.tcl flow/setup.tcl $(SDC_FILES)
	@mkdir -p $(@D)
	time LAYOUT_SDC=constraints/$*.sdc $(LAYOUT) flow/view_constraints.tcl

# Written constraints of each mode against their sources: clocks, case analysis, exceptions and port delays
.PHONY: check-view-sdc
check-view-sdc: $(foreach mode,$(VIEW_MODES),$(VIEW_DIR)/$(DESIGN_TOP)_$(mode).sdc) $(BUILD_DIR)/final.v
	@failed=; for mode in $(VIEW_MODES); do \
		echo "=== $$mode"; \
		tclsh scripts/check_view_sdc.tcl $(VIEW_DIR)/$(DESIGN_TOP)_$$mode.sdc constraints/$$mode.sdc \
			$(BUILD_DIR)/final.v $(DESIGN_TOP) || failed="$$failed $$mode"; \
	done; \
	test -z "$$failed" || { echo "check-view-sdc: failed for$$failed"; exit 1; }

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
views-commit: $(COMMITTED_VIEWS) $(BUILD_DIR)/layout.png
	@mkdir -p $(COMMITTED_VIEW_DIR)
	cp $(COMMITTED_VIEWS) $(COMMITTED_VIEW_DIR)/
	cp $(BUILD_DIR)/layout.png doc/layout.png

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
SIGNOFF_CHECKS = check-clock-slew check-port-skew check-slvt check-utilization check-floorplan check-scan-shift check-reset-unknown check-view-sdc \
	$(if $(ABSTRACT_REFERENCE),check-abstract) $(if $(SPARES),check-spares) $(EXTRA_SIGNOFF_CHECKS)

# The designed clock tree's own limits
EXTRA_SIGNOFF_CHECKS ?= check-clock-tree

# Abstract that the built one must equal: the block is a drop-in for the compact derivative's outline and pins
ABSTRACT_REFERENCE ?= views/compact/limpkin.lef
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

# On the netlist of CHECK_STAGE, clock gates and all, or on the RTL where RESET_ON_NETLIST is empty
RESET_ON_NETLIST ?= yes

check-reset-unknown:
	@mkdir -p $(CHECK_DIR)
ifeq ($(RESET_ON_NETLIST),)
	time SIMULATOR="$(SIMULATE_X)" WORK_DIR=$(CHECK_DIR)/reset_unknown scripts/reset_unknown.sh
else
	time SIMULATOR="$(SIMULATE_GATES)" CELL_MODELS=$(CELL_MODELS) NETLIST=$(BUILD_DIR)/$(CHECK_STAGE).v \
		WORK_DIR=$(CHECK_DIR)/reset_unknown scripts/reset_unknown.sh
endif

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
# The outline is the compact derivative's, sized for 60% with release 1.1's netlist. This netlist starts at 58.5% in
# it (run repair-3), and the check holds it within a point of that, so that a change of the netlist's size shows.
PLACED_UTILIZATION ?= 58.5
PLACED_UTILIZATION_TOLERANCE ?= 1

ci-checks: $(BUILD_DIR)/placed.odb
	time CHECK_STAGE=placed UTILIZATION_TARGET=$(PLACED_UTILIZATION) UTILIZATION_TOLERANCE=$(PLACED_UTILIZATION_TOLERANCE) \
		$(LAYOUT) scripts/floorplan.tcl

# Protocol models, outside CI, on four threads so that the recorded figures repeat
.PHONY: model
model:
	$(MAKE) -C model/murphi THREADS=4 BUILD_DIR=$(abspath $(BUILD_DIR))/model/murphi

# Unit benches, from the copy
UNIT_BENCHES = $(patsubst tests/%,$(SRC_DIR)/tests/%,$(sort $(wildcard tests/unit/run_*.sh)))

.PHONY: unit
unit: source
	@for bench in $(UNIT_BENCHES); do echo "=== $$bench"; bash $$bench || exit 1; done

# Testbench at TAPS = 6 on the runs with the short guard and the report sinks, cases generated into the build
.PHONY: bench-taps
bench-taps: source
	TAPS=6 SRC_DIR=$(SRC_DIR) WORK_DIR=$(BUILD_DIR)/bench_taps6 bash scripts/bench_taps.sh

# Sign-off runs, each into its own folder
SIGNOFF = signoff run signoff/$(DESIGN_TOP).toml -j $(THREADS)

.PHONY: ci signoff signoff-run
ci: cases
	python3 -m pytest -q $(SRC_DIR)/model/tests
	python3 model/coefficients.py --check
	$(MAKE) unit
	$(MAKE) bench-taps
	$(SIGNOFF) --only lock,design,bench,mutants,coverage --out build/signoff-ci
	$(MAKE) ci-flow
	$(MAKE) ci-checks
	$(MAKE) equivalence
	$(SIGNOFF) --early $(BUILD_DIR)/placed.def --out build/signoff-early

# Everything from a clean checkout to GDS and the hand-off views, then the sign-off command and the own checks. Both
# run to their end, and the target fails if either failed.
signoff: $(BUILD_DIR)/final.gds views cases
	@failed=; \
	$(MAKE) signoff-run || failed="$$failed signoff-run"; \
	$(MAKE) signoff-checks || failed="$$failed signoff-checks"; \
	echo "make signoff failed:$${failed:- none}"; \
	test -z "$$failed"

# SIGNOFF_FLAGS takes --record to renew runs/signoff.csv, or --release for the release bars
SIGNOFF_FLAGS ?=

signoff-run:
	$(SIGNOFF) $(SIGNOFF_FLAGS) --out build/signoff/$(DESIGN_TOP)

# Clock tree figures at FF and the tree's power by part, from the sign-off run
.PHONY: tree-figures
tree-figures: $(BUILD_DIR)/final.odb
	$(MAKE) report-clock-tree tree-power
