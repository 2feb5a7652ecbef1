# Limpkin-CHN sign-off configuration, release 1.2: the compact derivative of release 1.1
include = "signoff/limpkin.limits.toml"
name = "limpkin_compact"
design = "eco/eco1/design.json"

[files]
synth = "build/compact/synth.v"
def = "build/compact/final.def"
gds = "build/compact/final.gds"

# Outline of the derivative: the height of release 1.1 and the width of 60% starting utilization, on the site
# grid, 355.374 x 89.91 um (plan, section Compact derivative)
[[goal]]
figure = "die_area_um2"
max = 31951.7

# Power of the sustained workload at most that of release 1.1 (run signoff-5)
[[goal]]
figure = "power_mw"
max = 100.19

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

# hand-off views of the derivative, copied from its build by make compact-views-commit
[[rebuilt]]
committed = "views/compact/limpkin.lef"
built = "build/compact/views/limpkin.lef"

[[rebuilt]]
committed = "views/compact/limpkin_ss.lib"
built = "build/compact/views/limpkin_ss.lib"

[[rebuilt]]
committed = "views/compact/limpkin_ff.lib"
built = "build/compact/views/limpkin_ff.lib"
