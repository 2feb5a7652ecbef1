# Limpkin-CHN sign-off configuration, release 2.1: release 2.0's netlist with a designed clock tree and spare cells,
# a drop-in for the compact derivative and release 2.0
include = "signoff/limpkin.limits.toml"
# The clock gates are inferred by synthesis as in release 2.0, so the design description and bench are those of
# release 1.1
name = "limpkin_base"
design = "eco/eco1/design.json"

[files]
synth = "build/base/synth.v"
def = "build/base/final.def"
gds = "build/base/final.gds"

# Outline of the compact derivative, which releases 2.0 and 2.1 replace (plan, section Compact derivative)
[[goal]]
figure = "die_area_um2"
max = 31951.7

# Cells of the synthesized netlist, release 2.0's goal for the same netlist (1.2: 89,020 in run signoff-7)
[[goal]]
figure = "synth_cells"
max = 85000

# Power of the sustained workload: release 2.0's goal, the clock gating analysis's estimate for the planned gates
# (runs/gating_analysis.rst, run gating-2), which release 2.0 missed at 89.19 mW (run signoff-9); the designed
# clock tree is the change aimed at it
[[goal]]
figure = "power_mw"
max = 88.34

# Power of the logic, without the memories' typical-only views: release 2.0's goal, the analysis's estimate
# (run gating-2), which release 2.0 missed at 26.94 mW (run signoff-9)
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 26.09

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

# hand-off views of release 2.1, copied from its build by make base-views-commit
[[rebuilt]]
committed = "views/base/limpkin.lef"
built = "build/base/views/limpkin.lef"

[[rebuilt]]
committed = "views/base/limpkin_ss.lib"
built = "build/base/views/limpkin_ss.lib"

[[rebuilt]]
committed = "views/base/limpkin_ff.lib"
built = "build/base/views/limpkin_ff.lib"
