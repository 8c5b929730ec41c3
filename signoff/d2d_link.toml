# Link partition d2d_link, hardened and placed four times at the top
include = ["signoff/d2d_link.limits.toml", "signoff/d2d_link.ports-$grade.toml"]
design = "designs/$grade/d2d_link.json"

# the speed grade, its period in ps and its build folder; make passes all three
[vars]
grade = "1.2"
period = "833"
build = "build/1.2"

[files]
synth = "$build/d2d_link/synth/d2d_link.v"
def = "$build/d2d_link/final/d2d_link.def"
gds = "$build/d2d_link/final/d2d_link.gds"

[[mode]]
name = "func"
sdc = ["constraints/d2d_link.sdc"]
vars = { MODE = "func", PERIOD = "$period" }

[[mode]]
name = "shift"
sdc = ["constraints/d2d_link.sdc"]
vars = { MODE = "shift", PERIOD = "$period" }

# SRAM views: the kit's LEF and Liberty, the project's models of their pins
[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

# the hub's map SRAM, in the bench's RTL only
[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.v"]

# Synthesis rebuilt the packer's beat assembly and the CRC behind it using
# states that are reachable only from reset. The equivalence check of the
# flow (its equivalence target in tools/flow.mk, on the final stage) proves the final netlist equal to
# the RTL from reset, while sign-off's comparison starts both from one random
# state and sees these registers differ.
[[retimed]]
registers = ["u_packer.beat_data", "u_packer.grant_retired", "u_transmit.crc_state", "u_transmit.tx_data"]
reason = "next states rebuilt by synthesis from reachable states; proved equal from reset by the flow's equivalence check"

# link protocol bench on the whole top, every case in one run
[[extra_bench]]
top = "tb_link_repairs"
files = [
  "rtl/common/d2d_sram_map.sv",
  "rtl/hub/d2d_hub.sv",
  "rtl/hub/d2d_hub_ahb.sv",
  "rtl/hub/d2d_hub_credits.sv",
  "rtl/hub/d2d_hub_dispatch.sv",
  "rtl/hub/d2d_hub_filter.sv",
  "rtl/hub/d2d_hub_ingress.sv",
  "rtl/hub/d2d_hub_queue.sv",
  "rtl/hub/d2d_hub_write_buffer.sv",
  "rtl/d2d_top.sv",
  "tb/d2d_tb_pkg.sv",
  "tb/d2d_tb_link_repairs.sv",
]
plusargs = ["+test=all"]
