# Top level d2d_top: the hub with its five SRAMs and four placements of d2d_link
include = ["signoff/d2d_top.limits.toml", "signoff/d2d_top.bumps.toml"]
design = "designs/$grade/d2d_top.json"

# the speed grade, its period in ps and its build folder; make passes all three
[vars]
grade = "1.2"
period = "833"
build = "build/1.2"

[files]
synth = "$build/d2d_top/synth/d2d_top.v"
def = "$build/d2d_top/final/d2d_top.def"
gds = "$build/d2d_top/final/d2d_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_top.sdc"]
vars = { MODE = "func", PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/d2d_top.sdc"]
vars = { MODE = "shift", PERIOD = "$period" }

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "d2d_link"
lef = "$build/d2d_link/views/d2d_link.lef"
gds = "$build/d2d_link/final/d2d_link.gds"
lib = { slow = "$build/d2d_link/views/d2d_link_SS.lib", typical = "$build/d2d_link/views/d2d_link_TT.lib", fast = "$build/d2d_link/views/d2d_link_FF.lib" }
report = "$build/signoff/d2d_link/report.json"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "the layout flow swaps the hub's scan flops in and stitches them by location at the end of every chain, after u_link0 (chains 0 to 3) or u_link3 (chains 4 to 7), so they drive scan_out[7:0]; scan_in[7:0] reach u_link1 and u_link2 as in the RTL"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "bit 1 of HTRANS alone tells a NONSEQ or SEQ transfer from IDLE or BUSY, and the slave treats SEQ as NONSEQ and BUSY as IDLE"

# link protocol bench, every case in one run
[[extra_bench]]
top = "tb_link_repairs"
files = ["tb/d2d_tb_pkg.sv", "tb/d2d_tb_link_repairs.sv"]
plusargs = ["+test=all"]
