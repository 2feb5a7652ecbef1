# Limpkin-CHN sign-off configuration, release 2.2: record commands bounded, made on release 2.1's routed database
# with its spare cells and metal alone
include = "signoff/limpkin.limits.toml"
name = "limpkin_eco2"
design = "eco/eco2/design.json"

[files]
synth = "build/eco2/synth.v"
def = "build/eco2/final.def"
gds = "build/eco2/final.gds"

# Base layers, pins and outline of release 2.1's final database, as make signoff rebuilds it. The change may use
# the metal layers M1 to M5 and the vias V1 to V4 alone, which leaves the clock trunk's M6 and M7 and the supply
# layers M8 and M9 as they are (plan, section Metal-only change of release 2.2).
[frozen]
start = "build/base/final.def"
keep = ["base_layers", "pins", "pin_order", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "a metal-only change: every cell, fill and tap stays in place, and the clock trunk and supply layers stay unchanged"

# Outline of the compact derivative, which releases 2.0 to 2.2 replace (plan, section Compact derivative)
[[goal]]
figure = "die_area_um2"
max = 31951.7

# Cells of the synthesized netlist, release 2.0's goal for the same netlist (1.2: 89,020 in run signoff-7)
[[goal]]
figure = "synth_cells"
max = 85000

# Setup margin of the flow, which every release has kept (release 2.1: +41.3 ps in run signoff-12)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

# Power of the sustained workload: release 2.1's 90.34 mW in run signoff-12, plus 0.1 mW for the change
[[goal]]
figure = "power_mw"
max = 90.44

# Power of the logic, without the memories' typical-only views: release 2.1's 28.09 mW in run signoff-12, plus
# 0.1 mW for the change
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 28.19

# Rerouted nets: twice the 20 nets whose pins the mapping changes (make eco2-scope, runs/eco2.rst, section Scope)
[[goal]]
figure = "nets_rerouted"
max = 40

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros, with the project's behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout flow after synthesis"

# register port crossing
[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset pin enters its own two-flop synchronizer"

# reserved link bits
[[allow]]
what = "constant_output"
names = ["report_data[63]"]
reason = "bit 63 of the report word is reserved and always 0 by the interface specification"

[[allow]]
what = "unread_input"
names = ["grant_data[60]", "grant_data[61]", "grant_data[62]", "grant_data[63]"]
reason = "bits 63 to 60 of the grant word are reserved and ignored by the interface specification"

# register port handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.port_req", "u_regs.u_target.target_ack"]
reason = "the four-phase request and acknowledge, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.read_data"]
to = ["u_regs.u_port.reg_rdata"]
reason = "read data is held on clk from the access until the request falls, and loaded on reg_clk when the synchronized acknowledge rises"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.held_addr", "u_regs.u_port.held_wdata", "u_regs.u_port.held_we"]
reason = "address, data and write enable are held on reg_clk while the request is high, and used on clk only after the synchronized request"

# hand-off views of release 2.2, copied from its build by make eco2-views-commit
[[rebuilt]]
committed = "views/eco2/limpkin.lef"
built = "build/eco2/views/limpkin.lef"

[[rebuilt]]
committed = "views/eco2/limpkin_ss.lib"
built = "build/eco2/views/limpkin_ss.lib"

[[rebuilt]]
committed = "views/eco2/limpkin_ff.lib"
built = "build/eco2/views/limpkin_ff.lib"
