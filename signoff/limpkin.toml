# Limpkin-CHN sign-off configuration
include = "signoff/limpkin.limits.toml"
design = "design.json"

[files]
synth = "build/limpkin/synth.v"
def = "build/limpkin/final.def"
gds = "build/limpkin/final.gds"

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

# The hand-off views in views/ are those of the newest release, 1.1, and the release 1.1 configuration
# holds them to its build.
