# Tool commands

GATESYN = gatesyn
LAYPNR = laypnr
POPPY = poppy
EQCHECK = eqcheck

# Versions, part of every stage's key
TOOL_VERSIONS := $(shell $(GATESYN) --version; $(LAYPNR) --version; $(EQCHECK) --version)

# Synthesis, by tools/synth.tcl
SYNTHESIZE = $(GATESYN) tools/synth.tcl

# Options of the layout tool that OpenROAD lacks, called by the flow's scripts
LAYOUT_HOOKS = tools/layout_hooks.tcl
export LAYOUT_HOOKS

# Clock gating: one gate per enable and clock, with its test enable tied low until the floorplan joins it to
# scan_en; sets of fewer than GATE_MIN_BITS bits keep their hold multiplexers, larger sets than GATE_MAX_BITS are
# split, and no gate goes behind the lane gates of the RTL (plan, section Clock gating)
GATE_MIN_BITS = 2
GATE_MAX_BITS = 64
CLOCK_GATING_OPTIONS = -cells ICGx1_ASAP7_75t_R -not_behind_gates -min_bits $(GATE_MIN_BITS) -max_bits $(GATE_MAX_BITS)

# Hold repair as the layout's stage logs report it, and the instance name that it gives each hold buffer
HOLD_BUFFER_MESSAGE = Inserted ([0-9]+) hold buffers
HOLD_BUFFER_NAME = hold[0-9]+

# Layout: runs one flow script and logs it under the build folder
LAYOUT = $(LAYPNR) -exit -no_init -no_splash -threads $(THREADS) -log $(BUILD_DIR)/logs/$(basename $(@F)).log

# Simulation of a file list and a C model
SIMULATE = $(POPPY) sim --seed $(SEED)

# Equivalence of the placed netlist with the RTL
# The reference leaves out the scan outputs, scan_en is held low, and both clocks are listed, so crossings and
# glitches are left to the sign-off crossing check. The checker refuses inputs in its working folder and paths
# through links, so it runs in the real folder with its inputs one folder below.
EQUIVALENCE_DIR = $(realpath $(BUILD_DIR))/equivalence

REFERENCE = $(GATESYN) ref --top $(DESIGN_TOP) $(foreach library,$(SLOW_LIBS) $(MACRO_LIBS),--lib $(library)) \
	$(foreach folder,$(RTL_INCLUDES),-I $(folder)) $(foreach define,$(RTL_DEFINES),-D $(define)) \
	--remove-port scan_out --threads $(THREADS) -o $(EQUIVALENCE_DIR)/inputs/reference.v $(RTL_FILES)

comma := ,
empty :=
space := $(empty) $(empty)

define EQUIVALENCE_JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/placed.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach library,$(SLOW_LIBS) $(MACRO_LIBS),'$(library)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
constants: {scan_en: 0}
control_rule: off
hints: ['inputs/stages']
threads: $(THREADS)
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equivalence.log'
endef
export EQUIVALENCE_JOB

EQUIVALENCE = (cd $(EQUIVALENCE_DIR) && printf '%s\n' "$$EQUIVALENCE_JOB" > job.yaml && $(EQCHECK) --config job.yaml)

# Four-state simulation, every register starting unknown
SIMULATE_X = $(POPPY) sim --seed $(SEED) --threads 1

# Random two-state start of one part of a four-state run: the start with the seed in place of SEED, then the
# option that names the part by module or by instance
RANDOM_START = --two-state=random:SEED
RANDOM_START_MODULE = --two-state-module
RANDOM_START_SCOPE = --two-state-scope

# Equivalence of a changed layout's netlist with the synthesized netlist of its patched RTL
# Both are gate netlists whose registers carry the same names, so the job names no mode and the checker compares
# them register by register. The scan outputs are taken off both copies and scan_en is held low, as above.
define ECO_EQUIVALENCE_JOB
input_paths: ['inputs/golden.v', 'inputs/final.v']
verilog_design1_top: '$(DESIGN_TOP)'
verilog_design2_top: '$(DESIGN_TOP)'
liberty_files: [$(subst $(space),$(comma)$(space),$(foreach library,$(SLOW_LIBS) $(MACRO_LIBS),'$(library)'))]
clock: ['clk', 'reg_clk']
constants: {scan_en: 0}
control_rule: off
threads: $(THREADS)
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equivalence.log'
endef
export ECO_EQUIVALENCE_JOB

# Runs in the real folder given, with the inputs one folder below
eco_equivalence = (cd $(1) && printf '%s\n' "$$ECO_EQUIVALENCE_JOB" > job.yaml && $(EQCHECK) --config job.yaml)

# Four-state gate-level run of the workload with the enable counters, the cells without their timing checks
SIMULATE_GATES = $(POPPY) sim --seed $(SEED) --threads $(THREADS) --build-threads $(THREADS) -nospecify --timescale 1ns/1fs
