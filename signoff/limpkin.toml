# Limpkin-CHN sign-off configuration, release 2.3: release 2.2's function with the grant guard and the report link
# repaired, laid out afresh with the designed clock tree and spare cells of release 2.1, a drop-in for releases 1.2 to
# 2.2
include = "signoff/limpkin.limits.toml"
design = "design.json"

[files]
synth = "build/limpkin/synth.v"
def = "build/limpkin/final.def"
gds = "build/limpkin/final.gds"

# Outline of the compact derivative, which releases 2.0 to 2.3 replace (plan, section Compact derivative)
[[goal]]
figure = "die_area_um2"
max = 31951.7

# Cells of the synthesized netlist, release 2.0's goal for the same settings (release 2.2: 80,913 in run signoff-13)
[[goal]]
figure = "synth_cells"
max = 85000

# Setup margin of the flow, which every release has kept (release 2.2: +41.3 ps in run signoff-13)
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.025

# Power of the sustained workload: release 2.2's 90.34 mW in run signoff-13, plus 1 mW, the spread of clock power
# between layouts of one netlist (runs/gated.rst, gated-4 against gated-6). The synthesized netlist is within 30
# cells of 2.2's.
[[goal]]
figure = "power_mw"
max = 91.34

# Power of the logic, without the memories' typical-only views: release 2.2's 28.09 mW in run signoff-13, plus 1 mW
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 29.09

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

# hand-off views, copied from the build by make views-commit
[[rebuilt]]
committed = "views/limpkin.lef"
built = "build/limpkin/views/limpkin.lef"

[[rebuilt]]
committed = "views/limpkin_ss.lib"
built = "build/limpkin/views/limpkin_ss.lib"

[[rebuilt]]
committed = "views/limpkin_ff.lib"
built = "build/limpkin/views/limpkin_ff.lib"
