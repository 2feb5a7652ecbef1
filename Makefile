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

# Outline in um, width and height; fixed from the netlist at RTL freeze
OUTLINE ?= 360 72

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

# Constraints
SDC = constraints/func.sdc
SDC_FILES = $(wildcard constraints/*.sdc)

include tools/tools.mk

export DESIGN_TOP RTL_FILES RTL_INCLUDES RTL_DEFINES OUTLINE THREADS BUILD_DIR PLATFORM_DIR
export SLOW_LIBS FAST_LIBS MACRO_LIBS MACRO_LEFS DONT_USE DONT_USE_LAYOUT SDC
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
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs changed: $(@F)"; fi
endef

# Stage timer
TIMEFORMAT = $(@F) took %0R s
export TIMEFORMAT

FLOW_COMMON = flow/setup.tcl flow/checks.tcl $(SDC_FILES)
LAYOUT_SETTINGS = $(TOOL_VERSIONS) $(DESIGN_TOP) $(OUTLINE) $(DONT_USE_LAYOUT) $(SLOW_LIBS) $(FAST_LIBS) $(MACRO_LIBS) $(MACRO_LEFS)

# Synthesis
$(BUILD_DIR)/synth.key: FORCE
	$(call content_key,$(RTL_FILES) $(RTL_HEADERS) tools/synth.tcl $(SDC_FILES),$(TOOL_VERSIONS) $(DESIGN_TOP) $(RTL_DEFINES) $(DONT_USE) $(SLOW_LIBS) $(MACRO_LIBS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/synth.key
	@mkdir -p $(SYNTH_DIR)
	time $(SYNTHESIZE) 2>&1 | tee $(BUILD_DIR)/logs/synth.log

# Floorplan, pins, taps and scan flops
$(BUILD_DIR)/floorplan.key: $(BUILD_DIR)/synth.v FORCE
	$(call content_key,$< $(FLOW_COMMON) flow/regions.tcl flow/floorplan.tcl flow/scan_swap.tcl,$(LAYOUT_SETTINGS))

$(BUILD_DIR)/floorplan.odb: $(BUILD_DIR)/floorplan.key
	time $(LAYOUT) flow/floorplan.tcl

# Power grid
$(BUILD_DIR)/grid.key: $(BUILD_DIR)/floorplan.odb FORCE
	$(call content_key,$< $(FLOW_COMMON) flow/power.tcl,$(LAYOUT_SETTINGS))

$(BUILD_DIR)/grid.odb: $(BUILD_DIR)/grid.key
	time $(LAYOUT) flow/power.tcl

# Placement and scan chains
$(BUILD_DIR)/placed.key: $(BUILD_DIR)/grid.odb FORCE
	$(call content_key,$< $(FLOW_COMMON) flow/regions.tcl flow/place.tcl flow/scan_stitch.tcl,$(LAYOUT_SETTINGS))

$(BUILD_DIR)/placed.odb: $(BUILD_DIR)/placed.key
	time $(LAYOUT) flow/place.tcl

$(BUILD_DIR)/placed.def $(BUILD_DIR)/placed.v: $(BUILD_DIR)/placed.odb
	@test -f $@

# Clock tree
$(BUILD_DIR)/cts.key: $(BUILD_DIR)/placed.odb FORCE
	$(call content_key,$< $(FLOW_COMMON) flow/clock.tcl,$(LAYOUT_SETTINGS))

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
ECO_EDITS ?=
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

clean:
	rm -rf $(BUILD_DIR)

FORCE:
